# setup repair on the routed design at the slow corner's extracted
# parasitics. Its changed nets lose their wires and are routed with the
# other post-route changes (flow/post_route.tcl)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_HOOKS)/post_route_nets.tcl

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "post-route setup repair takes one corner a session, not $corner"
}
set libraries $::env([string toupper $corner]_LIB_FILES)
foreach library $libraries {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(POST_ROUTE_IN)
rename_cloned_paths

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

# the scenes take the wire RC, then the placement estimate, which the
# resizer keeps for the nets that it makes, then the extracted parasitics
# over it; in any other order the resizer stops or the estimate wins
clear_rows

source [expr {[info exists ::env(LAYER_PARASITICS_FILE)] ? $::env(LAYER_PARASITICS_FILE) : "$::env(PLATFORM_DIR)/setRC.tcl"}]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
read_spef $::env(RESULTS_DIR)/post_route_$corner.spef

proc report_scenes {stage} {
  foreach scene [get_scenes] {
    puts [format "post-route setup %s, %s: setup %.3f ns, hold %.3f ns" $stage $scene \
      [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
  }
}
report_scenes before

# the global router's database callback is live on a routed database, and
# without the router's incremental state its first resize stops with a
# segmentation fault (grt::GlobalRouter::addDirtyNet under
# odb::dbInst::swapMaster, third pass)
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# slew and capacitance first: a net that the router laid far longer than
# its global route can have a driver that no larger cell replaces (the
# fourth round's worst, an xnor2_1 on 0.43 pF), and only a buffer mends it;
# sizing alone stopped at -2.818 ns there
repair_design -slew_margin $::env(POST_ROUTE_SLEW_MARGIN) -cap_margin $::env(POST_ROUTE_CAP_MARGIN) -verbose
report_scenes "after the design repair"

# sizing only. A pin swap, a removed buffer or a cloned gate would leave a
# routed net on pins that it no longer connects, and buffering builds its
# trees from global routes, which a routed database no longer has (RSZ-0074
# on the third pass)
# the margin covers the difference between the project's extraction and
# sign-off's: the fifth pass's session ended at -0.132 ns (and -0.160 ns
# after the hold sessions) where sign-off read -0.255 ns
repair_timing -setup -setup_margin $::env(POST_ROUTE_SETUP_MARGIN) -repair_tns $::env(POST_ROUTE_TNS_END_PERCENT) \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_buffering -verbose
report_scenes after

place_changed_cells
global_route -end_incremental -verbose
report_unguided_nets
filler_placement $::env(FILL_CELLS)
source $::env(FLOW_HOOKS)/connect_supplies.tcl
orfs_write_db $::env(RESULTS_DIR)/$::env(POST_ROUTE_OUT)
