module power_compare_top;

  timeunit 1ns;
  timeprecision 1ps;

  dsc_chip_tb bench ();

  // a run is busy while pixels arrive, the stream carries words or memory
  // BIST runs, and its window spans the first to the last busy edge
  wire pixel_enable = bench.dut.pix_de;
  wire stream_valid = bench.dut.stream_valid;
`ifdef POWER_FLAT_NETLIST
  // a flat netlist names the busy register's output net by its path
  wire bist_busy = bench.dut.\u_core/u_mbist/core_busy ;
`else
  wire bist_busy = bench.dut.u_core.u_mbist.u_bist_ctrl.busy;
`endif

  bit busy_seen = 1'b0;
  realtime first_busy_ns = 0.0;
  realtime last_busy_ns = 0.0;

  always @(posedge pixel_enable or posedge stream_valid or posedge bist_busy) begin
    if (!busy_seen)
      first_busy_ns = $realtime;
    busy_seen = 1'b1;
  end

  always @(negedge pixel_enable or negedge stream_valid or negedge bist_busy)
    last_busy_ns = $realtime;

  final begin
    if (busy_seen)
      $display("POWER window %0.3f %0.3f", first_busy_ns, last_busy_ns);
    else
      $display("POWER window none");
  end

  // the trace cannot be paused, so the run stops at the end of its window
  real from_ns;
  real to_ns;
  string saif;

  initial begin
    if ($value$plusargs("power_from_ns=%f", from_ns) && $value$plusargs("power_to_ns=%f", to_ns)
        && $value$plusargs("power_saif=%s", saif)) begin
      #(from_ns);
      $dumpfile(saif);
      $dumpvars(0, bench.dut);
      $display("POWER trace from %0.3f", $realtime);
      #(to_ns - from_ns);
      $display("POWER trace to %0.3f", $realtime);
      $finish;
    end
  end

endmodule

// the clock gate's Liberty cell has no function for Yosys to model. Its
// latch is open while CLK is low and GATE changes only after rising edges,
// so sampling at the falling edge behaves the same
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable;

  always @(negedge CLK)
    enable <= GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
