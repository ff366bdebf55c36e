# hold endpoints for the fourth round of the change stage (make eco4): none;
# the round moves a clock source only (flow/eco4_clock.tcl)
set ::eco_hold_pins {}
