# hold repair on the routed design at the extracted parasitics of one
# corner, with every mode as a scene of its own. The placement estimate of
# the repair after the tree reads hold at the SRAM inputs up to 0.29 ns,
# elsewhere up to 0.16 ns, better than the routed design at the fast
# corner. Both corners in one session would give a divided clock the slow
# corner's latency at the fast one (flow/repair_mode.tcl).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_HOOKS)/post_route_nets.tcl

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "post-route hold repair takes one corner a session, not $corner"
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
    puts [format "post-route hold %s, %s: setup %.3f ns, hold %.3f ns" $stage $scene \
      [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
  }
}
report_scenes before

# the incremental global route gives the nets that this session makes
# their guides, which the change routing of flow/post_route.tcl needs: a
# later session's incremental route does not take nets that it did not see
# change, and on the third pass 5 of the hold sessions' new nets were left
# without guides or wire
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# the margin is the session's own (POST_ROUTE_HOLD_MARGIN, scripts/post_route.mk):
# the fourth round's fast session left +0.031 ns on the project's extraction
# where sign-off's read -0.081 ns on the same pixel input in shift
repair_timing -hold -hold_margin $::env(POST_ROUTE_HOLD_MARGIN) -allow_setup_violations -verbose
report_scenes after

# the changed nets lose their wires here and are routed with the
# electrical repair's changes in one detailed route (flow/post_route.tcl)
place_changed_cells
global_route -end_incremental -verbose
report_unguided_nets
filler_placement $::env(FILL_CELLS)
source $::env(FLOW_HOOKS)/connect_supplies.tcl
orfs_write_db $::env(RESULTS_DIR)/$::env(POST_ROUTE_OUT)
