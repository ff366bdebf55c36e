# routing of changes on a routed database. The post-route stages route
# their changes from the existing wires (route_changed_nets): the changed
# nets lose their wires (place_changed_cells), the global route follows the
# changes incrementally (global_route -start_incremental before the first
# change), and the detailed route starts from every wire left. No
# extraction may run in such a session before the router: a trial with the
# extraction in it ended its first iteration with 1.37 million violations,
# one without it with 8,953, down to 839 after three (runs/fourth_pass.rst);
# the stages read the parasitics that flow/extract.tcl wrote.
#
# The change stage (flow/eco.tcl) still holds every other net as special
# wiring and routes only the nets without one (hold_routed_nets,
# route_open_nets): a plain detailed_route there had rerouted nets whose
# pins did not change, the clock trunks among them (64 trunk nets left
# open on the second pass).

proc hold_routed_nets {{only_clocks 0}} {
  set block [ord::get_db_block]
  set ::held_nets {}
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set decoder [odb::dbWireDecoder]
  set boxes 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    if {$only_clocks && [$net getSigType] ne "CLOCK" && [$net getNonDefaultRule] eq "NULL"} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set point [$path_shape cget -point]
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr boxes
      }
    }

    # the path iterator leaves out the router's patches (RECT), which are
    # offsets from the last point on the current layer
    set patches {}
    set length [$wire length]
    for {set i 0} {$i < $length} {incr i} {
      if {([$wire getOpcode $i] & 31) == 14} {
        lappend patches [lmap k {0 1 2 3} { $wire getData [expr {$i + $k}] }]
        incr i 3
      }
    }
    if {[llength $patches]} {
      $decoder begin $wire
      set patch 0
      while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_POINT} {
          lassign [$decoder getPoint] x y
        } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
          lassign [$decoder getPoint_ext] x y
        } elseif {$op == $odb::dbWireDecoder_RECT} {
          lassign [lindex $patches $patch] dx1 dy1 dx2 dy2
          odb::dbSBox_create $swire [$decoder getLayer] [expr {$x + $dx1}] [expr {$y + $dy1}] \
            [expr {$x + $dx2}] [expr {$y + $dy2}] NONE
          incr patch
          incr boxes
        }
      }
    }

    # as a supply net, its shapes count as blockages in global routing too;
    # the timer then loses the clock network, so global routing must not
    # ask it for critical nets
    lappend ::held_nets $net $wire [$net getSigType]
    $wire detach
    $net clearGuides
    $net setSpecial
    $net setSigType POWER
  }

  # the router crashes on writing its pin access over access points that
  # a read database keeps from the first routing
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
  puts "held nets: [expr {[llength $::held_nets] / 3}], $boxes shapes"
}

proc release_held_nets {} {
  foreach {net wire type} $::held_nets {
    $net destroySWires
    $net clearSpecial
    $net setSigType $type
    $wire attach $net
  }
  set ::held_nets {}
}

# nets without a wire, each with at least two pins
proc open_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"
        && [$net getITermCount] + [$net getBTermCount] > 1} {
      lappend nets $net
    }
  }
  return $nets
}

# nets without a wire must have guides for the change routing
proc report_unguided_nets {} {
  set unguided {}
  foreach net [open_nets] {
    if {![llength [$net getGuides]]} {
      lappend unguided [$net getName]
    }
  }
  puts "nets without a wire: [llength [open_nets]], without guides: [llength $unguided]"
  if {[llength $unguided]} {
    error "nets without a wire or guides: [join [lrange $unguided 0 9] {, }]"
  }
}

proc drc_count {report} {
  if {![file exists $report]} {
    error "no detailed routing report $report"
  }
  set stream [open $report r]
  set count [regexp -all -line {^ *violation type:} [read $stream]]
  close $stream
  return $count
}

# the router's reader of an existing wire pairs a point that carries a
# wire extension with the next path's point and stops on the result
# (DRT-1010, "Unsupported non-orthogonal wire", on nets whose every segment
# is orthogonal in the database: all 58 such nets of a trial had such a
# point). The router writes these points where it reaches the SRAM pins,
# so every net with one loses its wire and is routed again (3,037 nets on
# the third pass)
proc drop_extended_wires {} {
  set decoder [odb::dbWireDecoder]
  set dropped 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_POINT_EXT} {
        odb::dbWire_destroy $wire
        incr dropped
        break
      }
    }
  }
  return $dropped
}

# ends the incremental global route that global_route -start_incremental
# opened before the first change, then the detailed route from the existing
# wires; a violation or an open net left stops the stage. With congestion
# set, the global route ends with whatever overflow it leaves, for the
# detailed route to clear; a script given as after_global runs between the
# global and the detailed route
proc route_changed_nets {drc_report {congestion 0} {after_global ""}} {
  puts "nets routed again for their extended points: [drop_extended_wires]"
  if {$congestion} {
    global_route -end_incremental -allow_congestion -verbose
  } else {
    global_route -end_incremental -verbose
  }
  if {$after_global ne ""} {
    uplevel #0 $after_global
  }
  report_unguided_nets
  detailed_route -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  set violations [drc_count $drc_report]
  set unrouted [llength [open_nets]]
  puts "after the change routing: $violations violations, $unrouted nets without a wire"
  if {$violations || $unrouted} {
    foreach net [lrange [open_nets] 0 19] {
      puts "without a wire: [$net getName] ([$net getITermCount] pins, [$net getBTermCount] ports)"
    }
    orfs_write_db $::env(RESULTS_DIR)/5_2_route_failed.odb
    error "change routing left $violations violations and $unrouted open nets (see $drc_report)"
  }
}

# nets named in the router's violations, clock nets aside
proc violation_nets {report} {
  set block [ord::get_db_block]
  set stream [open $report r]
  set nets {}
  foreach line [split [read $stream] "\n"] {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      continue
    }
    foreach source [regexp -all -inline {\S+} $sources] {
      if {![string match net:* $source]} {
        continue
      }
      set name [string range $source 4 end]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        error "net $name of a routing violation not found"
      }
      if {![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
        dict set nets [$net getName] $net
      }
    }
  }
  close $stream
  return [dict values $nets]
}

# with every routed net held, the new cells' pins can lie under held wires
# of other nets, and the router then keeps a few shorts that it cannot
# clear (108 after 13 iterations in one trial, 12 from the fifth in
# another). Those other nets lose their wires and are routed again with
# the rest held, a few rounds at most, since the router cannot reroute a
# released net once its guides are gone
set ::held_route_iterations 6
set ::held_route_rounds 4

proc route_open_nets {drc_report} {
  for {set round 1} {$round <= $::held_route_rounds} {incr round} {
    set nets [open_nets]
    puts "round $round, nets to route: [llength $nets]"
    if {![llength $nets]} {
      return
    }
    hold_routed_nets
    source $::env(FASTROUTE_TCL)
    global_route -allow_congestion -critical_nets_percentage 0 -verbose
    detailed_route -output_drc $drc_report -droute_end_iter $::held_route_iterations -verbose 1
    release_held_nets
    set unrouted [lmap net $nets { expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]} }]
    if {[llength $unrouted]} {
      error "nets left without a wire: [join [lrange $unrouted 0 9] {, }]"
    }
    set violations [drc_count $drc_report]
    puts "round $round, violations with every other net held: $violations"
    if {!$violations} {
      return
    }
    set ripped 0
    foreach net [violation_nets $drc_report] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr ripped
      }
    }
    puts "round $round, nets of the violations routed again: $ripped"
    if {!$ripped} {
      break
    }
  }
  puts "routing violations left after the held rounds: [drc_count $drc_report] (see $drc_report)"
}

# the wires of every net on the given cells go, so that they are routed
# again; supplies stay
proc destroy_wires_of {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [dict size $nets]
}

# decap and filler cells leave the rows while cells are added, so that a
# new cell stands where the repair put it; they then go back wherever no
# new or moved cell stands, since the router takes far longer over rows
# whose fillers changed
proc clear_rows {} {
  set ::fillers {}
  set ::placed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in {sg13g2_decap_4 sg13g2_decap_8} || $master in $::env(FILL_CELLS)} {
      lappend ::fillers [list [$inst getName] [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
      odb::dbInst_destroy $inst
    } else {
      dict set ::placed [$inst getName] [list $master [$inst getLocation]]
    }
  }
}

proc place_changed_cells {} {
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::placed $name] || [lindex [dict get $::placed $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::placed $name] && [lindex [dict get $::placed $name] 1] ne [$inst getLocation]
        && $inst ni $changed} {
      lappend changed $inst
    }
  }

  set spans {}
  foreach inst $changed {
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set restored 0
  foreach filler $::fillers {
    lassign $filler name master x y orient
    set x_end [expr {$x + [$master getWidth]}]
    set free 1
    if {[dict exists $spans $y]} {
      foreach span [dict get $spans $y] {
        if {[lindex $span 0] < $x_end && [lindex $span 1] > $x} {
          set free 0
          break
        }
      }
    }
    if {$free} {
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr restored
    }
  }
  puts "changed cells: [llength $changed]; decap and filler cells back: $restored of [llength $::fillers]"
  check_placement -verbose
  source $::env(FLOW_HOOKS)/connect_supplies.tcl
  puts "nets to route again: [destroy_wires_of $changed]"
}

# a gate that placement repair cloned keeps its original's path in its
# name (clone_1_u_core/u_ring_clk_mux/u_mux), though no module instance
# holds it, and no timer then finds it or its net in an extracted SPEF:
# such names lose their dividers, in the extraction's session and in every
# session that reads its SPEF
proc rename_cloned_paths {} {
  set block [ord::get_db_block]
  set modules {}
  foreach child [[$block getTopModule] getChildren] {
    dict set modules [$child getName] 1
  }
  foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {[regexp {^((?:[^/\\]|\\.)*)/} $name -> head] && ![dict exists $modules $head]} {
      $object rename [string map {/ _} $name]
      puts "renamed: $name"
    }
  }
}

# parasitics as sign-off extracts them: the kit's rules at nominal, with
# capacitance scaled by 1.12 at the slow corner and by 0.88 at the fast one
proc extract_nominal_parasitics {} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(RESULTS_DIR)/post_route_nominal.spef
}

proc corner_spef {corner} {
  set scale [dict get {slow 1.12 fast 0.88} $corner]
  set in [open $::env(RESULTS_DIR)/post_route_nominal.spef r]
  set spef $::env(RESULTS_DIR)/post_route_$corner.spef
  set out [open $spef w]
  while {[gets $in line] >= 0} {
    if {[string match {\*C_UNIT *} $line]} {
      puts $out "*C_UNIT $scale PF"
      break
    }
    puts $out $line
  }
  fcopy $in $out
  close $in
  close $out
  return $spef
}
