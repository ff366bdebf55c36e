module dsc_bit_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        prefix_valid,
  input  logic [23:0] prefix,
  input  logic [4:0]  prefix_length,
  input  logic        body_valid,
  input  logic        body_last,
  input  logic [29:0] body,
  input  logic [5:0]  body_length,
  output logic        wenable,
  output logic [7:0]  waddress,
  output logic [31:0] wdata,
  output logic [8:0]  write_pointer,
  output logic [8:0]  boundary,
  output logic        boundary_valid,
  input  logic        boundary_clear
);

  logic [31:0] current;
  logic [4:0]  count;
  logic        flush;
  logic [31:0] chunk;
  logic [5:0]  chunk_length;
  logic [63:0] combined;
  logic [5:0]  total;
  logic        full;
  logic        write;
  logic [8:0]  write_pointer_next;
  logic        slice_end;

  // one chunk a cycle: the prefix when the symbols arrive, the body with
  // any padding in the next cycle
  always_comb begin
    if (body_valid) begin
      chunk = {body, 2'b00};
      chunk_length = body_length;
    end else if (prefix_valid) begin
      chunk = {prefix, 8'b0};
      chunk_length = 6'(prefix_length);
    end else begin
      chunk = '0;
      chunk_length = '0;
    end
  end

  assign combined = {current, 32'b0} | ({chunk, 32'b0} >> count);
  assign total = 6'(count) + chunk_length;
  assign full = total[5];

  // the partial word left at a slice's end goes out zero-filled in the
  // next cycle, which never carries a chunk
  assign write = full || flush;
  assign write_pointer_next = write_pointer + 9'(write);
  assign slice_end = (body_valid && body_last && total[4:0] == 5'd0) || flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current <= '0;
      count <= '0;
      flush <= 1'b0;
      write_pointer <= '0;
      wenable <= 1'b0;
    end else begin
      if (full) begin
        current <= combined[31:0];
      end else if (flush) begin
        current <= '0;
      end else begin
        current <= combined[63:32];
      end
      count <= flush ? 5'd0 : total[4:0];
      flush <= body_valid && body_last && total[4:0] != 5'd0;
      write_pointer <= write_pointer_next;
      wenable <= write;
    end
  end

  always_ff @(posedge clk) begin
    wdata <= combined[63:32];
    waddress <= write_pointer[7:0];
  end

  // end of the slice's words in the fifo
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      boundary <= '0;
      boundary_valid <= 1'b0;
    end else if (slice_end) begin
      boundary <= write_pointer_next;
      boundary_valid <= 1'b1;
    end else if (boundary_clear) begin
      boundary_valid <= 1'b0;
    end
  end

endmodule
