# antenna rounds on the routed design, sourced by the stages after
# detailed routing: diodes, then the nets that got them routed again from
# the existing wires (post_route_nets.tcl). The repair aims 10% under the
# ratio, so that the rerouted nets rarely need a second round.
set violations [check_antennas]
puts "antenna nets after routing: $violations"
set round 0
while {$violations > 0 && $round < $::env(ANTENNA_ROUNDS)} {
  incr round
  clear_rows
  global_route -start_incremental
  repair_antennas -ratio_margin 10
  place_changed_cells
  route_changed_nets $drc_report
  set violations [check_antennas]
  puts "antenna nets after round $round: $violations"
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
