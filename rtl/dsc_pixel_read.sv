module dsc_pixel_read (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [8:0]   write_gray,
  output logic         renable,
  output logic [7:0]   raddress,
  input  logic [63:0]  rdata,
  output logic [8:0]   read_gray,
  output logic         sg_valid,
  input  logic         sg_ready,
  output logic [311:0] sg_pixels,
  output logic         sg_line_first,
  output logic         sg_line_last,
  output logic         sg_slice_first_line,
  output logic         sg_slice_last_line,
  output logic [1:0]   sg_bpp_sel,
  output logic [11:0]  sg_slice_lines
);

  localparam int WORD_PIXEL_BITS = 2 * dsc_pkg::PIXEL_BITS;
  localparam logic [7:0] LAST_SUPERGROUP = 8'(dsc_pkg::LINE_GROUPS / 4 - 1);

  logic [8:0]  write_gray_sync;
  logic [8:0]  read_pointer;
  logic [8:0]  read_pointer_gray;
  logic        empty;

  logic        memory_read;
  logic        arriving;
  logic [1:0]  in_flight;
  logic [3:0]  committed;
  logic        issue;

  logic        header;
  logic        pixel_word;
  logic        last_word;

  logic [2:0]  fill;
  logic        output_clk;
  logic [4:0][WORD_PIXEL_BITS-1:0] assembly;

  logic        in_frame;
  logic [1:0]  frame_bpp_sel;
  logic [11:0] frame_slice_height;
  logic [11:0] lines_left;
  logic [11:0] slice_left;
  logic [11:0] slice_lines;
  logic        slice_first;
  logic [7:0]  supergroup;
  logic [11:0] remaining;
  logic [11:0] next_slice_lines;

  // write pointer into this domain
  dsc_sync2 #(
    .WIDTH (9)
  ) u_write_pointer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  assign read_pointer_gray = read_pointer ^ (read_pointer >> 1);
  assign empty = read_pointer_gray == write_gray_sync;

  // words in flight: request register, macro output, read register
  assign in_flight = {1'b0, renable} + {1'b0, memory_read} + {1'b0, arriving};
  assign committed = {1'b0, fill} + {2'b00, in_flight};

  // the sixth word of a supergroup is requested only while the output is free,
  // so that it can never land on a supergroup still waiting for sg_ready
  assign issue = ~empty & ((committed != 4'd5) | ~sg_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      renable <= 1'b0;
      raddress <= 8'd0;
      read_pointer <= 9'd0;
      read_gray <= 9'd0;
      memory_read <= 1'b0;
      arriving <= 1'b0;
    end else begin
      renable <= issue;
      if (issue) begin
        raddress <= read_pointer[7:0];
        read_pointer <= read_pointer + 9'd1;
      end
      read_gray <= read_pointer_gray;
      memory_read <= renable;
      arriving <= memory_read;
    end
  end

  // word arriving from the read register
  assign header = arriving & rdata[63];
  assign pixel_word = arriving & ~rdata[63] & in_frame;
  assign last_word = pixel_word & (fill == 3'd5);

  // one gated clock per assembly slot and one for the output register
  for (genvar k = 0; k < 5; k++) begin : g_slot
    logic                       slot_clk;
    logic [WORD_PIXEL_BITS-1:0] slot;

    dsc_clock_gate u_gate (
      .clk     (clk),
      .enable  (pixel_word & (fill == 3'(k))),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot <= rdata[WORD_PIXEL_BITS-1:0];
    end

    assign assembly[k] = slot;
  end

  // line and slice counts of the frame, from its header
  assign remaining = lines_left - 12'd1;
  assign next_slice_lines = (remaining < frame_slice_height) ? remaining : frame_slice_height;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= 3'd0;
      in_frame <= 1'b0;
      frame_bpp_sel <= 2'd0;
      frame_slice_height <= 12'd0;
      lines_left <= 12'd0;
      slice_left <= 12'd0;
      slice_lines <= 12'd0;
      slice_first <= 1'b0;
      supergroup <= 8'd0;
    end else if (header) begin
      fill <= 3'd0;
      in_frame <= 1'b1;
      frame_bpp_sel <= rdata[1:0];
      frame_slice_height <= rdata[25:14];
      lines_left <= rdata[13:2];
      slice_left <= (rdata[13:2] < rdata[25:14]) ? rdata[13:2] : rdata[25:14];
      slice_lines <= (rdata[13:2] < rdata[25:14]) ? rdata[13:2] : rdata[25:14];
      slice_first <= 1'b1;
      supergroup <= 8'd0;
    end else if (last_word) begin
      fill <= 3'd0;
      if (supergroup != LAST_SUPERGROUP) begin
        supergroup <= supergroup + 8'd1;
      end else begin
        supergroup <= 8'd0;
        lines_left <= remaining;
        in_frame <= remaining != 12'd0;
        if (slice_left == 12'd1) begin
          slice_left <= next_slice_lines;
          slice_lines <= next_slice_lines;
          slice_first <= 1'b1;
        end else begin
          slice_left <= slice_left - 12'd1;
          slice_first <= 1'b0;
        end
      end
    end else if (pixel_word) begin
      fill <= fill + 3'd1;
    end
  end

  // supergroup output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sg_valid <= 1'b0;
    end else if (last_word) begin
      sg_valid <= 1'b1;
    end else if (sg_ready) begin
      sg_valid <= 1'b0;
    end
  end

  dsc_clock_gate u_output_gate (
    .clk     (clk),
    .enable  (last_word),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    sg_pixels <= {rdata[WORD_PIXEL_BITS-1:0], assembly};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sg_line_first <= 1'b0;
      sg_line_last <= 1'b0;
      sg_slice_first_line <= 1'b0;
      sg_slice_last_line <= 1'b0;
      sg_bpp_sel <= 2'd0;
      sg_slice_lines <= 12'd0;
    end else if (last_word) begin
      sg_line_first <= supergroup == 8'd0;
      sg_line_last <= supergroup == LAST_SUPERGROUP;
      sg_slice_first_line <= slice_first;
      sg_slice_last_line <= slice_left == 12'd1;
      sg_bpp_sel <= frame_bpp_sel;
      sg_slice_lines <= slice_lines;
    end
  end

endmodule
