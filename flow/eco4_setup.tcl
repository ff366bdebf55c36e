# setup edits of the change stage's fourth round (make eco4, on the third
# round's database), sourced by flow/eco.tcl before any parasitics.
#
# Sign-off's timing group read the third round at setup -0.081 ns on 9
# endpoints (slow corner, func and bist; worst held_over_choice[19] to
# sym[35]). All 38 failing paths (every path to each failing endpoint,
# sign-off's extraction of that database) pass u_decision/place57524, a
# buf_4 that drives 306 fF over 514 um to one inverter (0.44 ns, and a
# 0.49 ns slew into the inverter), and then a buf_2 and two buf_1 in a row
# of which the last two drive one load each (0.18, 0.12 and 0.12 ns)
# (runs/sixth_pass.rst). The round's trials (flow/eco.tcl with
# ECO_TRIAL=1) read, in turn, the next families of paths:
#
# - place57524 takes a buf_16, and u_decision/_4175_'s input B moves up
#   past both buf_1 (both go): -0.027 ns, held_under_choice[43] to sym[35]
# - that family runs through a buf_4 and a buf_1 in a row before
#   u_quant/_06683_ (the buf_1 drives it alone), and through the buf_8
#   that the third round left between u_decision/_7113_ (a nand2_2) and the
#   select lines' buf_16: _06683_'s input C and the buf_16's input move up
#   past them: +0.043 ns, held_error[19] to left[21] in the history
#   selection
# - that family runs through a fanout chain of two buf_2 (0.48, 0.59 ns)
#   and four buf_1 (0.37 to 0.45 ns) into the history search: the buf_2
#   take a buf_8 (the stage's own first round takes them so, from 0.45
#   ns) and the buf_1 a buf_4: +0.059 ns, sym[86]; 15 endpoints below
#   +0.09 ns
#
# Hold at the fast corner on the paths through these cells is 1.23 ns or
# more on the third round.
set ::eco_setup_lifts {
  {{u_core/u_quant/u_decision/_4175_} B}
  {{u_core/u_quant/u_decision/_4175_} B}
  {{u_core/u_quant/_06683_} C}
  {{u_core/u_quant/rebuffer69905} A}
}
set ::eco_setup_moves {}
set ::eco_setup_sizes {
  {u_core/u_quant/u_decision/place57524 sg13g2_buf_16}
  {u_core/place54661 sg13g2_buf_8}
  {u_core/u_ich/place54656 sg13g2_buf_8}
  {u_core/u_ich/place54654 sg13g2_buf_4}
  {u_core/u_ich/place54653 sg13g2_buf_4}
  {u_core/u_ich/place54652 sg13g2_buf_4}
  {u_core/u_ich/place54651 sg13g2_buf_4}
}
