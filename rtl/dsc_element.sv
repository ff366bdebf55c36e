module dsc_element #(
  parameter bit LUMA = 1'b0
) (
  input  logic            clk,
  input  logic [1:0]      mode,
  input  logic            flat_present,
  input  logic            flat,
  input  logic [3:0]      size,
  input  logic [4:0]      zig,
  input  logic [2:0][9:0] value,
  input  logic [4:0]      index,
  input  logic [4:0]      pad,
  output logic [23:0]     prefix,
  output logic [4:0]      prefix_length,
  output logic [29:0]     body,
  output logic [5:0]      body_length,
  output logic [6:0]      length
);

  import dsc_pkg::*;

  logic            predicted;
  logic            indexed;
  logic [1:0]      mode_code;
  logic [1:0]      mode_length;
  logic [2:0]      header;
  logic [1:0]      header_length;
  logic [20:0]     unary;
  logic [2:0][9:0] aligned;
  logic [29:0]     samples;
  logic [29:0]     body_bits;
  logic [4:0]      body_bits_length;
  logic [5:0]      tail_length;

  assign predicted = mode == MODE_P;
  assign indexed = mode == MODE_ICH;

  // mode header and flatness bit, luma only
  assign mode_code = predicted ? 2'b00 : {1'b1, !indexed};
  assign mode_length = predicted ? 2'd1 : 2'd2;

  if (LUMA) begin : g_header
    assign header = flat_present ? {flat, mode_code} : {mode_code, 1'b0};
    assign header_length = flat_present ? mode_length + 2'd1 : mode_length;
  end else begin : g_no_header
    assign header = 3'b000;
    assign header_length = 2'd0;
  end

  // size prefix, z ones and a zero
  for (genvar i = 0; i < 21; i++) begin : g_unary
    assign unary[20 - i] = predicted && (5'(i) < zig);
  end

  assign prefix = {header, 21'b0} | ({unary, 3'b000} >> header_length);
  assign prefix_length = 5'(header_length) + (predicted ? zig + 5'd1 : 5'd0);

  // three samples of equal width, or one history index
  for (genvar p = 0; p < 3; p++) begin : g_aligned
    assign aligned[p] = value[p] << (4'd10 - size);
  end

  assign samples = {aligned[0], 20'b0} | ({aligned[1], 20'b0} >> size) | ({aligned[2], 20'b0} >> (5'(size) << 1));
  assign body_bits = indexed ? {index, 25'b0} : samples;
  assign body_bits_length = indexed ? 5'd5 : 5'(size) * 5'd3;

  // padding zeros follow the luma body; the rate control bounds a padded
  // element to B bits, so the body and its padding stay within 32 bits
  assign tail_length = 6'(body_bits_length) + (LUMA ? 6'(pad) : 6'd0);

  always_ff @(posedge clk) begin
    body <= body_bits;
    body_length <= tail_length;
    length <= 7'(prefix_length) + 7'(tail_length);
  end

endmodule
