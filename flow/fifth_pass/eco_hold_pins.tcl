# hold endpoints for the change stage (flow/eco.tcl): one delay cell ahead
# of each. Sign-off's timing checks of the fifth pass's routed database
# (build/signoff/timing, 5_route.odb) read one hold miss in every mode and
# corner: pix_data[6] to this scan input in shift at the fast corner,
# -0.073 ns, after the post-route hold repair's margin of 0.15 ns on the
# project's extraction
set ::eco_hold_pins {
  {u_core/u_predictor/held_neighbours[14]$_DFFE_PP_/SCD}
}
