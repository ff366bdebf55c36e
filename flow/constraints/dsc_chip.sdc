# constraints of the mode that clocks.sdc reads from the environment; the
# flow reads a copy of this file, and CONSTRAINTS_DIR points it back here
set constraints flow/constraints
if {[info exists ::env(CONSTRAINTS_DIR)]} {
  set constraints $::env(CONSTRAINTS_DIR)
}

source $constraints/clocks.sdc
if {$mode eq "shift"} {
  source $constraints/shift.sdc
} else {
  source $constraints/pixel.sdc
  source $constraints/stream.sdc
  source $constraints/ring.sdc
  source $constraints/reset.sdc
  source $constraints/crossings.sdc
}
