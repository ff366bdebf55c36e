module dsc_predictor_fetch (
  input  logic clk,
  input  logic rst_n,
  input  logic line_end_valid,
  input  logic line_end_slice_last,
  input  logic recon_valid,
  input  logic [77:0] recon_pixels,
  input  logic prev_pop,
  output logic prev_valid,
  output logic [77:0] prev_pixels,
  output logic memory_enable,
  output logic memory_write,
  output logic [9:0] memory_address,
  output logic [2:0][31:0] memory_wdata,
  input  logic [2:0][31:0] memory_rdata
);

  localparam int READ_LATENCY = 2;
  localparam int DEPTH = 3;

  // the fetch runs ahead of the input, so the next line's slice position comes
  // from the line end mark of the supergroup on offer
  logic end_valid;
  logic end_slice_last;

  // next previous-line group to fetch
  logic [9:0] fetch_group;
  logic fetch_known;
  logic fetch_read;
  logic [1:0] credits;
  logic issue;

  logic [9:0] write_group;
  logic [23:0] luma_word;
  logic [1:0][26:0] chroma_word;

  // fetches in flight to the read data
  logic [READ_LATENCY:0] pending_valid;
  logic [READ_LATENCY:0] pending_zero;

  // fetched groups
  logic [DEPTH-1:0][77:0] buffer;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [1:0] count;
  logic [77:0] arriving;

  // a slice's first line has no previous line and gets zero groups without a read
  assign issue = fetch_known && credits != 2'(DEPTH) && !(fetch_read && recon_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_valid <= 1'b0;
      end_slice_last <= 1'b0;
    end else if (line_end_valid) begin
      end_valid <= 1'b1;
      end_slice_last <= line_end_slice_last;
    end else if (!fetch_known) begin
      end_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_group <= 10'd0;
      fetch_known <= 1'b1;
      fetch_read <= 1'b0;
    end else if (!fetch_known) begin
      fetch_known <= end_valid;
      fetch_read <= !end_slice_last;
    end else if (issue) begin
      fetch_group <= (fetch_group == 10'd639) ? 10'd0 : fetch_group + 10'd1;
      fetch_known <= fetch_group != 10'd639;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= 2'd0;
    end else begin
      credits <= credits + 2'(issue) - 2'(prev_pop);
    end
  end

  // line buffer requests, writes first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
      write_group <= 10'd0;
    end else begin
      memory_enable <= recon_valid || (issue && fetch_read);
      memory_write <= recon_valid;
      if (recon_valid) begin
        write_group <= (write_group == 10'd639) ? 10'd0 : write_group + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (recon_valid) begin
      memory_address <= write_group;
    end else if (issue && fetch_read) begin
      memory_address <= fetch_group;
    end
  end

  // write data follows recon_pixels every cycle and is used only after recon_valid
  always_ff @(posedge clk) begin
    for (int p = 0; p < 3; p++) begin
      luma_word[8*p +: 8] <= recon_pixels[26*p+18 +: 8];
      chroma_word[0][9*p +: 9] <= recon_pixels[26*p+9 +: 9];
      chroma_word[1][9*p +: 9] <= recon_pixels[26*p +: 9];
    end
  end

  assign memory_wdata[0] = {8'd0, luma_word};
  assign memory_wdata[1] = {5'd0, chroma_word[0]};
  assign memory_wdata[2] = {5'd0, chroma_word[1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= '0;
      pending_zero <= '0;
    end else begin
      pending_valid <= {pending_valid[READ_LATENCY-1:0], issue};
      pending_zero <= {pending_zero[READ_LATENCY-1:0], !fetch_read};
    end
  end

  // read data, or zeros, into the fetched groups
  always_comb begin
    for (int p = 0; p < 3; p++) begin
      arriving[26*p+18 +: 8] = memory_rdata[0][8*p +: 8];
      arriving[26*p+9 +: 9] = memory_rdata[1][9*p +: 9];
      arriving[26*p +: 9] = memory_rdata[2][9*p +: 9];
    end
    if (pending_zero[READ_LATENCY]) begin
      arriving = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (pending_valid[READ_LATENCY]) begin
      buffer[write_pointer] <= arriving;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 2'd0;
    end else begin
      if (pending_valid[READ_LATENCY]) begin
        write_pointer <= (write_pointer == 2'(DEPTH - 1)) ? 2'd0 : write_pointer + 2'd1;
      end
      if (prev_pop) begin
        read_pointer <= (read_pointer == 2'(DEPTH - 1)) ? 2'd0 : read_pointer + 2'd1;
      end
      count <= count + 2'(pending_valid[READ_LATENCY]) - 2'(prev_pop);
    end
  end

  assign prev_valid = count != 2'd0;
  assign prev_pixels = buffer[read_pointer];

endmodule
