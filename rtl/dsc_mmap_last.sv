module dsc_mmap_last #(
  parameter bit CHROMA = 1'b0
) (
  input  logic [6:0] half,
  input  logic [6:0] mask,
  input  logic first_line,
  input  logic bp_use,
  input  logic signed [8:0] source,
  input  logic signed [8:0] near,
  input  logic signed [8:0] pred_b,
  input  logic signed [8:0] pred_c,
  input  logic signed [10:0] gradient,
  input  logic signed [10:0] source_gradient,
  input  logic signed [10:0] up,
  input  logic signed [10:0] up_gradient,
  input  logic signed [8:0] recon_b,
  input  logic signed [10:0] scaled_b,
  output logic signed [8:0] recon,
  output logic signed [10:0] scaled
);

  logic signed [10:0] floor_mask;
  logic signed [10:0] unit;
  logic rounding;
  logic near_above;
  logic near_over_c;
  logic near_under_c;
  logic use_near;
  logic use_above;
  logic negative_near;
  logic negative_sum;

  assign floor_mask = ~{4'b0000, mask};
  assign unit = {4'b0000, mask} + 11'sd1;
  assign rounding = half != 7'd0;

  // median selection; a block-predicted group arrives here as the near value
  assign near_above = near > pred_b;
  assign near_over_c = near > pred_c;
  assign near_under_c = near < pred_c;
  assign use_near = first_line | bp_use | (!near_above & gradient[10]) | (near_above & !gradient[10] & gradient != 11'sd0);
  assign use_above = !first_line & ((!near_above & near_over_c) | (near_above & near_under_c));
  assign negative_near = rounding & (source < near);
  assign negative_sum = rounding & (source_gradient < 11'(near));

  // the scaled residual is the floor of the rounded source less the
  // prediction, taken for each candidate straight from the rounded source
  // held in the middle register, so that the size does not wait for the
  // reconstruction.
  logic signed [10:0] near_wide;
  logic signed [10:0] scaled_near_up;
  logic signed [10:0] scaled_near_down;
  logic signed [10:0] scaled_sum_up;
  logic signed [10:0] scaled_sum_down;
  logic signed [10:0] scaled_near;
  logic signed [10:0] scaled_sum;

  assign near_wide = near;
  assign scaled_near_up = (up - near_wide) & floor_mask;
  assign scaled_near_down = (up - near_wide - 11'sd1) & floor_mask;
  assign scaled_sum_up = (up_gradient - near_wide) & floor_mask;
  assign scaled_sum_down = (up_gradient - near_wide - 11'sd1) & floor_mask;
  assign scaled_near = negative_near ? scaled_near_down : scaled_near_up;
  assign scaled_sum = negative_sum ? scaled_sum_down : scaled_sum_up;

  // reconstructions of the near and sum candidates
  logic signed [10:0] up_floor;
  logic signed [10:0] down_floor;
  logic [6:0] up_low;
  logic [6:0] sum_low;
  logic signed [8:0] recon_near;
  logic signed [8:0] recon_sum;
  logic signed [10:0] high_near;
  logic signed [10:0] high_sum;

  assign up_floor = up & floor_mask;
  assign down_floor = up_floor - unit;
  assign up_low = up[6:0] & mask;
  assign sum_low = (near[6:0] + gradient[6:0]) & mask;

  dsc_quantizer #(
    .CHROMA(CHROMA)
  ) u_near (
    .half(half),
    .up_floor(up_floor),
    .down_floor(down_floor),
    .up_low(up_low),
    .prediction_low(near[6:0] & mask),
    .negative(negative_near),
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
    .negative(negative_sum),
    .recon(recon_sum),
    .high(high_sum)
  );

  always_comb begin
    if (use_near) begin
      recon = recon_near;
      scaled = scaled_near;
    end else if (use_above) begin
      recon = recon_b;
      scaled = scaled_b;
    end else begin
      recon = recon_sum;
      scaled = scaled_sum;
    end
  end

endmodule
