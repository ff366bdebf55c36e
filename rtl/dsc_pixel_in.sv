module dsc_pixel_in (
  input  logic                           pix_clk,
  input  logic                           pix_chip_rst_n,
  input  logic                           pix_rst_n,
  input  logic                           pix_de,
  input  logic                           pix_vs,
  input  logic [47:0]                    pix_data,
  input  logic                           cfg_toggle,
  input  logic                           cfg_enable,
  input  logic [1:0]                     cfg_bpp_sel,
  input  logic [11:0]                    cfg_picture_height,
  input  logic [11:0]                    cfg_slice_height,
  output logic                           input_error,
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           bist_rst_n,
  input  logic                           scan_en,
  output logic                           sg_valid,
  input  logic                           sg_ready,
  output logic [311:0]                   sg_pixels,
  output logic                           sg_line_first,
  output logic                           sg_line_last,
  output logic                           sg_slice_first_line,
  output logic                           sg_slice_last_line,
  output logic [1:0]                     sg_bpp_sel,
  output logic [11:0]                    sg_slice_lines,
  input  dsc_pkg::bist_cmd_t             bist_cmd,
  output dsc_pkg::bist_result_t [1:0]    bist_result
);

  logic        wenable;
  logic [7:0]  waddress;
  logic [63:0] wdata;
  logic [8:0]  write_gray;
  logic        renable;
  logic [7:0]  raddress;
  logic [63:0] rdata;
  logic [8:0]  read_gray;

  dsc_pixel_write u_write (
    .clk                (pix_clk),
    .chip_rst_n         (pix_chip_rst_n),
    .rst_n              (pix_rst_n),
    .pix_de             (pix_de),
    .pix_vs             (pix_vs),
    .pix_data           (pix_data),
    .cfg_toggle         (cfg_toggle),
    .cfg_enable         (cfg_enable),
    .cfg_bpp_sel        (cfg_bpp_sel),
    .cfg_picture_height (cfg_picture_height),
    .cfg_slice_height   (cfg_slice_height),
    .read_gray          (read_gray),
    .wenable            (wenable),
    .waddress           (waddress),
    .wdata              (wdata),
    .write_gray         (write_gray),
    .input_error        (input_error)
  );

  dsc_sram_tp256 #(
    .MEMORY (3)
  ) u_in_fifo_lo (
    .wclk        (pix_clk),
    .wenable     (wenable),
    .waddress    (waddress),
    .wdata       (wdata[31:0]),
    .rclk        (clk),
    .renable     (renable),
    .raddress    (raddress),
    .rdata       (rdata[31:0]),
    .bist_clk    (clk),
    .bist_rst_n  (bist_rst_n),
    .bist_cmd    (bist_cmd),
    .bist_result (bist_result[0])
  );

  dsc_sram_tp256 #(
    .MEMORY (4)
  ) u_in_fifo_hi (
    .wclk        (pix_clk),
    .wenable     (wenable),
    .waddress    (waddress),
    .wdata       (wdata[63:32]),
    .rclk        (clk),
    .renable     (renable),
    .raddress    (raddress),
    .rdata       (rdata[63:32]),
    .bist_clk    (clk),
    .bist_rst_n  (bist_rst_n),
    .bist_cmd    (bist_cmd),
    .bist_result (bist_result[1])
  );

  dsc_pixel_read u_read (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .write_gray          (write_gray),
    .renable             (renable),
    .raddress            (raddress),
    .rdata               (rdata),
    .read_gray           (read_gray),
    .sg_valid            (sg_valid),
    .sg_ready            (sg_ready),
    .sg_pixels           (sg_pixels),
    .sg_line_first       (sg_line_first),
    .sg_line_last        (sg_line_last),
    .sg_slice_first_line (sg_slice_first_line),
    .sg_slice_last_line  (sg_slice_last_line),
    .sg_bpp_sel          (sg_bpp_sel),
    .sg_slice_lines      (sg_slice_lines)
  );

endmodule
