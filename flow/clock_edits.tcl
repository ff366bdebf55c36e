# clock tree edits of the change stage (flow/eco.tcl), also read by the
# project's clock report in its trial mode (scripts/clock_report.tcl with
# CLOCK_TRIAL_EDITS), so that a trial applies the same edits as the stage.
# The lists come from a clock edits file (ECO_CLOCK_EDITS_FILE); ::dbu must
# be set.
# --- clock tree edits for insertion and skew -------------------------
# Three kinds, each for a branch that the project's clock report reads
# late or early on the routed database (runs/eco_fifth.rst):
# - ::eco_clock_root_buffers {instance pin cell}: a buffer right behind a
#   clock cell's output, which then drives only that buffer
# - ::eco_clock_lifts {instance pin}: a clock pin moves one level up, to
#   the input net of the buffer that drove it
# - ::eco_clock_branches {instance pin cell sinks}: a buffer at the sinks'
#   centre, fed from the net on instance/pin, takes the sinks' clock pins;
#   buffers that this leaves without a load go with their nets
# Every net that such an edit changes loses its wire and its sign-off
# parasitics (the session reads a copy of the SPEF without them), so that
# it is judged on the placement estimate and routed again.
proc eco_changed_net {net} {
  if {$net ne "NULL"} {
    dict set ::eco_changed_nets [$net getName] 1
  }
}
# each buffer that a clock edit leaves without a load goes with its net,
# back to the first net that keeps a load; with record set, every net
# on the way counts as changed (::eco_changed_nets)
proc drop_unloaded_buffers {net {record 0}} {
  set block [ord::get_db_block]
  set removed 0
  while {$net ne "NULL"} {
    if {$record} {
      dict set ::eco_changed_nets [$net getName] 1
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads || [llength [$net getBTerms]] || $driver eq ""} {
      # a net that lost a buffer keeps a stub to its pin: routed again
      if {$removed && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "eco clock edit: [$net getName] routed again"
      }
      return
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      error "clock edit leaves [[$inst getMaster] getName] [$inst getName] without a load"
    }
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    puts "eco clock edit: removed [$inst getName] and its net [$net getName]"
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
    set removed 1
  }
}

proc eco_location_um {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}
proc eco_find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "clock edit: no instance $name"
  }
  return $inst
}
proc eco_find_iterm {inst_name pin} {
  set iterm [[eco_find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "clock edit: no pin $inst_name/$pin"
  }
  return $iterm
}
# a pin to another net, with dont_touch lifted for the reconnection only
proc eco_reconnect {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  set old [$iterm getNet]
  set kept_old [expr {$old ne "NULL" && [$old isDoNotTouch]}]
  set kept_new [$net isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
  }
  $net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
  if {$old ne "NULL"} {
    $old setDoNotTouch $kept_old
  }
  $net setDoNotTouch $kept_new
}
proc eco_new_clock_buffer {name cell x_um y_um} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "clock edit: no cell $cell"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x_um * $::dbu)}] [expr {round($y_um * $::dbu)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $inst
}
proc eco_buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "clock edit: [$inst getName] has no input"
}
proc eco_buffer_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "clock edit: [$inst getName] has no output"
}

proc apply_clock_tree_edits {} {
  set block [ord::get_db_block]
  set ::eco_changed_nets {}
  set clock_edits 0
  if {[info exists ::eco_clock_root_buffers]} {
    foreach edit $::eco_clock_root_buffers {
      lassign $edit inst_name pin cell
      set driver [eco_find_iterm $inst_name $pin]
      set net [$driver getNet]
      lassign [eco_location_um $driver] x y
      set name eco_clock_root_[incr clock_edits]
      set buffer [eco_new_clock_buffer $name $cell $x $y]
      set inner [[eco_buffer_output $buffer] getNet]
      # the buffer's own net becomes the cell's, the old net the buffer's
      [eco_buffer_output $buffer] disconnect
      eco_reconnect $driver $inner
      [eco_buffer_output $buffer] connect $net
      [eco_buffer_input $buffer] connect $inner
      eco_changed_net $net
      puts "eco clock root buffer $name ($cell): behind $inst_name/$pin, driving [$net getName]"
    }
  }
  if {[info exists ::eco_clock_lifts]} {
    foreach edit $::eco_clock_lifts {
      lassign $edit inst_name pin
      set iterm [eco_find_iterm $inst_name $pin]
      set net [$iterm getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        error "clock edit: [$net getName] has no driver"
      }
      set parent [$driver getInst]
      if {![regexp {^sg13g2_buf_} [[$parent getMaster] getName]]} {
        error "clock edit: [$parent getName] is no buffer"
      }
      set up [[eco_buffer_input $parent] getNet]
      eco_reconnect $iterm $up
      eco_changed_net $up
      incr clock_edits
      puts "eco clock lift: $inst_name/$pin from [$net getName] to [$up getName]"
      drop_unloaded_buffers $net 1
    }
  }
  if {[info exists ::eco_clock_branches]} {
    foreach edit $::eco_clock_branches {
      lassign $edit from_inst from_pin cell sinks
      set feed [[eco_find_iterm $from_inst $from_pin] getNet]
      set sx 0.0
      set sy 0.0
      set pins {}
      foreach sink $sinks {
        set iterm [eco_find_iterm $sink CLK]
        lassign [eco_location_um $iterm] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        lappend pins $iterm
      }
      set n [llength $pins]
      set name eco_clock_branch_[incr clock_edits]
      set buffer [eco_new_clock_buffer $name $cell [expr {$sx / $n}] [expr {$sy / $n}]]
      set net [[eco_buffer_output $buffer] getNet]
      [eco_buffer_input $buffer] connect $feed
      eco_changed_net $feed
      set old_nets {}
      foreach iterm $pins {
        set old [$iterm getNet]
        dict set old_nets [$old getName] $old
        eco_reconnect $iterm $net
      }
      puts [format "eco clock branch %s (%s) at (%.0f, %.0f) um: %d sinks, fed from %s" $name $cell \
        [expr {$sx / $n}] [expr {$sy / $n}] $n [$feed getName]]
      dict for {old_name old} $old_nets {
        # the chain that drove only these sinks goes, back to a net that
        # keeps a load
        drop_unloaded_buffers $old 1
      }
    }
  }
  # the changed nets that still stand lose their wires
  set rerouted 0
  dict for {name flag} $::eco_changed_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "eco clock edits: $clock_edits; [dict size $::eco_changed_nets] nets changed, $rerouted of them routed again"
  return $clock_edits
}
