# diodes at the SRAMs (flow/eco_diodes.tcl). The router's check
# reads an SRAM pin only by its LEF, which leaves out the macro's own wires
# and gates, and an output's driver inside the macro protects a gate only
# from the metal that joins the two. So every SRAM data input gets a diode
# in the nearest rows, a halo from its pin, and every gate on an SRAM
# output gets one beside it; the caller's placement makes them legal
set ::macro_diode_master sg13g2_antennanp
set ::macro_diode_reach_um [dict create sram [expr {$::env(MACRO_HALO) + 30}] gate 20]

proc macro_diode_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc macro_diode_pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc macro_diode_is_macro {inst} {
  return [expr {[[$inst getMaster] getType] eq "BLOCK"}]
}

# SRAM inputs and the gates on SRAM outputs, each as {kind iterm}. The
# SRAM clock pins get none: a diode would route their clock nets again,
# and in a trial the incremental global route took the double-width rule
# off such a net to ease congestion (GRT-0273)
proc macro_diode_targets {} {
  set targets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![macro_diode_is_macro $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$iterm getSigType] ne "SIGNAL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm getIoType] eq "INPUT"} {
        lappend targets [list sram $iterm]
      } elseif {[$iterm getIoType] eq "OUTPUT"} {
        foreach load [$net getITerms] {
          set master [[$load getInst] getMaster]
          if {[$load getIoType] eq "INPUT" && [$master getType] ne "BLOCK" && ![$master isPad]
              && [$master getName] ne $::macro_diode_master} {
            lappend targets [list gate $load]
          }
        }
      }
    }
  }
  return $targets
}

# distance in um from a target to the nearest diode on its net, or -1
proc macro_diode_distance {iterm} {
  lassign [macro_diode_pin_xy $iterm] x y
  set nearest -1
  foreach other [[$iterm getNet] getITerms] {
    set inst [$other getInst]
    if {[[$inst getMaster] getName] ne $::macro_diode_master} {
      continue
    }
    set box [$inst getBBox]
    set dx [expr {max([$box xMin] - $x, $x - [$box xMax], 0)}]
    set dy [expr {max([$box yMin] - $y, $y - [$box yMax], 0)}]
    set distance [macro_diode_um [expr {$dx + $dy}]]
    if {$nearest < 0 || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

# first spot of a new diode: outside the halo across from an SRAM pin, or
# on the gate; detailed placement moves it to the nearest free site
proc macro_diode_spot {kind iterm} {
  lassign [macro_diode_pin_xy $iterm] x y
  if {$kind eq "gate"} {
    return [list $x $y]
  }
  set box [[$iterm getInst] getBBox]
  set gap [expr {round(($::env(MACRO_HALO) + 2) * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set sides [list \
    bottom [expr {$y - [$box yMin]}] top [expr {[$box yMax] - $y}] \
    left [expr {$x - [$box xMin]}] right [expr {[$box xMax] - $x}]]
  set side bottom
  set least [lindex $sides 1]
  foreach {name distance} $sides {
    if {$distance < $least} {
      set side $name
      set least $distance
    }
  }
  switch $side {
    bottom { return [list $x [expr {[$box yMin] - $gap}]] }
    top { return [list $x [expr {[$box yMax] + $gap}]] }
    left { return [list [expr {[$box xMin] - $gap}] $y] }
    right { return [list [expr {[$box xMax] + $gap}] $y] }
  }
}

# a diode for every target without one within reach, at its first spot.
# With connect 0 the diodes stay off their nets, listed for
# connect_macro_diodes to join once the placement has made them legal
proc add_macro_diodes {{connect 1}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::macro_diode_master]
  set added 0
  set targets 0
  set ::macro_diode_pending {}
  set waiting [dict create]
  foreach target [macro_diode_targets] {
    lassign $target kind iterm
    incr targets
    set distance [macro_diode_distance $iterm]
    set net_name [[$iterm getNet] getName]
    if {[dict exists $waiting $net_name]} {
      foreach inst [dict get $waiting $net_name] {
        set gap [macro_diode_gap $inst $iterm]
        if {$distance < 0 || $gap < $distance} {
          set distance $gap
        }
      }
    }
    if {$distance >= 0 && $distance <= [dict get $::macro_diode_reach_um $kind]} {
      continue
    }
    while {[$block findInst macro_diode_$::macro_diode_index] ne "NULL"} {
      incr ::macro_diode_index
    }
    set inst [odb::dbInst_create $block $master macro_diode_$::macro_diode_index]

    # placed before it joins the net: the incremental global route takes a
    # new pin's place when it joins, and crashed (updateDirtyRoutes) in a
    # trial where the diodes joined at the die's origin and moved after
    lassign [macro_diode_spot $kind $iterm] x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    if {$connect} {
      macro_diode_join $inst $iterm
    } else {
      lappend ::macro_diode_pending [list $kind $inst $iterm]
      dict lappend waiting $net_name $inst
    }
    incr added
  }
  puts "macro diodes: $targets targets, $added diodes added"
  return $added
}

# a net kept from the resizer (dont_touch) is lifted for the connection
# only
proc macro_diode_join {inst iterm} {
  set net [$iterm getNet]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch $kept
}

# distance in um from a target's pin to one diode
proc macro_diode_gap {inst iterm} {
  lassign [macro_diode_pin_xy $iterm] x y
  set box [$inst getBBox]
  set dx [expr {max([$box xMin] - $x, $x - [$box xMax], 0)}]
  set dy [expr {max([$box yMin] - $y, $y - [$box yMax], 0)}]
  return [macro_diode_um [expr {$dx + $dy}]]
}

# after the placement of the diodes that add_macro_diodes left off their
# nets: each one that came to rest within reach of its target joins the
# target's net; one that did not is removed again, since its wire would
# run back through the rows that had no room for it (check_macro_diodes
# then lists its target). Returns the joined diodes
proc connect_macro_diodes {} {
  set joined {}
  set removed 0
  foreach pending $::macro_diode_pending {
    lassign $pending kind inst iterm
    if {[macro_diode_gap $inst $iterm] <= [dict get $::macro_diode_reach_um $kind]} {
      macro_diode_join $inst $iterm
      lappend joined $inst
    } else {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "macro diodes: [llength $joined] joined within reach, $removed beyond reach removed"
  set ::macro_diode_pending {}
  return $joined
}
set ::macro_diode_index 0

# after the placement of the diodes that add_macro_diodes left off their
# nets, and before the incremental global route starts: each one that did
# not come to rest within reach of its target is removed (as in
# connect_macro_diodes), and the wires of the nets that the others will
# join go. The incremental global route counts every wire present at its
# start as a blockage, its own net's among them, so that a net whose wire
# goes after the start is routed again round its own old track (on a
# small routed design, Metal2 read 6% more room with 191 of its 420 wires
# gone before the start than after it). Returns the nets
proc free_macro_diode_nets {} {
  set kept {}
  set removed 0
  set nets [dict create]
  foreach pending $::macro_diode_pending {
    lassign $pending kind inst iterm
    if {[macro_diode_gap $inst $iterm] <= [dict get $::macro_diode_reach_um $kind]} {
      lappend kept $pending
      set net [$iterm getNet]
      dict set nets [$net getName] $net
    } else {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  set ::macro_diode_pending $kept
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "macro diodes: [llength $kept] within reach, $removed beyond reach removed; wires of [dict size $nets] nets gone"
  return [dict values $nets]
}

# after legalization every target should have its diode within reach.
# The rows between the two input FIFOs' SRAMs, which face each other across
# a 100 um channel, hold too few free sites for their pins' diodes. With
# list_file set, every target without a diode within reach is written to it
# (kind, pin, distance to the nearest diode on its net in um, -1 for none)
proc check_macro_diodes {{fatal 1} {list_file ""}} {
  set far {}
  set worst [dict create sram 0 gate 0]
  set counts [dict create sram 0 gate 0]
  set lines {}
  foreach target [macro_diode_targets] {
    lassign $target kind iterm
    dict incr counts $kind
    set distance [macro_diode_distance $iterm]
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$distance < 0 || $distance > [dict get $::macro_diode_reach_um $kind]} {
      lappend far "$pin ($distance um)"
      lappend lines [format "%s %s %.1f" $kind $pin $distance]
    }
    if {$distance > [dict get $worst $kind]} {
      dict set worst $kind $distance
    }
  }
  puts [format "macro diodes: %d SRAM inputs, farthest diode %.1f um; %d gates on SRAM outputs, farthest %.1f um" \
    [dict get $counts sram] [dict get $worst sram] [dict get $counts gate] [dict get $worst gate]]
  if {$list_file ne ""} {
    set out [open $list_file w]
    puts $out "# SRAM targets without a diode within reach ([dict get $::macro_diode_reach_um sram] um for an SRAM input, [dict get $::macro_diode_reach_um gate] um for a gate):"
    puts $out "# kind, pin, distance to the nearest diode on its net in um (-1: none)"
    foreach line $lines {
      puts $out $line
    }
    close $out
  }
  if {[llength $far]} {
    set message "targets without a diode within reach: [llength $far], [join [lrange $far 0 9] {, }]"
    if {$fatal} {
      error $message
    }
    puts "warning: $message"
  }
}

# the signal nets at the SRAM pins, inputs and outputs
proc macro_nets {} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![macro_diode_is_macro $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

# length in um of each given net's route, global (the global router's
# routes of this session) or detailed (its wire), as the router reports it
# in a file; a dict by net name, without the nets that have no such route
proc macro_net_lengths {nets kind file} {
  grt::create_wl_report_file $file 0
  foreach id {237 239 240 241} {
    utl::suppress_message GRT $id
  }
  foreach net $nets {
    grt::report_net_wire_length $net [expr {$kind eq "global"}] [expr {$kind eq "detailed"}] 0 $file
  }
  foreach id {237 239 240 241} {
    utl::unsuppress_message GRT $id
  }
  set stream [open $file r]
  set lines [split [string trimright [read $stream] "\n"] "\n"]
  close $stream
  if {![regexp {^tool net total_wl #pins\s*$} [lindex $lines 0]]} {
    error "wire length report $file: unexpected header '[lindex $lines 0]'"
  }
  set lengths [dict create]
  foreach line [lrange $lines 1 end] {
    if {![regexp {^(grt|drt): (\S+) ([0-9.eE+-]+) \d+\s*$} $line -> tool name length]} {
      error "wire length report $file: unparsed line '$line'"
    }
    dict set lengths $name $length
  }
  return $lengths
}

# the given nets, routed again, against their wires before the round
# (::macro_lengths_before, from macro_net_lengths): the count and total,
# the nets grown by half and 100 um or more, the ten that grew most, and
# with a file, every net (name, length before, after, in um). Returns the
# number of nets so grown
proc macro_net_growth {rerouted kind {list_file ""}} {
  set after [macro_net_lengths $rerouted $kind $::env(REPORTS_DIR)/macro_nets_$kind.txt]
  set total_before 0.0
  set total_after 0.0
  set grown {}
  set rows {}
  foreach net $rerouted {
    set name [$net getName]
    if {![dict exists $::macro_lengths_before $name] || ![dict exists $after $name]} {
      error "net $name: no wire before the round or no $kind route after it"
    }
    set before [dict get $::macro_lengths_before $name]
    set now [dict get $after $name]
    set total_before [expr {$total_before + $before}]
    set total_after [expr {$total_after + $now}]
    lappend rows [list $name $before $now]
    if {$now >= 1.5 * $before && $now - $before >= 100} {
      lappend grown [list $name $before $now]
    }
  }
  puts [format "nets routed again (%s route): %d, %.0f um before, %.0f um after; %d grown by half and 100 um or more" \
    $kind [llength $rerouted] $total_before $total_after [llength $grown]]
  set by_growth [lsort -real -decreasing -index 0 [lmap row $grown {
    list [expr {[lindex $row 2] - [lindex $row 1]}] {*}$row }]]
  foreach row [lrange $by_growth 0 9] {
    lassign $row growth name before now
    puts [format "  grown: %s %.1f um to %.1f um" $name $before $now]
  }
  if {$list_file ne ""} {
    set out [open $list_file w]
    puts $out "# nets at SRAM pins routed again by the diode round: name, wire length before it, $kind route length after it (um)"
    foreach row $rows {
      puts $out [format "%s %.2f %.2f" {*}$row]
    }
    close $out
  }
  return [llength $grown]
}
