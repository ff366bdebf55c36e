# hold endpoints for the fifth round of the change stage (make eco5): none;
# the round edits the clock tree only (flow/eco5_clock.tcl)
set ::eco_hold_pins {}
