# clock edits of the fourth round of the change stage (make eco4, on the
# third round's database), sourced by flow/eco.tcl after its hold cells.
#
# In shift every register takes core_clk. The ring's registers take it
# through the ring clock multiplexer (u_core/u_ring_clk_mux), which sits
# 250 um from the core_clk pad in the south-west corner, while its core_clk
# input hangs two levels down the core tree, whose root buffer is at the
# die's centre, and then runs back behind two buf_16 (max_length and wire
# buffers, some 4.7 mm of clock wire in all). Sign-off's clocks check on
# the second round read the ring's registers up to 1.478 ns after the port
# registers' mean in shift at the slow corner (limit 1.2 ns). In func and
# bist the multiplexer selects ring_clk and this input is not timed.
#
# The edit: the multiplexer's core_clk input moves to the pad's own net
# (core_clk_p2c); the buffers that fed it, left without a load, go, and so
# do their nets. The pad's net loses its wire so that the change routing
# routes it with the new pin.
set ::eco_clock_moves {
  {u_core/u_ring_clk_mux/u_mux A1 core_clk_p2c}
}
