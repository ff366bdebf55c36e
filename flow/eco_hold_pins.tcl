# hold endpoints for the change stage (flow/eco.tcl): one delay cell ahead
# of each. Sign-off's timing group on the sixth pass's routed database
# (5_route.odb, runs/sixth_pass.rst) read two hold misses: pix_data[24] to
# its capture register in func and bist at the slow corner (-0.104 ns), and
# pix_data[6] to a scan input in shift at the fast corner (-0.041 ns). Both
# paths have several nanoseconds of setup slack
set ::eco_hold_pins {
  {u_core/u_pixel_in/u_write/data_q[24]$_DFF_P_/D}
  {u_core/u_predictor/neighbours_held[40]$_DFF_P_/SCD}
}
