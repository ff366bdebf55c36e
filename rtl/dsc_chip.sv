module dsc_chip #(
  parameter int ICH_EVALUATORS = 48
) (
  input  wire        core_clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire        pix_clk,
  input  wire        pix_de,
  input  wire        pix_vs,
  input  wire [47:0] pix_data,
  output wire        stream_clk,
  output wire        stream_valid,
  output wire [19:0] stream_data,
  input  wire        ring_clk,
  input  wire        ring_load,
  input  wire        ring_in,
  output wire        ring_out
);

  logic core_clk_p2c;
  logic rst_n_p2c;
  logic test_mode_p2c;
  logic scan_en_p2c;
  logic pix_clk_p2c;
  logic pix_de_p2c;
  logic pix_vs_p2c;
  logic [47:0] pix_data_p2c;
  logic stream_clk_c2p;
  logic stream_valid_c2p;
  logic [19:0] stream_data_c2p;
  logic ring_clk_p2c;
  logic ring_load_p2c;
  logic ring_in_p2c;
  logic ring_out_c2p;

  // input pads
  sg13g2_IOPadIn u_pad_core_clk (.pad(core_clk), .p2c(core_clk_p2c));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_p2c));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_p2c));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_p2c));
  sg13g2_IOPadIn u_pad_pix_clk (.pad(pix_clk), .p2c(pix_clk_p2c));
  sg13g2_IOPadIn u_pad_pix_de (.pad(pix_de), .p2c(pix_de_p2c));
  sg13g2_IOPadIn u_pad_pix_vs (.pad(pix_vs), .p2c(pix_vs_p2c));
  sg13g2_IOPadIn u_pad_pix_data_0 (.pad(pix_data[0]), .p2c(pix_data_p2c[0]));
  sg13g2_IOPadIn u_pad_pix_data_1 (.pad(pix_data[1]), .p2c(pix_data_p2c[1]));
  sg13g2_IOPadIn u_pad_pix_data_2 (.pad(pix_data[2]), .p2c(pix_data_p2c[2]));
  sg13g2_IOPadIn u_pad_pix_data_3 (.pad(pix_data[3]), .p2c(pix_data_p2c[3]));
  sg13g2_IOPadIn u_pad_pix_data_4 (.pad(pix_data[4]), .p2c(pix_data_p2c[4]));
  sg13g2_IOPadIn u_pad_pix_data_5 (.pad(pix_data[5]), .p2c(pix_data_p2c[5]));
  sg13g2_IOPadIn u_pad_pix_data_6 (.pad(pix_data[6]), .p2c(pix_data_p2c[6]));
  sg13g2_IOPadIn u_pad_pix_data_7 (.pad(pix_data[7]), .p2c(pix_data_p2c[7]));
  sg13g2_IOPadIn u_pad_pix_data_8 (.pad(pix_data[8]), .p2c(pix_data_p2c[8]));
  sg13g2_IOPadIn u_pad_pix_data_9 (.pad(pix_data[9]), .p2c(pix_data_p2c[9]));
  sg13g2_IOPadIn u_pad_pix_data_10 (.pad(pix_data[10]), .p2c(pix_data_p2c[10]));
  sg13g2_IOPadIn u_pad_pix_data_11 (.pad(pix_data[11]), .p2c(pix_data_p2c[11]));
  sg13g2_IOPadIn u_pad_pix_data_12 (.pad(pix_data[12]), .p2c(pix_data_p2c[12]));
  sg13g2_IOPadIn u_pad_pix_data_13 (.pad(pix_data[13]), .p2c(pix_data_p2c[13]));
  sg13g2_IOPadIn u_pad_pix_data_14 (.pad(pix_data[14]), .p2c(pix_data_p2c[14]));
  sg13g2_IOPadIn u_pad_pix_data_15 (.pad(pix_data[15]), .p2c(pix_data_p2c[15]));
  sg13g2_IOPadIn u_pad_pix_data_16 (.pad(pix_data[16]), .p2c(pix_data_p2c[16]));
  sg13g2_IOPadIn u_pad_pix_data_17 (.pad(pix_data[17]), .p2c(pix_data_p2c[17]));
  sg13g2_IOPadIn u_pad_pix_data_18 (.pad(pix_data[18]), .p2c(pix_data_p2c[18]));
  sg13g2_IOPadIn u_pad_pix_data_19 (.pad(pix_data[19]), .p2c(pix_data_p2c[19]));
  sg13g2_IOPadIn u_pad_pix_data_20 (.pad(pix_data[20]), .p2c(pix_data_p2c[20]));
  sg13g2_IOPadIn u_pad_pix_data_21 (.pad(pix_data[21]), .p2c(pix_data_p2c[21]));
  sg13g2_IOPadIn u_pad_pix_data_22 (.pad(pix_data[22]), .p2c(pix_data_p2c[22]));
  sg13g2_IOPadIn u_pad_pix_data_23 (.pad(pix_data[23]), .p2c(pix_data_p2c[23]));
  sg13g2_IOPadIn u_pad_pix_data_24 (.pad(pix_data[24]), .p2c(pix_data_p2c[24]));
  sg13g2_IOPadIn u_pad_pix_data_25 (.pad(pix_data[25]), .p2c(pix_data_p2c[25]));
  sg13g2_IOPadIn u_pad_pix_data_26 (.pad(pix_data[26]), .p2c(pix_data_p2c[26]));
  sg13g2_IOPadIn u_pad_pix_data_27 (.pad(pix_data[27]), .p2c(pix_data_p2c[27]));
  sg13g2_IOPadIn u_pad_pix_data_28 (.pad(pix_data[28]), .p2c(pix_data_p2c[28]));
  sg13g2_IOPadIn u_pad_pix_data_29 (.pad(pix_data[29]), .p2c(pix_data_p2c[29]));
  sg13g2_IOPadIn u_pad_pix_data_30 (.pad(pix_data[30]), .p2c(pix_data_p2c[30]));
  sg13g2_IOPadIn u_pad_pix_data_31 (.pad(pix_data[31]), .p2c(pix_data_p2c[31]));
  sg13g2_IOPadIn u_pad_pix_data_32 (.pad(pix_data[32]), .p2c(pix_data_p2c[32]));
  sg13g2_IOPadIn u_pad_pix_data_33 (.pad(pix_data[33]), .p2c(pix_data_p2c[33]));
  sg13g2_IOPadIn u_pad_pix_data_34 (.pad(pix_data[34]), .p2c(pix_data_p2c[34]));
  sg13g2_IOPadIn u_pad_pix_data_35 (.pad(pix_data[35]), .p2c(pix_data_p2c[35]));
  sg13g2_IOPadIn u_pad_pix_data_36 (.pad(pix_data[36]), .p2c(pix_data_p2c[36]));
  sg13g2_IOPadIn u_pad_pix_data_37 (.pad(pix_data[37]), .p2c(pix_data_p2c[37]));
  sg13g2_IOPadIn u_pad_pix_data_38 (.pad(pix_data[38]), .p2c(pix_data_p2c[38]));
  sg13g2_IOPadIn u_pad_pix_data_39 (.pad(pix_data[39]), .p2c(pix_data_p2c[39]));
  sg13g2_IOPadIn u_pad_pix_data_40 (.pad(pix_data[40]), .p2c(pix_data_p2c[40]));
  sg13g2_IOPadIn u_pad_pix_data_41 (.pad(pix_data[41]), .p2c(pix_data_p2c[41]));
  sg13g2_IOPadIn u_pad_pix_data_42 (.pad(pix_data[42]), .p2c(pix_data_p2c[42]));
  sg13g2_IOPadIn u_pad_pix_data_43 (.pad(pix_data[43]), .p2c(pix_data_p2c[43]));
  sg13g2_IOPadIn u_pad_pix_data_44 (.pad(pix_data[44]), .p2c(pix_data_p2c[44]));
  sg13g2_IOPadIn u_pad_pix_data_45 (.pad(pix_data[45]), .p2c(pix_data_p2c[45]));
  sg13g2_IOPadIn u_pad_pix_data_46 (.pad(pix_data[46]), .p2c(pix_data_p2c[46]));
  sg13g2_IOPadIn u_pad_pix_data_47 (.pad(pix_data[47]), .p2c(pix_data_p2c[47]));
  sg13g2_IOPadIn u_pad_ring_clk (.pad(ring_clk), .p2c(ring_clk_p2c));
  sg13g2_IOPadIn u_pad_ring_load (.pad(ring_load), .p2c(ring_load_p2c));
  sg13g2_IOPadIn u_pad_ring_in (.pad(ring_in), .p2c(ring_in_p2c));

  // output pads
  sg13g2_IOPadOut16mA u_pad_stream_clk (.pad(stream_clk), .c2p(stream_clk_c2p));
  sg13g2_IOPadOut16mA u_pad_stream_valid (.pad(stream_valid), .c2p(stream_valid_c2p));
  sg13g2_IOPadOut16mA u_pad_stream_data_0 (.pad(stream_data[0]), .c2p(stream_data_c2p[0]));
  sg13g2_IOPadOut16mA u_pad_stream_data_1 (.pad(stream_data[1]), .c2p(stream_data_c2p[1]));
  sg13g2_IOPadOut16mA u_pad_stream_data_2 (.pad(stream_data[2]), .c2p(stream_data_c2p[2]));
  sg13g2_IOPadOut16mA u_pad_stream_data_3 (.pad(stream_data[3]), .c2p(stream_data_c2p[3]));
  sg13g2_IOPadOut16mA u_pad_stream_data_4 (.pad(stream_data[4]), .c2p(stream_data_c2p[4]));
  sg13g2_IOPadOut16mA u_pad_stream_data_5 (.pad(stream_data[5]), .c2p(stream_data_c2p[5]));
  sg13g2_IOPadOut16mA u_pad_stream_data_6 (.pad(stream_data[6]), .c2p(stream_data_c2p[6]));
  sg13g2_IOPadOut16mA u_pad_stream_data_7 (.pad(stream_data[7]), .c2p(stream_data_c2p[7]));
  sg13g2_IOPadOut16mA u_pad_stream_data_8 (.pad(stream_data[8]), .c2p(stream_data_c2p[8]));
  sg13g2_IOPadOut16mA u_pad_stream_data_9 (.pad(stream_data[9]), .c2p(stream_data_c2p[9]));
  sg13g2_IOPadOut16mA u_pad_stream_data_10 (.pad(stream_data[10]), .c2p(stream_data_c2p[10]));
  sg13g2_IOPadOut16mA u_pad_stream_data_11 (.pad(stream_data[11]), .c2p(stream_data_c2p[11]));
  sg13g2_IOPadOut16mA u_pad_stream_data_12 (.pad(stream_data[12]), .c2p(stream_data_c2p[12]));
  sg13g2_IOPadOut16mA u_pad_stream_data_13 (.pad(stream_data[13]), .c2p(stream_data_c2p[13]));
  sg13g2_IOPadOut16mA u_pad_stream_data_14 (.pad(stream_data[14]), .c2p(stream_data_c2p[14]));
  sg13g2_IOPadOut16mA u_pad_stream_data_15 (.pad(stream_data[15]), .c2p(stream_data_c2p[15]));
  sg13g2_IOPadOut16mA u_pad_stream_data_16 (.pad(stream_data[16]), .c2p(stream_data_c2p[16]));
  sg13g2_IOPadOut16mA u_pad_stream_data_17 (.pad(stream_data[17]), .c2p(stream_data_c2p[17]));
  sg13g2_IOPadOut16mA u_pad_stream_data_18 (.pad(stream_data[18]), .c2p(stream_data_c2p[18]));
  sg13g2_IOPadOut16mA u_pad_stream_data_19 (.pad(stream_data[19]), .c2p(stream_data_c2p[19]));
  sg13g2_IOPadOut16mA u_pad_ring_out (.pad(ring_out), .c2p(ring_out_c2p));

  // supply pads, joined to their rails by the floorplan
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south1 ();

  dsc_core #(
    .ICH_EVALUATORS (ICH_EVALUATORS)
  ) u_core (
    .core_clk     (core_clk_p2c),
    .rst_n        (rst_n_p2c),
    .test_mode    (test_mode_p2c),
    .scan_en      (scan_en_p2c),
    .pix_clk      (pix_clk_p2c),
    .pix_de       (pix_de_p2c),
    .pix_vs       (pix_vs_p2c),
    .pix_data     (pix_data_p2c),
    .stream_clk   (stream_clk_c2p),
    .stream_valid (stream_valid_c2p),
    .stream_data  (stream_data_c2p),
    .ring_clk     (ring_clk_p2c),
    .ring_load    (ring_load_p2c),
    .ring_in      (ring_in_p2c),
    .ring_out     (ring_out_c2p)
  );

endmodule
