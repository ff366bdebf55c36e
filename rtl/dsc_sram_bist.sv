module dsc_sram_bist #(
  parameter int WORDS = 1024
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  dsc_pkg::bist_cmd_t    bist_cmd,
  output logic                  bist_enable,
  output logic                  bist_write,
  output logic                  bist_read,
  output logic [9:0]            bist_address,
  output logic [31:0]           bist_wdata,
  input  logic [31:0]           rdata,
  output dsc_pkg::bist_result_t bist_result
);

  logic       in_range;
  logic       enable_q;
  logic       write_q;
  logic       read_q;
  logic       clear_q;
  logic [2:0] background_q;
  logic       invert_q;
  logic [2:0] element_q;

  logic       check_read;
  logic [9:0] check_address;
  logic [2:0] check_background;
  logic [2:0] check_element;
  logic       check_invert;

  logic       compare_read;
  logic [9:0] compare_address;
  logic [2:0] compare_background;
  logic [2:0] compare_element;
  logic       compare_invert;

  logic [31:0] expected;
  logic        mismatch;

  // a smaller macro takes part only while the address is inside it
  if (WORDS < 1024) begin : g_partial
    assign in_range = bist_cmd.address < 10'(WORDS);
  end else begin : g_full
    assign in_range = 1'b1;
  end

  // command register beside the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      read_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      write_q <= bist_cmd.write & in_range;
      read_q <= bist_cmd.read & in_range;
      clear_q <= bist_cmd.clear;
    end
  end

  // *_BIST_EN has no reset of its own: it follows the controller's command,
  // which the chip reset clears, one edge after the operation enables fall,
  // so the edges on either side of its fall carry no operation
  always_ff @(posedge clk) begin
    enable_q <= bist_cmd.enable;
  end

  // held low in test mode, where scan shifts these registers at random
  assign bist_enable = enable_q & ~bist_cmd.test_mode;
  assign bist_write = write_q & ~bist_cmd.test_mode;
  assign bist_read = read_q & ~bist_cmd.test_mode;

  always_ff @(posedge clk) begin
    bist_address <= bist_cmd.address;
    background_q <= bist_cmd.background;
    invert_q <= bist_cmd.invert;
    element_q <= bist_cmd.element;
  end

  assign bist_wdata = dsc_pkg::bist_pattern(background_q) ^ {32{invert_q}};

  // follow each read to its registered data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_read <= 1'b0;
      compare_read <= 1'b0;
    end else begin
      check_read <= bist_read;
      compare_read <= check_read;
    end
  end

  always_ff @(posedge clk) begin
    check_address <= bist_address;
    check_background <= background_q;
    check_element <= element_q;
    check_invert <= invert_q;
    compare_address <= check_address;
    compare_background <= check_background;
    compare_element <= check_element;
    compare_invert <= check_invert;
  end

  assign expected = dsc_pkg::bist_pattern(compare_background) ^ {32{compare_invert}};
  assign mismatch = compare_read & (rdata != expected);

  // failure record
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_result <= '0;
    end else if (clear_q) begin
      bist_result <= '0;
    end else if (mismatch) begin
      if (bist_result.count != 8'hff) begin
        bist_result.count <= bist_result.count + 8'd1;
      end
      if (!bist_result.fail) begin
        bist_result.fail <= 1'b1;
        bist_result.address <= compare_address;
        bist_result.background <= compare_background;
        bist_result.element <= compare_element;
      end
    end
  end

endmodule
