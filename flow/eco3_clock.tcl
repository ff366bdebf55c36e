# clock edits of the change stage's third round (make eco3, on the second
# round's database), sourced by flow/eco.tcl before any parasitics.
#
# The project's clock report (scripts/clock_report.sh) read the second
# round at the slow corner with skew 0.835 ns over the core_clk and
# div_clk sinks (limit 0.6; 0.626 ns at the typical corner): core_clk
# sinks from 2.461 to 3.295 ns, div_clk sinks from 3.078 to 3.084 ns.
# Two branches made the spread, each read on the routed database with
# sign-off's extraction of it (runs/sixth_pass.rst):
#
# - core_clk: the input FIFOs' read and BIST registers (3.25 to 3.30 ns)
#   hang under seven leaf buffers some 230 to 290 um north of the level-8
#   buffers that drive them: clkbuf_8_186__f (five leaves, 0.425 pF, 0.30
#   ns from its output to the leaves' inputs) and clkbuf_8_174__f (two of
#   its five leaves, next to the FIFO SRAMs). The three eastern leaves of
#   the first move up to its input net (clkbuf_6_46_0's, which then drives
#   8, the fanout limit), the two western ones stay on it, which then
#   drives two; the two far leaves of the second move up to its input net
#   (clkbuf_6_43_0's, which then drives 7).
# - div_clk: the test multiplexer u_core/u_div_clk_mux/u_mux (a mux2_2,
#   kept from the resizer) drives the gearbox registers' tree root itself
#   over 0.195 pF with a 0.63 ns slew: 0.66 ns in the multiplexer and 0.37
#   ns in the root buffer behind that slew. A buf_16 right behind it
#   drives that net instead.
#
# make clock-trial with these edits on the second round's database (the
# changed nets on the placement estimate, the rest on sign-off's
# extraction) read skew 0.564 ns at the slow corner (insertion 2.461 to
# 3.024 ns; div_clk 2.779 to 2.785 ns), 0.441 ns at the typical and 0.367
# ns at the fast corner.
set ::eco_clock_moves {}
set ::eco_clock_root_buffers {
  {u_core/u_div_clk_mux/u_mux X sg13g2_buf_16}
}
set ::eco_clock_lifts {
  {clkbuf_leaf_448_core_clk_p2c_regs A}
  {clkbuf_leaf_440_core_clk_p2c_regs A}
  {clkbuf_leaf_443_core_clk_p2c_regs A}
  {clkbuf_leaf_429_core_clk_p2c_regs A}
  {clkbuf_leaf_430_core_clk_p2c_regs A}
}
