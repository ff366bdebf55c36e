# room per layer: Metal2 carries most pin access, so it keeps the most;
# the horizontal layers keep less, because the channels between the
# stacked balance FIFOs leave their buses only horizontal tracks (the
# first global route overflowed there with Metal3 at 0.5); set here rather
# than for placement, which would read it as congestion
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.1

# channels between SRAMs stacked one above the other carry their buses on
# the horizontal layers alone, and their mouths overflowed by one track
# (the input FIFO pair, fourth round): there, and 60 um beyond each end,
# the horizontal layers keep no room
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(60 * $dbu)}]
set channel_limit [expr {round(250 * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set core [$block getCoreArea]
set channels 0
foreach lower $macro_boxes {
  foreach upper $macro_boxes {
    set gap [expr {[$upper yMin] - [$lower yMax]}]
    set left [expr {max([$lower xMin], [$upper xMin]) - $reach}]
    set right [expr {min([$lower xMax], [$upper xMax]) + $reach}]
    if {$gap <= 0 || $gap > $channel_limit || $right <= $left + 2 * $reach} {
      continue
    }
    set region [list [expr {max($left, [$core xMin]) / double($dbu)}] [expr {[$lower yMax] / double($dbu)}] \
      [expr {min($right, [$core xMax]) / double($dbu)}] [expr {[$upper yMin] / double($dbu)}]]
    foreach layer {Metal3 Metal5} {
      set_global_routing_region_adjustment $region -layer $layer -adjustment 0.0
    }
    incr channels
  }
}
puts "channels with full horizontal room: $channels"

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
