# repair on the global route's parasitics, after the stock global route
# stage (POST_GLOBAL_ROUTE_TCL). The routed third pass lost 3.1 ns against
# the placement estimate on nets that the router laid two to four times
# their pin box, each still driven by the smallest cell (runs/fourth_pass.rst);
# the global route's parasitics see those wires. The stock repair at this
# stage (SKIP_INCREMENTAL_REPAIR = 0) routes the repair's nets again
# incrementally, without congestion iterations, and stopped there with
# GRT-0116 on the fourth round, whose first route had needed 28 of them.
# So the repair runs here, and the whole global route then runs again with
# its iterations; an overflow that they leave stops the stage.
#
# The stage runs with the slow corner alone (CORNERS = slow on its command
# line, Makefile): with both corners in one session the divided clock takes
# the slow corner's latency at the fast one too, and the fourth round read
# hold -4.953 ns at the fast corner on this stage's parasitics against
# +0.085 ns in the tree stage's session of that corner alone. Hold at the
# slow corner is repaired here, since the routed third pass missed it by
# 0.548 ns at the pixel inputs, where the routed pix_clk tree arrives later
# than the placement estimate had it; the fast corner keeps the tree
# stage's margin of 0.1 ns.
#
# Hold repair here is off by default (GRT_HOLD_REPAIR = 0). On the fourth
# round it inserted 10 buffers in its first 10 minutes (pixel inputs
# -1.506 -> -0.967 ns) and then none in the next 25, re-legalizing all
# 149,000 cells after each move; the stage was stopped unfinished. Hold at
# every corner is repaired after detailed routing instead, on the kit's
# extraction, where the changed nets are routed (flow/post_route_hold.tcl,
# flow/post_route.tcl). The worst hold path is reported here with its
# clock path, so that the record shows where the pix_clk latency comes from.
if {[llength [get_scenes]] != 1} {
  error "the global route's repair takes one corner, not [get_scenes]"
}
#
# The stock antenna repair of this stage is off (SKIP_ANTENNA_REPAIR). With
# it ahead of this hook, repair_design stopped at once with EST-0104
# ("inconsistent parasitics state") on the fourth round and on a floorplan
# trial; the diodes' changes to the database are the likely cause, not a
# proven one. The antennas are repaired here after the second route, and
# the parasitics are estimated afresh (placement, then global route) first.
source $::env(FLOW_HOOKS)/report_scenes.tcl

# the divider register's output is the divided clock's source: a data net
# to the resizer, which tried to buffer it in a floorplan trial and stopped
# (RSZ-3006, "Failed to insert buffer before loads for net u_core/div_toggle")
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match u_core/div_toggle* [$inst getName]]} {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}

estimate_parasitics -placement
estimate_parasitics -global_routing
report_grt_timing "global route, before repair"
report_checks -path_delay min -format full_clock_expanded -fields {fanout capacitance slew}

repair_design -verbose
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns $::env(GRT_TNS_END_PERCENT) -verbose
if {$::env(GRT_HOLD_REPAIR)} {
  repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -verbose
}
detailed_placement
check_placement -verbose

global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt -verbose

# The second route lays other detours than the first, for whose parasitics
# the repair sized and buffered: on the fitted estimate the fourth round
# went from -2.000 ns after the repair to -2.854 ns after the second route.
# A second, smaller setup repair on the second route's parasitics follows,
# and its changes are routed incrementally, in the stock stage's order
# (the resizer routes its own changes on the global route's parasitics,
# the router's incremental state then takes the legalization's moves). The
# incremental route has no congestion iterations; if it ends with an
# overflow, the whole route is run again with its iterations, and the log
# says so.
if {$::env(GRT_SECOND_REPAIR)} {
  estimate_parasitics -global_routing
  report_grt_timing "global route, before the second repair"
  repair_design -verbose
  repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) \
    -repair_tns $::env(GRT_SECOND_TNS_END_PERCENT) -verbose
  global_route -start_incremental
  detailed_placement
  check_placement -verbose
  if {[catch {global_route -end_incremental \
                -congestion_report_file $::env(REPORTS_DIR)/congestion_second_repair.rpt -verbose} message]} {
    puts "global route: the second repair's incremental route failed ($message); the whole route runs again"
    global_route -congestion_iterations 30 \
      -congestion_report_file $::env(REPORTS_DIR)/congestion_second_repair_full.rpt -verbose
  }
  estimate_parasitics -global_routing
  report_grt_timing "global route, after the second repair"
}
repair_antennas -iterations $::env(GRT_ANTENNA_ITERATIONS)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
report_grt_timing "global route, after repair"
