module dsc_scan_out (
  output logic scan_out
);

  logic tie_low;

  sg13g2_tielo u_tie (
    .L_LO (tie_low)
  );

  // scan stitching reconnects u_buf/A to the last flip-flop of the chain
  sg13g2_buf_1 u_buf (
    .A (tie_low),
    .X (scan_out)
  );

endmodule
