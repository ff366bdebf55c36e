# Engineering change on the routed database, in one session: electrical
# and hold repair with the routed parasitics, the split of an overloaded
# clock buffer, the signal ports moved onto the bond pads' Metal5, then
# incremental global routing, detailed routing of the changed nets, an
# antenna round and filler cells. Reads ECO_IN (the routed database) and
# ECO_SPEF (its extracted parasitics); writes 6_1_fill.odb of this
# variant. With ECO_ROUTE = 0 it stops after the edits and the global
# route, for judgement, and writes 5_eco_edit.odb.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN)

set ::clock_tree_built 1
source $::env(CONSTRAINTS_DIR)/dsc_chip.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
# the flow's one extraction serves both corners; the nets that the edits
# make carry no parasitics until they are routed
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}

set block [ord::get_db_block]
set db [ord::get_db]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# the resizer named the clock mux that it cloned in placement repair with
# an escaped divider (clone_1_u_core\/u_ring_clk_mux\/u_mux), which an
# extracted SPEF writes plain, so that no timer finds them in it (the
# reader's warnings on that SPEF above): such names lose the divider
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if {[string first "\\/" $name] >= 0} {
    $object rename [string map {"\\/" "_"} $name]
    incr renamed
  }
}
puts "eco names with an escaped divider renamed: $renamed"

proc eco_report {stage} {
  puts "eco $stage:"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout
}
eco_report before

# --- where every cell stood, to find the cells that the edits touch
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}
set extra_nets {}

# plain filler cells give the new cells and diodes their room; decap
# cells stay where they are
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "eco filler cells removed: $removed"

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# --- the signal ports on the bond pads' Metal5, the top routing layer;
# place_bondpad puts them on TopMetal2, and the pad carries every metal
set metal5 [[ord::get_db_tech] findLayer Metal5]
set moved_ports 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set boxes {}
    set on_top 0
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        set on_top 1
      }
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {!$on_top} {
      continue
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set new_pin [odb::dbBPin_create $bterm]
    foreach b $boxes {
      odb::dbBox_create $new_pin $metal5 {*}$b
    }
    $new_pin setPlacementStatus $status
    incr moved_ports
  }
}
puts "eco signal ports moved to Metal5: $moved_ports"

# --- a clock buffer with more loads than the kit's fanout limit of 8
# (the tree built on a clock mux that placement repair had cloned):
# a twin of the same master takes the half of its loads on one side
set limit 8
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match "sg13g2_buf*" [$master getName]] || ![string match "clkbuf*" [$inst getName]]} {
    continue
  }
  set out [$inst findITerm X]
  set net [$out getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend loads [list [expr {[$box xMin] + [$box yMin]}] $iterm]
    }
  }
  if {[llength $loads] <= $limit} {
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  set half [expr {[llength $loads] / 2}]
  set moved [lrange $loads $half end]
  set name "[$inst getName]_split"
  set twin [odb::dbInst_create $block $master $name]
  set twin_net [odb::dbNet_create $block "[$net getName]_split"]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect [[$inst findITerm A] getNet]
  [$twin findITerm X] connect $twin_net
  set sx 0
  set sy 0
  foreach pair $moved {
    set iterm [lindex $pair 1]
    $iterm disconnect
    $iterm connect $twin_net
    set box [[$iterm getInst] getBBox]
    incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set n [llength $moved]
  $twin setLocation [expr {$sx / $n}] [expr {$sy / $n}]
  $twin setPlacementStatus PLACED
  lappend extra_nets $net $twin_net [[$inst findITerm A] getNet]
  puts "eco clock buffer [$inst getName] ([llength $loads] loads) split: $n to $name"
}

# --- electrical repair; scan_en and test_mode are free here, so that
# their nets are buffered, and held again for the timing repair
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -verbose
set_case_analysis 0 [get_ports {scan_en test_mode}]
eco_report "after repair_design"

# --- the stream bus against its forwarded clock: sign-off, one corner at
# a time, read its output hold from -0.26 to +0.21 ns at the fast corner
# (second pass), and its output setup at 6.96 ns or more at the slow one.
# Two delay cells ahead of every stream output pad add about 0.6 ns at the
# fast corner and 1.5 ns at the slow one, alike on all bits so that the
# bus keeps its alignment.
#
# The resizer cannot judge the divided clock's paths here: with both
# corners in one session, div_clk and the forwarded stream_clk get the
# slow corner's latency at the fast corner too, and this session reads
# false hold misses there (-0.59 ns into div_clk registers, -0.89 ns at
# the stream outputs, where sign-off read none and -0.26 ns). Its hold
# repair leaves those clocks out, in this session only; sign-off times
# them one corner at a time.
set stream_ports [get_ports {stream_data[*] stream_valid}]
set delay_cells 0
foreach port $stream_ports {
  set name [get_full_name $port]
  set pad_name "u_pad_[string map {[ _ ] {}} $name]"
  set pad_pin [get_pins $pad_name/c2p]
  set pad_net [get_nets -of_objects $pad_pin]
  set driver [lindex [get_pins -of_objects $pad_net -filter "direction == output"] 0]
  set dinst [[sta::sta_to_db_pin $driver] getInst]
  lassign [$dinst getLocation] dx dy
  foreach stage {a b} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pad_pin -buffer_name "eco_stream_hold_[string map {[ _ ] {}} $name]_$stage" \
      -location [list [expr {double($dx) / $units}] [expr {double($dy) / $units}]]
    incr delay_cells
  }
}
puts "eco stream output delay cells: $delay_cells"
set_false_path -hold -to $stream_ports
set_false_path -hold -to [get_clocks {div_clk stream_clk}]
set_false_path -hold -from [get_clocks div_clk]

# --- hold at both corners, with the margin of the flow; setup is kept
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
eco_report "after hold repair"

# --- legal placement: only the new and the resized cells move
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)] || [lindex $before($name) 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "eco new or resized cells: [llength $changed]"

# the gaps that the plain filler cells leave are one or two sites wide, so
# decap cells make the room for each new or resized cell: the nearest
# ones, in rings of 20 um buckets round it, until their width is three
# times the cell's. Some new buffers stand over a macro or its halo, where no decap
# is near. The decaps' share of the kit's GatPoly density is small
# (flow/decaps.tcl).
set bucket [expr {int(20.0 * $units)}]
set decaps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {sg13g2_decap_4 sg13g2_decap_8}} {
    lassign [$inst getLocation] x y
    dict lappend decaps "[expr {$x / $bucket}],[expr {$y / $bucket}]" $inst
  }
}
set cleared 0
foreach inst $changed {
  lassign [$inst getLocation] x y
  set need [expr {3 * [[$inst getMaster] getWidth]}]
  set bx [expr {$x / $bucket}]
  set by [expr {$y / $bucket}]
  set found {}
  set width 0
  for {set ring 0} {$ring <= 12 && $width < $need} {incr ring} {
    set candidates {}
    for {set i [expr {$bx - $ring}]} {$i <= $bx + $ring} {incr i} {
      for {set j [expr {$by - $ring}]} {$j <= $by + $ring} {incr j} {
        if {max(abs($i - $bx), abs($j - $by)) != $ring || ![dict exists $decaps "$i,$j"]} {
          continue
        }
        foreach decap [dict get $decaps "$i,$j"] {
          lassign [$decap getLocation] dx dy
          lappend candidates [list [expr {abs($dx - $x) + abs($dy - $y)}] $decap "$i,$j"]
        }
      }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
      if {$width >= $need} {
        break
      }
      lassign $candidate distance decap key
      incr width [[$decap getMaster] getWidth]
      dict set decaps $key [lsearch -all -inline -not -exact [dict get $decaps $key] $decap]
      odb::dbInst_destroy $decap
      incr cleared
    }
  }
}
puts "eco decap cells cleared for the changed cells: $cleared"
# should a new cell find no room, the placed cells round it may move too,
# and their nets are routed again as well
if {[catch {detailed_placement} message]} {
  puts "eco detailed placement with the old cells held failed ($message); again with them free"
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
source $::env(FLOW_HOOKS)/connect_supplies.tcl

# --- the wires of every net on a changed cell go, and are routed again
set dirty {}
set moved_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]
      && [lindex $before($name) 1] ne [$inst getLocation]} {
    lappend changed $inst
    incr moved_cells
  }
}
puts "eco old cells moved by the placer: $moved_cells"
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set dirty [$net getName] $net
    }
  }
}
foreach net $extra_nets {
  dict set dirty [$net getName] $net
}
set destroyed 0
dict for {name net} $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco nets to route again: [dict size $dirty] ($destroyed with wires)"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
eco_report "after global route"

if {!$::env(ECO_ROUTE)} {
  write_db $::env(RESULTS_DIR)/5_eco_edit.odb
  exit 0
}

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args

set violations [check_antennas]
puts "eco antenna nets after routing: $violations"
set rounds 0
while {$violations > 0 && $rounds < $::env(ANTENNA_ROUNDS)} {
  incr rounds
  repair_antennas
  detailed_route {*}$route_args
  set violations [check_antennas]
  puts "eco antenna nets after round $rounds: $violations"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
source $::env(FLOW_HOOKS)/connect_supplies.tcl
check_placement -verbose
report_design_area
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
