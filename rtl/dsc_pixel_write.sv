module dsc_pixel_write (
  input  logic        clk,
  input  logic        chip_rst_n,
  input  logic        rst_n,
  input  logic        pix_de,
  input  logic        pix_vs,
  input  logic [47:0] pix_data,
  input  logic        cfg_toggle,
  input  logic        cfg_enable,
  input  logic [1:0]  cfg_bpp_sel,
  input  logic [11:0] cfg_picture_height,
  input  logic [11:0] cfg_slice_height,
  input  logic [8:0]  read_gray,
  output logic        wenable,
  output logic [7:0]  waddress,
  output logic [63:0] wdata,
  output logic [8:0]  write_gray,
  output logic        input_error
);

  localparam logic [9:0] LINE_WORDS = 10'(dsc_pkg::LINE_WORDS);

  logic        cfg_pulse;
  logic        cfg_copy;
  logic        shadow_enable;
  logic [1:0]  shadow_bpp_sel;
  logic [11:0] shadow_picture_height;
  logic [11:0] shadow_slice_height;

  logic        de_q;
  logic        vs_q;
  logic        vs_prev;
  logic        de_prev;
  logic [47:0] data_q;
  logic [25:0] pixel0;
  logic [25:0] pixel1;

  logic        frame_active;
  logic [11:0] frame_lines;
  logic [11:0] line_count;
  logic [9:0]  word_count;
  logic        line_taken;

  logic        frame_start;
  logic        line_start;
  logic        line_end;
  logic        last_line_done;
  logic        header_write;
  logic        pixel_write;
  logic        write_request;
  logic        error_event;
  logic [63:0] word;

  logic [8:0]  read_gray_sync;
  logic [8:0]  write_pointer;
  logic [8:0]  write_pointer_gray;
  logic        full;

  // configuration shadow, copied on the fourth edge after the toggle arrives
  dsc_toggle_sync u_cfg_sync (
    .clk    (clk),
    .rst_n  (chip_rst_n),
    .toggle (cfg_toggle),
    .pulse  (cfg_pulse)
  );

  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      cfg_copy <= 1'b0;
      shadow_enable <= 1'b0;
      shadow_bpp_sel <= 2'd2;
      shadow_picture_height <= 12'd1080;
      shadow_slice_height <= 12'd108;
    end else begin
      cfg_copy <= cfg_pulse;
      if (cfg_copy) begin
        shadow_enable <= cfg_enable;
        shadow_bpp_sel <= cfg_bpp_sel;
        shadow_picture_height <= cfg_picture_height;
        shadow_slice_height <= cfg_slice_height;
      end
    end
  end

  // capture, with vs starting high so that a pulse already running at release is no frame start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      de_q <= 1'b0;
      vs_q <= 1'b1;
      vs_prev <= 1'b1;
      de_prev <= 1'b0;
    end else begin
      de_q <= pix_de;
      vs_q <= pix_vs;
      vs_prev <= vs_q;
      de_prev <= de_q;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= pix_data;
  end

  dsc_ycocg u_ycocg_0 (
    .rgb   (data_q[23:0]),
    .ycocg (pixel0)
  );

  dsc_ycocg u_ycocg_1 (
    .rgb   (data_q[47:24]),
    .ycocg (pixel1)
  );

  // frame and line checks
  assign frame_start = vs_q & ~vs_prev;
  // a line starts where pix_de rises, or after 960 words when lines run back to back
  assign line_start = frame_active & de_q & (~de_prev | (word_count == LINE_WORDS));
  assign line_end = frame_active & ~de_q & de_prev;
  assign last_line_done = line_count == frame_lines;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      frame_lines <= 12'd0;
      line_count <= 12'd0;
      word_count <= 10'd0;
      line_taken <= 1'b0;
    end else if (frame_start) begin
      frame_active <= shadow_enable;
      frame_lines <= shadow_picture_height;
      line_count <= 12'd0;
    end else if (line_start) begin
      word_count <= 10'd1;
      line_taken <= ~last_line_done;
      if (!last_line_done) begin
        line_count <= line_count + 12'd1;
      end
    end else if (frame_active & de_q & (word_count != LINE_WORDS)) begin
      word_count <= word_count + 10'd1;
    end
  end

  assign header_write = frame_start & shadow_enable;
  assign pixel_write = line_start ? ~last_line_done : frame_active & de_q & line_taken & (word_count != LINE_WORDS);
  assign write_request = header_write | pixel_write;

  assign error_event = (frame_start & frame_active & ~last_line_done)
                     | (line_start & last_line_done)
                     | (line_end & (word_count != LINE_WORDS))
                     | (write_request & full);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_error <= 1'b0;
    end else if (error_event) begin
      input_error <= 1'b1;
    end
  end

  // input fifo word
  always_comb begin
    word = '0;
    if (frame_start) begin
      word[25:0] = {shadow_slice_height, shadow_picture_height, shadow_bpp_sel};
      word[63] = 1'b1;
    end else begin
      word[25:0] = pixel0;
      word[51:26] = pixel1;
      word[62] = line_start;
    end
  end

  // write pointer and full test against the synchronized read pointer
  dsc_sync2 #(
    .WIDTH (9)
  ) u_read_pointer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  assign write_pointer_gray = write_pointer ^ (write_pointer >> 1);
  assign full = write_pointer_gray == {~read_gray_sync[8:7], read_gray_sync[6:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wenable <= 1'b0;
      waddress <= 8'd0;
      write_pointer <= 9'd0;
      write_gray <= 9'd0;
    end else begin
      wenable <= write_request & ~full;
      if (write_request & ~full) begin
        waddress <= write_pointer[7:0];
        write_pointer <= write_pointer + 9'd1;
      end
      write_gray <= write_pointer_gray;
    end
  end

  always_ff @(posedge clk) begin
    wdata <= word;
  end

endmodule
