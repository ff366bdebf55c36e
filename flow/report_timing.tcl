source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TIMING_ODB)

# after the tree the clocks are propagated and the port budgets follow it
if {[info exists ::env(TIMING_PROPAGATED)]} {
  set ::clock_tree_built 1
}
source $::env(CONSTRAINTS_DIR)/dsc_chip.sdc
source [expr {[info exists ::env(LAYER_PARASITICS_FILE)] ? $::env(LAYER_PARASITICS_FILE) : "$::env(PLATFORM_DIR)/setRC.tcl"}]
if {[info exists ::env(TIMING_PROPAGATED)]} {
  set_propagated_clock [all_clocks]
}
# on a routed database, the extracted parasitics of the session's corner
# (flow/extract.tcl); otherwise the placement estimate
if {[info exists ::env(TIMING_SPEF)]} {
  source $::env(FLOW_HOOKS)/post_route_nets.tcl
  rename_cloned_paths
  read_spef $::env(RESULTS_DIR)/$::env(TIMING_SPEF)
} else {
  estimate_parasitics -placement
}

# one corner a session, since a divided clock's latency mixes corners
set corner [lindex $::env(CORNERS) 0]

# worst and total negative setup and hold slack by path group
set mode $::env(CONSTRAINTS_MODE)
puts [format "%-6s %-6s %-5s %-14s %9s %10s %9s" mode corner check group worst_ns total_ns failing]
foreach {check delay} {setup max hold min} {
  foreach group [sta::path_group_names] {
    set paths [find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 1.0e30 -scenes $corner]
    if {![llength $paths]} continue
    set worst 1.0e30
    set total 0.0
    set failing 0
    foreach path $paths {
      set slack [get_property $path slack]
      set worst [expr {min($worst, $slack)}]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    puts [format "%-6s %-6s %-5s %-14s %9.3f %10.3f %9d" $mode $corner $check $group $worst $total $failing]
  }
}

# the worst paths
report_checks -path_delay max -group_path_count 3 -scenes $corner -fields {fanout capacitance slew} \
  -format full_clock_expanded
report_checks -path_delay min -group_path_count 1 -scenes $corner -format end
