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

  // the group's first pixel has all its inputs at the start of the slot and
  // only the quantization level arrives late. Every comparison below is
  // therefore split by the three outcomes of the limiting of fb - b and
  // fc - c, and compares a difference formed early with one or two limits.
  logic signed [10:0] limit;
  logic signed [10:0] double;
  logic signed [8:0] near;

  assign limit = {4'b0000, half};
  assign double = {3'b000, half, 1'b0};
  assign near = bp_use ? bp_prediction : left;

  // differences known before the level
  logic signed [10:0] b_rise;
  logic signed [10:0] b_fall;
  logic signed [10:0] c_rise;
  logic signed [10:0] c_fall;
  logic signed [10:0] near_b;
  logic signed [10:0] b_near;
  logic signed [10:0] near_c;
  logic signed [10:0] c_near;
  logic signed [10:0] source_b;
  logic signed [10:0] b_source;
  logic signed [10:0] source_near;
  logic signed [10:0] fb_fc;
  logic signed [10:0] fb_c;
  logic signed [10:0] c_fb;
  logic signed [10:0] b_fc;
  logic signed [10:0] fc_b;
  logic signed [10:0] b_c;
  logic signed [10:0] c_b;
  logic signed [10:0] rest_fb_fc;
  logic signed [10:0] rest_fb_c;
  logic signed [10:0] fb_c_rest;
  logic signed [10:0] rest_b_fc;
  logic signed [10:0] b_fc_rest;
  logic signed [10:0] rest_b_c;
  logic signed [10:0] b_c_rest;

  assign b_rise = filtered_above - above;
  assign b_fall = above - filtered_above;
  assign c_rise = filtered_above_left - above_left;
  assign c_fall = above_left - filtered_above_left;
  assign near_b = near - above;
  assign b_near = above - near;
  assign near_c = near - above_left;
  assign c_near = above_left - near;
  assign source_b = source - above;
  assign b_source = above - source;
  assign source_near = source - near;
  assign fb_fc = filtered_above - filtered_above_left;
  assign fb_c = filtered_above - above_left;
  assign c_fb = above_left - filtered_above;
  assign b_fc = above - filtered_above_left;
  assign fc_b = filtered_above_left - above;
  assign b_c = above - above_left;
  assign c_b = above_left - above;
  assign rest_fb_fc = source_near - fb_fc;
  assign rest_fb_c = source_near - fb_c;
  assign fb_c_rest = fb_c - source_near;
  assign rest_b_fc = source_near - b_fc;
  assign b_fc_rest = b_fc - source_near;
  assign rest_b_c = source_near - b_c;
  assign b_c_rest = b_c - source_near;

  // limiting of the filtered neighbours: raised, lowered or kept
  logic b_up;
  logic b_down;
  logic c_up;
  logic c_down;

  assign b_up = b_rise > limit;
  assign b_down = b_fall > limit;
  assign c_up = c_rise > limit;
  assign c_down = c_fall > limit;

  always_comb begin
    if (b_up) begin
      pred_b = 9'(above + limit);
    end else if (b_down) begin
      pred_b = 9'(above - limit);
    end else begin
      pred_b = filtered_above;
    end
  end

  // a against bb and cc, and the source against bb
  logic near_above;
  logic near_over_c;
  logic near_under_c;
  logic source_under_b;

  always_comb begin
    if (b_up) begin
      near_above = near_b > limit;
      source_under_b = source_b < limit;
    end else if (b_down) begin
      near_above = b_near < limit;
      source_under_b = b_source > limit;
    end else begin
      near_above = near > filtered_above;
      source_under_b = source < filtered_above;
    end
    if (c_up) begin
      near_over_c = near_c > limit;
      near_under_c = near_c < limit;
    end else if (c_down) begin
      near_over_c = c_near < limit;
      near_under_c = c_near > limit;
    end else begin
      near_over_c = near > filtered_above_left;
      near_under_c = near < filtered_above_left;
    end
  end

  // sign of bb - cc, and the source against a + bb - cc
  logic rising;
  logic falling;
  logic source_under_sum;

  always_comb begin
    case ({b_up, b_down, c_up, c_down})
      4'b0010: begin
        rising = fb_c > limit;
        falling = fb_c < limit;
        source_under_sum = fb_c_rest > limit;
      end
      4'b0001: begin
        rising = c_fb < limit;
        falling = c_fb > limit;
        source_under_sum = rest_fb_c < limit;
      end
      4'b1000: begin
        rising = fc_b < limit;
        falling = fc_b > limit;
        source_under_sum = rest_b_fc < limit;
      end
      4'b0100: begin
        rising = b_fc > limit;
        falling = b_fc < limit;
        source_under_sum = b_fc_rest > limit;
      end
      4'b1010, 4'b0101: begin
        rising = b_c > 11'sd0;
        falling = b_c < 11'sd0;
        source_under_sum = rest_b_c < 11'sd0;
      end
      4'b1001: begin
        rising = c_b < double;
        falling = c_b > double;
        source_under_sum = rest_b_c < double;
      end
      4'b0110: begin
        rising = b_c > double;
        falling = b_c < double;
        source_under_sum = b_c_rest > double;
      end
      default: begin
        rising = fb_fc > 11'sd0;
        falling = fb_fc < 11'sd0;
        source_under_sum = rest_fb_fc < 11'sd0;
      end
    endcase
  end

  logic use_near;
  logic use_above;

  assign use_near = first_line | bp_use | (!near_above & falling) | (near_above & rising);
  assign use_above = !first_line & ((!near_above & near_over_c) | (near_above & near_under_c));

  // low bits of the candidates. Moving by one limit changes only the bit
  // below the level, and by zero or two limits none of them.
  logic signed [8:0] base_b;
  logic signed [8:0] base_c;
  logic signed [10:0] sum_base;
  logic signed [10:0] sum;
  logic [6:0] above_low;
  logic [6:0] sum_low;
  logic single;

  assign base_b = (b_up | b_down) ? above : filtered_above;
  assign base_c = (c_up | c_down) ? above_left : filtered_above_left;
  assign single = (b_up | b_down) ^ (c_up | c_down);
  assign sum_base = near + base_b - base_c;
  assign above_low = (base_b[6:0] ^ ((b_up | b_down) ? half : 7'd0)) & mask;
  assign sum_low = (sum_base[6:0] ^ (single ? half : 7'd0)) & mask;

  always_comb begin
    sum = sum_base;
    if (b_up) begin
      sum = sum + limit;
    end else if (b_down) begin
      sum = sum - limit;
    end
    if (c_up) begin
      sum = sum - limit;
    end else if (c_down) begin
      sum = sum + limit;
    end
  end

  // quantization of the three candidates beside the selection
  logic signed [10:0] up_floor;
  logic signed [10:0] down_floor;
  logic [6:0] up_low;
  logic signed [8:0] recon_near;
  logic signed [8:0] recon_above;
  logic signed [8:0] recon_sum;
  logic signed [10:0] high_near;
  logic signed [10:0] high_above;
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
  ) u_above (
    .half(half),
    .up_floor(up_floor),
    .down_floor(down_floor),
    .up_low(up_low),
    .prediction_low(above_low),
    .negative(source_under_b),
    .recon(recon_above),
    .high(high_above)
  );

  dsc_quantizer #(
    .CHROMA(CHROMA)
  ) u_sum (
    .half(half),
    .up_floor(up_floor),
    .down_floor(down_floor),
    .up_low(up_low),
    .prediction_low(sum_low),
    .negative(source_under_sum),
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
      recon = recon_above;
      high = high_above;
    end else begin
      prediction = sum[8:0];
      recon = recon_sum;
      high = high_sum;
    end
  end

endmodule
