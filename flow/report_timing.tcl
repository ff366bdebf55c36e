source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TIMING_ODB)
source $::env(CONSTRAINTS_DIR)/dsc_chip.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# worst and total negative setup slack by path group, slow corner
set mode $::env(CONSTRAINTS_MODE)
puts [format "%-6s %-14s %9s %10s %9s" mode group wns_ns tns_ns failing]
foreach group [sta::path_group_names] {
  set paths [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 1.0e30 -scenes slow]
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
  puts [format "%-6s %-14s %9.3f %10.3f %9d" $mode $group $worst $total $failing]
}

# the worst paths
report_checks -path_delay max -group_path_count 3 -scenes slow -fields {fanout capacitance slew} \
  -format full_clock_expanded
report_checks -path_delay min -group_path_count 1 -format end
