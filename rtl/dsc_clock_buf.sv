module dsc_clock_buf (
  input  logic clk_in,
  output logic clk_out
);

  sg13g2_buf_1 u_buf (
    .A (clk_in),
    .X (clk_out)
  );

endmodule
