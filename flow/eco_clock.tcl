# clock edits of the change stage (flow/eco.tcl), sourced before any
# parasitics.
#
# In shift every register takes core_clk. The ring's registers take it
# through the ring clock multiplexer (u_core/u_ring_clk_mux), whose
# core_clk input hangs down the core tree behind a buf_16 wire buffer,
# although the multiplexer sits near the core_clk pad. Sign-off's clocks
# check on the sixth pass's routed database read the ring's registers up
# to 1.734 ns after the port registers' mean in shift at the slow corner
# (limit 1.2 ns). In func and bist the multiplexer selects ring_clk and
# this input is not timed. The input moves to the pad's own net; the
# buffers that fed it go with their nets.
set ::eco_clock_moves {
  {u_core/u_ring_clk_mux/u_mux A1 core_clk_p2c}
}
