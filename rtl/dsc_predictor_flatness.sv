module dsc_predictor_flatness (
  input  logic clk,
  input  logic step,
  input  logic first,
  input  logic [5:0][25:0] pixels,
  output logic flat
);

  logic [2:0] component_flat;

  for (genvar c = 0; c < 3; c++) begin : components
    // chroma in offset binary, so that every compare is unsigned
    logic [5:0][8:0] value;
    for (genvar i = 0; i < 6; i++) begin : values
      if (c == 0) begin : luma
        assign value[i] = {1'b0, pixels[i][25:18]};
      end else begin : chroma
        assign value[i] = {~pixels[i][26-9*c], pixels[i][25-9*c:18-9*c]};
      end
    end

    // extremes of the six pixels, pairs first
    logic [2:0][8:0] pair_high;
    logic [2:0][8:0] pair_low;
    for (genvar i = 0; i < 3; i++) begin : pairs
      logic second_higher;
      assign second_higher = value[2*i+1] > value[2*i];
      assign pair_high[i] = second_higher ? value[2*i+1] : value[2*i];
      assign pair_low[i] = second_higher ? value[2*i] : value[2*i+1];
    end

    logic [8:0] front_high;
    logic [8:0] front_low;
    logic [8:0] step_high;
    logic [8:0] step_low;
    assign front_high = (pair_high[1] > pair_high[0]) ? pair_high[1] : pair_high[0];
    assign front_low = (pair_low[1] < pair_low[0]) ? pair_low[1] : pair_low[0];
    assign step_high = (pair_high[2] > front_high) ? pair_high[2] : front_high;
    assign step_low = (pair_low[2] < front_low) ? pair_low[2] : front_low;

    // running extremes over the pixels stepped so far
    logic [8:0] high;
    logic [8:0] low;
    always_ff @(posedge clk) begin
      if (step) begin
        high <= (first || step_high > high) ? step_high : high;
        low <= (first || step_low < low) ? step_low : low;
      end
    end

    logic [8:0] range;
    assign range = high - low;
    assign component_flat[c] = range <= 9'd2;
  end

  assign flat = &component_flat;

endmodule
