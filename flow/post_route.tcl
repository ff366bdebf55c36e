source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_HOOKS)/post_route_nets.tcl
read_db $::env(RESULTS_DIR)/$::env(POST_ROUTE_IN)

set ::clock_tree_built 1
source $::env(CONSTRAINTS_DIR)/dsc_chip.sdc
source [expr {[info exists ::env(LAYER_PARASITICS_FILE)] ? $::env(LAYER_PARASITICS_FILE) : "$::env(PLATFORM_DIR)/setRC.tcl"}]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set drc_report $::env(REPORTS_DIR)/5_2_route_drc.rpt

rename_cloned_paths

# the parasitics that flow/extract.tcl wrote from the detailed route, over
# the placement estimate, which the nets made since then keep
proc read_corner_parasitics {} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/post_route_$corner.spef
  }
}

proc report_electrical {stage} {
  set counts {}
  foreach check {max_slew max_capacitance max_fanout} {
    sta::redirect_string_begin
    report_check_types -$check -violators
    set report [sta::redirect_string_end]
    lappend counts [regexp -all -line {\(VIOLATED\)$} $report]
  }
  puts [format "post-route %s: slew %d, capacitance %d, fanout %d; setup %.3f ns, hold %.3f ns" $stage \
    {*}$counts [sta::worst_slack -max] [sta::worst_slack -min]]
}

# electrical repair at the corners' parasitics, with scan_en and
# test_mode free so that their nets are buffered too
clear_rows
source $::env(FASTROUTE_TCL)
global_route -start_incremental
read_corner_parasitics
report_electrical "before repair"
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $::env(POST_ROUTE_SLEW_MARGIN) -cap_margin $::env(POST_ROUTE_CAP_MARGIN) -verbose
set_case_analysis 0 [get_ports {scan_en test_mode}]
place_changed_cells
route_changed_nets $drc_report

source $::env(FLOW_HOOKS)/antennas.tcl

# the routed result's timing and electrical checks come from make
# route-timing, whose extraction runs in a session of its own
if {![design_is_routed]} {
  error "design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
source $::env(FLOW_HOOKS)/connect_supplies.tcl
check_placement -verbose
report_design_area
orfs_write_db $::env(RESULTS_DIR)/$::env(POST_ROUTE_OUT)
