# tie cells next to the pin that they tie. The floorplan's tie repair puts
# them before the macros are placed and the placer leaves many far from
# their loads: on the fifth pass a tiehi on an input FIFO's B_BM pin stood
# 990 um from it and sign-off read 1.48 ns of slew at the pin (limit
# 0.595 ns). Each tie cell with one load is moved onto that load's pin;
# the caller legalizes afterwards.
proc ::place_ties_at_loads {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  set worst_before 0
  set worst_after 0
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName]]} {
      continue
    }
    if {[$inst isFixed] || [$inst isDoNotTouch]} {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output $iterm
      }
    }
    if {$output eq ""} {
      continue
    }
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {$iterm ne $output} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    lassign [[lindex $loads 0] getAvgXY] found x y
    if {!$found} {
      continue
    }
    lassign [$output getAvgXY] found tx ty
    set distance [expr {(abs($tx - $x) + abs($ty - $y)) / double($dbu)}]
    set worst_before [expr {max($worst_before, $distance)}]
    if {$distance > $::env(TIE_MOVE_DISTANCE)} {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
  puts [format "tie cells: %d moved onto their load's pin, farthest before %.0f um" $moved $worst_before]
  return $moved
}

# the farthest tie cell from its single load, after legalization
proc ::report_tie_distance {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set worst 0
  set name ""
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      lassign [$iterm getAvgXY] found tx ty
      foreach load [[$iterm getNet] getITerms] {
        if {$load eq $iterm} continue
        lassign [$load getAvgXY] found x y
        set distance [expr {(abs($tx - $x) + abs($ty - $y)) / double($dbu)}]
        if {$distance > $worst} {
          set worst $distance
          set name [$inst getName]
        }
      }
    }
  }
  puts [format "tie cells: farthest load %.0f um (%s)" $worst $name]
  return $worst
}

# tie cells on macro pins: neighbouring pins of one macro that are tied to
# the same value share one tie cell (at most TIE_GROUP pins within
# TIE_GROUP_SPAN um), which stands at their mean; so fewer cells crowd the
# rows in front of an SRAM's pins, where the legalizer had spread one tie
# per pin up to 207 um away. Returns the number of tie cells left on macros.
proc ::group_macro_ties {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set span [expr {$::env(TIE_GROUP_SPAN) * $dbu}]
  set pins [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_tie(hi|lo)$} $master] || [$inst isDoNotTouch]} {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output $iterm
      }
    }
    if {$output eq ""} continue
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {$iterm ne $output} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    set macro [$load getInst]
    if {![[$macro getMaster] isBlock]} continue
    lassign [$load getAvgXY] found x y
    if {!$found} continue
    dict lappend pins "[$macro getName] $master" [list $x $y $inst $load]
  }
  set kept 0
  set removed 0
  dict for {key entries} $pins {
    # along the macro's pin edge: sort on x, then y
    set entries [lsort -integer -index 1 [lsort -integer -index 0 $entries]]
    set group {}
    foreach entry [concat $entries [list {}]] {
      if {[llength $group]} {
        lassign [lindex $group 0] x0 y0
        if {$entry eq "" || [llength $group] >= $::env(TIE_GROUP)
            || abs([lindex $entry 0] - $x0) + abs([lindex $entry 1] - $y0) > $span} {
          # one tie for the group, at the pins' mean
          lassign [lindex $group 0] gx gy tie load
          set net [[$load getNet] getName]
          set sx 0
          set sy 0
          foreach member $group {
            lassign $member mx my mtie mload
            incr sx $mx
            incr sy $my
            if {$mtie ne $tie} {
              set old [$mload getNet]
              $mload disconnect
              $mload connect [$block findNet $net]
              odb::dbInst_destroy $mtie
              if {[llength [$old getITerms]] == 0} {
                odb::dbNet_destroy $old
              }
              incr removed
            }
          }
          $tie setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
          $tie setPlacementStatus PLACED
          incr kept
          set group {}
        }
      }
      if {$entry ne ""} {
        lappend group $entry
      }
    }
  }
  puts "tie cells on macro pins: $kept kept at their pins' mean, $removed merged into them"
  return $kept
}
