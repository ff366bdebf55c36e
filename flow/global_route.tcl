# room per layer on the signal layers (flow/grt_layer_room.tcl), over the
# flat room that flow/routing_layers.tcl gives
source $::env(FASTROUTE_TCL)
source $::env(FLOW_HOOKS)/grt_layer_room.tcl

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
