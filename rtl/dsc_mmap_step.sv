module dsc_mmap_step #(
  parameter bit CHROMA = 1'b0
) (
  input  logic [6:0] half,
  input  logic [6:0] mask,
  input  logic first_line,
  input  logic bp_use,
  input  logic signed [8:0] bp_prediction,
  input  logic signed [8:0] source,
  input  logic signed [8:0] pred_b,
  input  logic signed [8:0] pred_c,
  input  logic signed [10:0] gradient,
  input  logic signed [10:0] source_gradient,
  input  logic signed [8:0] recon_b,
  input  logic signed [10:0] high_b,
  input  logic signed [8:0] left,
  output logic signed [8:0] prediction,
  output logic signed [8:0] recon,
  output logic signed [10:0] high
);

  // a block-predicted group takes its prediction through the path of the
  // left neighbour, which then wins the selection.
  logic signed [8:0] near;
  logic signed [10:0] sum;
  logic [6:0] sum_low;
  logic near_above;
  logic near_over_c;
  logic near_under_c;
  logic use_near;
  logic use_above;

  assign near = bp_use ? bp_prediction : left;
  assign sum = near + gradient;
  assign sum_low = (near[6:0] + gradient[6:0]) & mask;
  assign near_above = near > pred_b;
  assign near_over_c = near > pred_c;
  assign near_under_c = near < pred_c;
  assign use_near = first_line | bp_use | (!near_above & gradient[10]) | (near_above & !gradient[10] & gradient != 11'sd0);
  assign use_above = !first_line & ((!near_above & near_over_c) | (near_above & near_under_c));

  // quantization of the candidates a and a + bb - cc beside the median
  logic signed [10:0] up_floor;
  logic signed [10:0] down_floor;
  logic [6:0] up_low;
  logic signed [8:0] recon_near;
  logic signed [8:0] recon_sum;
  logic signed [10:0] high_near;
  logic signed [10:0] high_sum;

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
  ) u_near (
    .half(half),
    .up_floor(up_floor),
    .down_floor(down_floor),
    .up_low(up_low),
    .prediction_low(near[6:0] & mask),
    .negative(source < near),
    .recon(recon_near),
    .high(high_near)
  );

  dsc_quantizer #(
    .CHROMA(CHROMA)
  ) u_sum (
    .half(half),
    .up_floor(up_floor),
    .down_floor(down_floor),
    .up_low(up_low),
    .prediction_low(sum_low),
    .negative(source_gradient < 11'(near)),
    .recon(recon_sum),
    .high(high_sum)
  );

  always_comb begin
    if (use_near) begin
      prediction = near;
      recon = recon_near;
      high = high_near;
    end else if (use_above) begin
      prediction = pred_b;
      recon = recon_b;
      high = high_b;
    end else begin
      prediction = sum[8:0];
      recon = recon_sum;
      high = high_sum;
    end
  end

endmodule
