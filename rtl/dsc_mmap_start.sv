module dsc_mmap_start #(
  parameter bit CHROMA = 1'b0
) (
  input  logic [6:0] half,
  input  logic [6:0] mask,
  input  logic first_line,
  input  logic bp_use,
  input  logic signed [8:0] bp_prediction,
  input  logic signed [8:0] source,
  input  logic signed [8:0] left,
  input  logic signed [8:0] above,
  input  logic signed [8:0] above_left,
  input  logic signed [8:0] filtered_above,
  input  logic signed [8:0] filtered_above_left,
  output logic signed [8:0] pred_b,
  output logic signed [8:0] prediction,
  output logic signed [8:0] recon,
  output logic signed [10:0] high
);

  logic signed [10:0] limit;
  logic signed [10:0] delta_b;
  logic signed [10:0] delta_c;
  logic signed [10:0] step_b;
  logic signed [10:0] step_c;

  assign limit = {4'b0000, half};

  // filtered neighbours, limited to half a quantization step
  assign delta_b = filtered_above - above;
  assign delta_c = filtered_above_left - above_left;

  always_comb begin
    step_b = delta_b;
    if (delta_b > limit) begin
      step_b = limit;
    end else if (delta_b < -limit) begin
      step_b = -limit;
    end
    step_c = delta_c;
    if (delta_c > limit) begin
      step_c = limit;
    end else if (delta_c < -limit) begin
      step_c = -limit;
    end
  end

  assign pred_b = 9'(above + step_b);

  // The left neighbour comes from a register, so its differences to b and c
  // are formed before the quantization level is known and only the limited
  // steps are added late.
  logic signed [10:0] left_minus_b;
  logic signed [10:0] left_minus_c;
  logic signed [10:0] slope;
  logic signed [10:0] base;
  logic signed [10:0] gradient;
  logic signed [10:0] sum;
  logic left_above;
  logic left_over_c;
  logic left_under_c;
  logic use_left;
  logic use_above;

  assign left_minus_b = left - above;
  assign left_minus_c = left - above_left;
  assign slope = above - above_left;
  assign base = left + above - above_left;
  assign gradient = slope + step_b - step_c;
  assign sum = base + step_b - step_c;

  assign left_above = left_minus_b > step_b;
  assign left_over_c = left_minus_c > step_c;
  assign left_under_c = left_minus_c < step_c;
  assign use_left = first_line | (!left_above & gradient[10]) | (left_above & !gradient[10] & gradient != 11'sd0);
  assign use_above = !first_line & ((!left_above & left_over_c) | (left_above & left_under_c));

  always_comb begin
    if (bp_use) begin
      prediction = bp_prediction;
    end else if (use_left) begin
      prediction = left;
    end else if (use_above) begin
      prediction = pred_b;
    end else begin
      prediction = sum[8:0];
    end
  end

  // quantization and reconstruction
  logic signed [10:0] up_floor;
  logic signed [10:0] down_floor;
  logic [6:0] up_low;

  dsc_round u_round (
    .half(half),
    .mask(mask),
    .source(source),
    .up_floor(up_floor),
    .down_floor(down_floor),
    .up_low(up_low)
  );

  dsc_quantizer #(
    .CHROMA(CHROMA)
  ) u_quantizer (
    .half(half),
    .up_floor(up_floor),
    .down_floor(down_floor),
    .up_low(up_low),
    .prediction_low(prediction[6:0] & mask),
    .negative(source < prediction),
    .recon(recon),
    .high(high)
  );

endmodule
