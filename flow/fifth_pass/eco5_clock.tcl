# clock edits of the fifth round of the change stage (make eco5, on the
# fourth round's database), sourced by flow/eco.tcl before any parasitics.
#
# The project's clock report (scripts/clock_report.sh) read the fourth
# round at the slow corner with insertion up to 3.526 ns (limit 3.5) and
# skew 1.050 ns over the core_clk and div_clk sinks together (limit 0.6):
# core_clk sinks from 2.476 to 3.126 ns, div_clk sinks from 3.092 to
# 3.526 ns. Three branches made the spread, each read on the routed
# database with the whole run's SPEF (runs/eco_fifth.rst):
#
# - div_clk: the test multiplexer (a mux2_2, kept from the resizer) sits by
#   the stream pads and drives about 1.1 mm of clock wire itself, south to
#   the gearbox registers' tree root and north to the forwarded stream_clk
#   buffer: 0.66 ns from its input to the root buffer's input. A buf_16
#   right behind it drives that wire instead.
# - div_clk: the reset synchronizer's two registers and stream_valid sit
#   about 600 um north of the level-2 buffers that clock them, the
#   synchronizer behind the two clock buffers that an earlier round put
#   half way for their slew (3.526 ns). A buffer at their centre, fed from
#   the first level of the gearbox registers' tree (the output of
#   clkbuf_0_u_core/div_clk_regs), takes all three; the two old buffers go.
# - core_clk: the input FIFOs' read and BIST registers hang one level
#   deeper than the rest (13 buffers): clkbuf_8_186__f drives five leaf
#   buffers 240 um north of it, 0.40 ns from its input to theirs, and
#   their registers were read at 3.11 to 3.126 ns. The three eastern
#   leaves move up to its input net (clkbuf_6_46_0's, which then drives
#   8, the fanout limit: a first run of this round moved all five, and
#   sign-off's electrical check read fanout 9 there); the two western
#   ones stay on it, which now drives two loads.
#
# make clock-trial (the project's clock report with these edits applied to
# the fourth round's database, the changed nets on the placement estimate
# and the rest on sign-off's extraction of that database) read skew 0.543
# ns at the slow corner (insertion 2.476 to 3.018 ns), 0.405 ns at the
# typical and 0.319 ns at the fast corner.
set ::eco_clock_moves {}
set ::eco_clock_root_buffers {
  {u_core/u_div_clk_mux/u_mux X sg13g2_buf_16}
}
set ::eco_clock_lifts {
  {clkbuf_leaf_443_core_clk_p2c_regs A}
  {clkbuf_leaf_444_core_clk_p2c_regs A}
  {clkbuf_leaf_445_core_clk_p2c_regs A}
}
set ::eco_clock_branches {
  {{clkbuf_0_u_core\/div_clk_regs} X sg13g2_buf_16 {
    {u_core/u_div_datapath_reset/stages\[0\]$_DFF_PN0_}
    {u_core/u_div_datapath_reset/stages\[1\]$_DFF_PN0_}
    {u_core/u_rate/u_gearbox/stream_valid$_DFF_PN0_}
  }}
}
