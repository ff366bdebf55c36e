# timing repair after the clock tree, one corner a session with every mode
# in it as a scene of its own. With both corners in one session a divided
# clock takes the slow corner's latency at the fast one too: on the tree
# database div_clk registers read -0.77 ns of hold and the stream outputs
# -3.48 ns at the fast corner, where a session of that corner alone reads
# +0.07 and -0.30 ns.
source $::env(SCRIPTS_DIR)/util.tcl

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "repair after the tree takes one corner a session, not $corner"
}
set libraries $::env([string toupper $corner]_LIB_FILES)
foreach library $libraries {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(REPAIR_IN)

# port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
foreach mode $::env(REPAIR_MODES) {
  set ::env(CONSTRAINTS_MODE) $mode
  read_sdc -mode $mode $::env(CONSTRAINTS_DIR)/dsc_chip.sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
}
foreach mode $::env(REPAIR_MODES) {
  define_scene ${mode}_$corner -mode $mode -liberty $libraries
}
source [expr {[info exists ::env(LAYER_PARASITICS_FILE)] ? $::env(LAYER_PARASITICS_FILE) : "$::env(PLATFORM_DIR)/setRC.tcl"}]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

proc report_scenes {stage} {
  foreach scene [get_scenes] {
    set setup [sta::worst_slack -max -scene $scene]
    set hold [sta::worst_slack -min -scene $scene]
    puts [format "repair %s, %s: setup %.3f ns, hold %.3f ns" $stage $scene $setup $hold]
  }
}

puts "repair at corner $corner in modes $::env(REPAIR_MODES): $::env(REPAIR_CHECKS)"
report_scenes before

# the placement estimate reads hold up to 0.16 ns better than the routed
# design at the fast corner (0.29 ns at the SRAM inputs, which the repair
# after routing takes up), so this repair can keep a margin of its own
set hold_margin $::env(HOLD_SLACK_MARGIN)
if {[info exists ::env(REPAIR_HOLD_MARGIN)]} {
  set hold_margin $::env(REPAIR_HOLD_MARGIN)
}
if {"setup" in $::env(REPAIR_CHECKS)} {
  repair_timing -setup -setup_margin 0 -repair_tns $::env(CTS_TNS_END_PERCENT) \
    -max_passes $::env(CTS_SETUP_PASSES) -verbose
}
if {"hold" in $::env(REPAIR_CHECKS)} {
  repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -verbose
}

detailed_placement
check_placement -verbose
source $::env(FLOW_HOOKS)/connect_supplies.tcl

estimate_parasitics -placement
report_scenes after
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(RESULTS_DIR)/$::env(REPAIR_OUT)
