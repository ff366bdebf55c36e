read_db $::env(IR_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set step $::env(IR_STEP)
set out $::env(IR_OUT)

# pdngen takes a macro that is not fixed for an unplaced one (PDN-0235);
# the fifth pass's SRAMs read PLACED in the final database, so they are
# fixed where they stand in this session's copy
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
  }
}

# one line a shape of the core supplies' special wiring
proc write_grid {path} {
  set file [open $path w]
  foreach name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
      foreach box [$swire getWires] {
        puts $file [shape_key $name $box]
      }
    }
  }
  close $file
}

proc shape_key {net box} {
  if {[$box isVia]} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
      set via [$box getBlockVia]
    }
    return "$net via [$via getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  return "$net [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

if {$step eq "grid"} {
  write_grid $out/grid_final.txt

  # die and instance outlines, for the maps and the worst places
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set file [open $out/die.txt w]
  puts $file [lmap edge [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$edge / double($dbu)}}]
  puts $file $dbu
  close $file

  set file [open $out/instances.tsv w]
  puts $file "instance\tmaster\ttype\tx0_um\ty0_um\tx1_um\ty1_um"
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set edges [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$edge / double($dbu)}}]
    set master [$inst getMaster]
    puts $file [join [list [string map {\\ {}} [$inst getName]] [$master getName] [$master getType] {*}$edges] \t]
  }
  close $file

  # the flow's grid rebuilt with and without the hot-spot straps; rip-up
  # also removes the pad pins, so this session's database is never written
  set ::env(GRID_HOTSPOT_STRAPS) 1
  source $::env(PDN_TCL)
  pdngen -ripup
  pdngen
  write_grid $out/grid_with_straps.txt

  pdngen -ripup
  pdngen -reset
  set ::env(GRID_HOTSPOT_STRAPS) 0
  source $::env(PDN_TCL)
  pdngen
  write_grid $out/grid_without_straps.txt
}

if {$step eq "before"} {
  set removed [dict create]
  set file [open $out/grid_removed.txt]
  foreach line [split [string trim [read $file]] \n] {
    dict set removed $line 1
  }
  close $file

  set found 0
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[dict exists $removed [shape_key $name $box]]} {
          odb::dbSBox_destroy $box
          incr found
        }
      }
    }
  }
  if {$found != [dict size $removed]} {
    puts "Error: $found of [dict size $removed] shapes to remove were found"
    exit 1
  }

  # pdngen merges a Metal5 strap that no via stack cuts any more into one
  # piece, so a few shapes come back whole
  set file [open $out/grid_added.txt]
  foreach line [split [string trim [read $file]] \n] {
    if {$line eq ""} {
      continue
    }
    lassign $line name layer x0 y0 x1 y1
    if {$layer eq "via"} {
      puts "Error: a via to add is not handled: $line"
      exit 1
    }
    set swire [lindex [[$block findNet $name] getSWires] 0]
    odb::dbSBox_create $swire [$tech findLayer $layer] $x0 $y0 $x1 $y1 STRIPE
  }
  close $file

  write_grid $out/grid_before.txt
  write_db $out/before.odb
}

if {$step eq "drop"} {
  # the kit's sheet and via resistances, whatever the database holds
  set file [open $::env(IR_TECH_LEF)]
  set layer ""
  foreach line [split [read $file] \n] {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "LAYER" && [llength $words] == 2} {
      set layer [lindex $words 1]
    } elseif {[lindex $words 0] eq "END"} {
      set layer ""
    } elseif {$layer ne "" && [lindex $words 0] eq "RESISTANCE"} {
      set ohms [lindex [lsearch -inline -all -not -exact [lrange $words 1 end] RPERSQ] 0]
      [$tech findLayer $layer] setResistance $ohms
      puts "resistance $layer $ohms"
      set layer ""
    }
  }
  close $file

  # sign-off's instance power, scaled; the pads' own current is left out
  set power [dict create]
  set file [open $::env(IR_POWER)]
  set header [split [gets $file] \t]
  set name_column [lsearch -exact $header instance]
  set watts_column [lsearch -exact $header total_w]
  if {$name_column < 0 || $watts_column < 0} {
    puts "Error: $::env(IR_POWER) has no instance and total_w columns"
    exit 1
  }
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    dict set power [lindex $fields $name_column] [lindex $fields $watts_column]
  }
  close $file

  # instances that the report does not list (fill, bond pads) draw nothing
  set scale $::env(IR_SCALE)
  set applied 0.0
  set matched 0
  set pads 0.0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set watts 0.0
    if {[dict exists $power $name]} {
      incr matched
      set watts [expr {[dict get $power $name] * $scale}]
    }
    if {[string match PAD* [[$inst getMaster] getType]]} {
      set pads [expr {$pads + $watts}]
      set watts 0.0
    }
    psm::set_inst_power $inst [sta::cmd_scene] $watts
    set applied [expr {$applied + $watts}]
  }
  puts [format "power %d of %d instances, %.4f mW applied, %.4f mW of pads left out, scale %s" \
    $matched [dict size $power] [expr {$applied * 1e3}] [expr {$pads * 1e3}] $scale]
  if {$matched != [dict size $power]} {
    puts "Error: [expr {[dict size $power] - $matched}] instances of the power report are not in the database"
    exit 1
  }

  set_pdnsim_net_voltage -net VDD -voltage $::env(IR_SUPPLY)
  set_pdnsim_net_voltage -net VSS -voltage 0

  # the solver feeds each net at its pins, which are the supply pads' bond
  # pad openings on TopMetal2
  foreach name {VDD VSS} {
    foreach port [[$block findNet $name] getBTerms] {
      foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
          puts "source $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
      }
    }
  }

  foreach name {VDD VSS} {
    analyze_power_grid -net $name -voltage_file $out/$name.voltage.csv
  }
}
puts "ir_compare $step done"
