# room per layer: Metal2 carries most pin access, so it keeps the most;
# the horizontal layers keep less, because the channels between the
# stacked balance FIFOs leave their buses only horizontal tracks (the
# first global route overflowed there with Metal3 at 0.5); set here rather
# than for placement, which would read it as congestion. A region
# adjustment of 0.0 over those channels was tried and dropped: on edges
# that the macros leave without capacity it wraps round (GRT-0113,
# "Underflow in reduce"), and Metal3 and Metal5 then read 4 and 8 times
# their real resources. The fourth round's first global route overflowed
# by one track on Metal3 and Metal5 at the input FIFO pair's east mouth
# with 0.3 and 0.1 there; with 0.25 and 0.05 it ends without overflow
# after 28 extra iterations (GRT_METAL3_ADJUST and GRT_METAL5_ADJUST set
# them for a trial)
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 [expr {[info exists ::env(GRT_METAL3_ADJUST)] ? $::env(GRT_METAL3_ADJUST) : 0.25}]
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 [expr {[info exists ::env(GRT_METAL5_ADJUST)] ? $::env(GRT_METAL5_ADJUST) : 0.05}]

# clock trunks: the long, lightly loaded clock nets from the pads to the
# roots and between the upper tree levels get double width and spacing
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]
set widths {}
set spacings {}
foreach layer_name {Metal2 Metal3 Metal4 Metal5} {
  set layer [$tech findLayer $layer_name]
  lappend widths $layer_name [expr {2.0 * [$layer getWidth] / $units}]
  lappend spacings $layer_name [expr {2.0 * [$layer getSpacing] / $units}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
set trunk_rule [[ord::get_db_block] findNonDefaultRule clock_trunk]

set trunk_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set box [$net getTermBBox]
  set length [expr {([$box dx] + [$box dy]) / double($units)}]
  if {$length > 300.0 && [llength [$net getITerms]] <= 5} {
    $net setNonDefaultRule $trunk_rule
    incr trunk_nets
  }
}
puts "clock trunk rule on $trunk_nets nets"
