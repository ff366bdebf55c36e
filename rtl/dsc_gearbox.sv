module dsc_gearbox (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        div_clk,
  input  logic        div_rst_n,
  input  logic [10:0] buffer_write_pointer,
  output logic [10:0] buffer_read_pointer,
  output logic        buffer_renable,
  output logic [9:0]  buffer_raddress,
  input  logic [63:0] buffer_rdata,
  output logic        stream_valid,
  output logic [19:0] stream_data
);

  // request to read data: registered request, macro, wrapper register
  localparam int READ_LATENCY = 3;

  logic                    phase;
  logic                    phase_seen;
  logic                    output_edge;
  logic [READ_LATENCY-1:0] fetching;
  logic                    fetch;
  logic                    word_valid;
  logic                    merge;
  logic [79:0]             bits;
  logic [4:0]              quads;
  logic [19:0]             hold_data;
  logic                    hold_valid;

  // div_clk phase as seen from core_clk: output_edge is high in the core
  // cycle that ends on a div_clk edge
  always_ff @(posedge div_clk or negedge div_rst_n) begin
    if (!div_rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_seen <= 1'b0;
      output_edge <= 1'b0;
    end else begin
      phase_seen <= phase;
      output_edge <= phase != phase_seen;
    end
  end

  // rate buffer read, one word ahead; the read data stays in the wrapper's
  // register until the next read, which is issued only once it is merged
  assign merge = !output_edge && word_valid && quads < 5'd5;
  assign fetch = (!word_valid || merge) && fetching == '0 && buffer_read_pointer != buffer_write_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetching <= '0;
      buffer_renable <= 1'b0;
      buffer_read_pointer <= '0;
      word_valid <= 1'b0;
    end else begin
      fetching <= {fetching[READ_LATENCY-2:0], fetch};
      buffer_renable <= fetch;
      if (fetch) begin
        buffer_read_pointer <= buffer_read_pointer + 11'd1;
      end
      if (fetching[READ_LATENCY-1]) begin
        word_valid <= 1'b1;
      end else if (merge) begin
        word_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    buffer_raddress <= buffer_read_pointer[9:0];
  end

  // 64-bit words in, one 20-bit word out per div_clk cycle; both are
  // multiples of 4 bits, so the fill is counted in 4-bit units and the
  // holding register changes only on div_clk edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bits <= '0;
      quads <= '0;
      hold_data <= '0;
      hold_valid <= 1'b0;
    end else if (output_edge) begin
      if (quads >= 5'd5) begin
        hold_data <= bits[79:60];
        hold_valid <= 1'b1;
        bits <= {bits[59:0], 20'b0};
        quads <= quads - 5'd5;
      end else begin
        hold_valid <= 1'b0;
      end
    end else if (merge) begin
      bits <= bits | ({buffer_rdata, 16'b0} >> {quads[2:0], 2'b00});
      quads <= quads + 5'd16;
    end
  end

  // output registers
  always_ff @(posedge div_clk or negedge div_rst_n) begin
    if (!div_rst_n) begin
      stream_valid <= 1'b0;
      stream_data <= '0;
    end else begin
      stream_valid <= hold_valid;
      stream_data <= hold_data;
    end
  end

endmodule
