module dsc_mmap_setup #(
  parameter bit CHROMA = 1'b0
) (
  input  logic [6:0] half,
  input  logic [6:0] mask,
  input  logic signed [8:0] source,
  input  logic signed [8:0] above,
  input  logic signed [8:0] filtered_above,
  input  logic signed [8:0] pred_c,
  output logic signed [8:0] pred_b,
  output logic signed [10:0] gradient,
  output logic signed [10:0] source_gradient,
  output logic signed [8:0] recon_b,
  output logic signed [10:0] high_b,
  output logic signed [10:0] scaled_b,
  output logic signed [10:0] up,
  output logic signed [10:0] up_gradient
);

  logic signed [10:0] limit;
  logic signed [10:0] delta_b;
  logic signed [10:0] step_b;

  assign limit = {4'b0000, half};
  assign delta_b = filtered_above - above;

  always_comb begin
    step_b = delta_b;
    if (delta_b > limit) begin
      step_b = limit;
    end else if (delta_b < -limit) begin
      step_b = -limit;
    end
  end

  assign pred_b = 9'(above + step_b);
  assign gradient = pred_b - pred_c;
  assign source_gradient = source - gradient;

  // the candidate b needs no left neighbour, so it is quantized here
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
    .prediction_low(pred_b[6:0] & mask),
    .negative(source < pred_b),
    .recon(recon_b),
    .high(high_b)
  );

  // terms for a pixel that finishes after the middle register
  logic signed [10:0] pred_b_wide;

  assign pred_b_wide = pred_b;
  assign scaled_b = high_b - (pred_b_wide & ~{4'b0000, mask});
  assign up = up_floor | {4'b0000, up_low};
  assign up_gradient = up - gradient;

endmodule
