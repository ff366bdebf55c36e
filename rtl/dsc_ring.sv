module dsc_ring (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          ring_load,
  input  logic                          ring_in,
  output logic                          ring_out,
  input  logic [dsc_pkg::RING_BITS-1:0] capture,
  output logic                          commit,
  output logic [29:0]                   staged
);

  localparam int RESET_CYCLES = 8;

  logic                          ready;
  logic [3:0]                    high_cycles;
  logic [dsc_pkg::RING_BITS-1:0] shift;
  logic                          load_rise;
  logic                          ring_reset;

  // the first edges after rst_n belong to the reset synchronizer and this flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= 1'b1;
    end
  end

  assign load_rise = ready & ring_load & (high_cycles == 4'd0);
  assign ring_reset = ready & ring_load & (high_cycles == 4'(RESET_CYCLES - 1));
  assign commit = ready & ~ring_load & (high_cycles == 4'd1);

  // load pulse length
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_cycles <= 4'd0;
    end else if (ready) begin
      if (!ring_load) begin
        high_cycles <= 4'd0;
      end else if (high_cycles != 4'(RESET_CYCLES)) begin
        high_cycles <= high_cycles + 4'd1;
      end
    end
  end

  // staging register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged <= '0;
    end else if (ring_reset) begin
      staged <= '0;
    end else if (load_rise) begin
      staged <= shift[29:0];
    end
  end

  // shift register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= '0;
    end else if (ring_reset) begin
      shift <= '0;
    end else if (commit) begin
      shift <= capture;
    end else if (ready & ~ring_load) begin
      shift <= {ring_in, shift[dsc_pkg::RING_BITS-1:1]};
    end
  end

  assign ring_out = shift[0];

endmodule
