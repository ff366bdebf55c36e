source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_HOOKS)/post_route_nets.tcl
read_db $::env(ECO_IN)

set ::clock_tree_built 1
source $::env(CONSTRAINTS_DIR)/dsc_chip.sdc
source [expr {[info exists ::env(LAYER_PARASITICS_FILE)] ? $::env(LAYER_PARASITICS_FILE) : "$::env(PLATFORM_DIR)/setRC.tcl"}]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt

# a gate cloned in placement repair keeps its original's path in its name,
# which no timer finds in a SPEF; a database of the current flow has lost
# these dividers already
set modules {}
foreach child [[$block getTopModule] getChildren] {
  dict set modules [$child getName] 1
}
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if {[regexp {^((?:[^/\\]|\\.)*)/} $name -> head] && ![dict exists $modules $head]} {
    $object rename [string map {/ _} $name]
    puts "eco: $name renamed"
  }
}

clear_rows
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  set spef [glob -nocomplain $::env(ECO_SPEF_DIR)/$corner*.spef]
  if {[llength $spef] != 1} {
    error "expected one $corner*.spef in $::env(ECO_SPEF_DIR)"
  }
  read_spef -corner $corner [lindex $spef 0]
}

proc eco_report {stage} {
  puts "eco $stage:"
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -max_fanout
}
eco_report before

# signal ports on the bond pads' Metal5, the top routing layer;
# place_bondpad puts them on TopMetal2, and the pad carries every metal
set metal5 [[ord::get_db_tech] findLayer Metal5]
set moved_ports 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set boxes [lmap box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    if {![llength $boxes]} {
      continue
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set new_pin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $new_pin $metal5 {*}$box
    }
    $new_pin setPlacementStatus $status
    incr moved_ports
  }
}
puts "eco signal ports moved to Metal5: $moved_ports"

# a clock buffer over the kit's fanout limit of 8 (the tree built on the
# clone of a clock mux): a twin of the same master takes the loads on one
# side; the buffer's own nets go, so that they are routed again
set split_nets {}
foreach inst [$block getInsts] {
  if {![string match "sg13g2_buf*" [[$inst getMaster] getName]] || ![string match "clkbuf*" [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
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
  if {[llength $loads] <= 8} {
    continue
  }
  set moved [lrange [lsort -integer -index 0 $loads] [expr {[llength $loads] / 2}] end]
  set twin [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split"]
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
  $twin setLocation [expr {$sx / [llength $moved]}] [expr {$sy / [llength $moved]}]
  $twin setPlacementStatus PLACED
  lappend split_nets $net
  puts "eco clock buffer [$inst getName] ([llength $loads] loads) split: [llength $moved] to [$twin getName]"
}

# single hold endpoints that the flow's repair leaves: one delay cell
# ahead of each pin
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set hold_pins {}
if {[info exists ::env(ECO_HOLD_PINS)]} {
  set hold_pins $::env(ECO_HOLD_PINS)
}
foreach name $hold_pins {
  set pin [get_pins $name]
  lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin \
    -buffer_name "eco_hold_[string map {/ _ [ _ ] {}} $name]" \
    -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
}
puts "eco hold delay cells: [llength $hold_pins]"

place_changed_cells
foreach net $split_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
eco_report "after the edits"

if {!$::env(ECO_ROUTE)} {
  write_db $::env(RESULTS_DIR)/5_eco_edit.odb
  exit 0
}

route_open_nets $drc_report
source $::env(FLOW_HOOKS)/antennas.tcl
if {![design_is_routed]} {
  error "design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
source $::env(FLOW_HOOKS)/connect_supplies.tcl
check_placement -verbose
report_design_area
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
