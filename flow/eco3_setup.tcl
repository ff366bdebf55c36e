# setup edits of the change stage's third round (make eco3, on the second
# round's database), sourced by flow/eco.tcl before any parasitics.
#
# Sign-off's timing group read the second round at setup -0.182 ns on 68
# endpoints (slow corner, func and bist). All 833 failing paths (every
# path to each failing endpoint, sign-off's extraction of that database)
# run from 18 registers of the quantizer's third pixel through the
# decision logic, and every one passes u_core/u_quant/u_decision/_6294_
# and the buffer chains behind u_decision/_7113_ and _7165_ that carry the
# chosen value's select lines some 600 um west (runs/sixth_pass.rst).
#
# - _6294_ (nor2_2) drove 42 fF to its buffer place49957, 188 um away
#   beside the loads (0.268 ns in the nor2, 0.222 ns in the buffer); the
#   buffer moves next to the nor2, so that the buf_8 drives the wire
# - the select lines ran through three buffers in a row each, a buf_2, a
#   buf_8 and a buf_16 (0.16, 0.13, 0.13 ns): the buf_8 takes its input
#   from the nand2_2 that drove the buf_2, and the buf_2 goes
#
# A trial of this round (flow/eco.tcl with ECO_TRIAL=1: these edits and
# the round's clock edits, the changed nets on the placement estimate and
# the rest on sign-off's extraction) read setup +0.023 ns at the slow
# corner, worst held_under_choice[43] to sym[35], five endpoints below
# +0.05 ns; the buffer move and the first chain alone read -0.020 ns, the
# second chain being the next worst
set ::eco_setup_lifts {
  {u_core/u_quant/rebuffer69993 A}
  {u_core/u_quant/rebuffer69910 A}
}
set ::eco_setup_moves {
  {u_core/u_quant/u_decision/place49957 2010 1238}
}
