proc need_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock report: environment variable $name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    error "clock report: cannot read $path"
  }
  return $path
}

# limits of the specification, in ns
set insertion_limit 3.5
set skew_limit 0.6
set tree_clocks {core_clk div_clk}

# a design with this many sinks must have a tree
set tree_sink_count 100

set corner [need_env CLOCK_CORNER]
set out [need_env CLOCK_OUT]
set database [need_file [need_env CLOCK_ODB]]
set platform [need_env FLOW_HOME]/platforms/ihp-sg13g2
file mkdir $out

# corner views: standard cells and pads from the kit, as sign-off reads them
switch $corner {
  slow {
    set views {sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C}
  }
  typ {
    set views {sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C}
  }
  fast {
    set views {sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C}
  }
  default {
    error "clock report: unknown corner $corner"
  }
}

# layout
read_lef [need_file $platform/lef/sg13g2_tech.lef]
read_lef [need_file $platform/lef/sg13g2_stdcell.lef]
read_lef [need_file $platform/lef/sg13g2_io.lef]
read_lef [need_file $platform/lef/bondpad_70x70.lef]
foreach lef [need_env CLOCK_MACRO_LEFS] {
  read_lef [need_file $lef]
}
read_db $database
set block [ord::get_db_block]

# the resizer names a gate that it clones after the original's path
# (clone_1_u_core/u_ring_clk_mux/u_mux, its net clonenet_1_u_core/ring_clk_root),
# though no module instance of that name exists, and the timer then finds
# neither in a SPEF. In this session only, such names lose their dividers,
# and the SPEF is read from a copy whose name map says the same.
set modules {}
foreach child [[$block getTopModule] getChildren] {
  dict set modules [$child getName] 1
}
set renamed {}
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if {![regexp {^((?:[^/\\]|\\.)*)/} $name -> head] || [dict exists $modules $head]} {
    continue
  }
  set new_name [string map {/ _} $name]
  $object rename $new_name
  dict set renamed $name $new_name
}
puts "clock report: [dict size $renamed] names outside the module hierarchy lost their dividers"

# trial mode (CLOCK_TRIAL_EDITS, a clock edits file of the change stage):
# the stage's clock tree edits are applied to this session's copy of the
# database, and the nets that they change take the placement estimate
# while the rest keeps the SPEF. Its figures are a trial of the edits, not
# a measurement of the database.
set trial ""
if {[info exists ::env(CLOCK_TRIAL_EDITS)] && $::env(CLOCK_TRIAL_EDITS) ne ""} {
  set trial [need_file $::env(CLOCK_TRIAL_EDITS)]
  set ::dbu [$block getDbUnitsPerMicron]
  source [need_file [file dirname [file normalize [info script]]]/../flow/clock_edits.tcl]
  source $trial
  if {[info exists ::eco_clock_moves] && [llength $::eco_clock_moves]} {
    error "clock report: the trial does not apply clock pin moves (::eco_clock_moves) of $trial"
  }
  if {![apply_clock_tree_edits]} {
    error "clock report: $trial makes no clock tree edit"
  }
}

proc spef_for_session {spef copy} {
  if {![dict size $::renamed]} {
    return $spef
  }
  set in [open $spef r]
  set out [open $copy w]
  fconfigure $in -buffering full -buffersize 1048576
  fconfigure $out -buffering full -buffersize 1048576
  set in_map 0
  set mapped 0
  set rest ""
  while {[gets $in line] >= 0} {
    if {$line eq "*NAME_MAP"} {
      set in_map 1
    } elseif {$in_map && [regexp {^(\*[0-9]+) (\S+)$} $line -> index name]} {
      if {[dict exists $::renamed $name]} {
        set line "$index [dict get $::renamed $name]"
        incr mapped
      }
    } elseif {$in_map && $line ne ""} {
      set rest $line
      break
    }
    puts $out $line
  }
  if {!$in_map} {
    error "clock report: $spef has no name map"
  }
  puts $out $rest
  fcopy $in $out
  close $in
  close $out
  puts "clock report: $mapped names of $spef mapped to the session's names in $copy"
  return $copy
}

# timing views
set kit [need_env PDK_ROOT]/ihp-sg13g2/libs.ref
foreach view $views {
  read_liberty [need_file $kit/$view.lib]
}
foreach lib [need_env CLOCK_MACRO_LIBS] {
  read_liberty [need_file $lib]
}

# every master with a signal pin must have a Liberty view, or its arcs
# would silently drop out of the tree; bond pads are only metal
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match COVER* [$master getType]]} {
    dict set masters [$master getName] $master
  }
}
set unmodelled {}
dict for {name master} $masters {
  set signals 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals && [llength [get_lib_cells -quiet */$name]] == 0} {
    lappend unmodelled $name
  }
}
if {[llength $unmodelled]} {
  error "clock report: no Liberty view for [join $unmodelled {, }]"
}

# constraints of the functional mode
# ::clock_tree_built stays unset: it only moves the port budgets, which
# this report does not read
set ::env(SIGNOFF_MODE) [need_env SIGNOFF_MODE]
read_sdc [need_file [need_env CLOCK_SDC]]
set_propagated_clock [all_clocks]
foreach name $tree_clocks {
  if {[get_clocks -quiet $name] eq ""} {
    error "clock report: the constraints define no clock $name"
  }
}

# parasitics: a routed database is timed only with sign-off's SPEF
source [need_file $platform/setRC.tcl]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set spef ""
if {[info exists ::env(CLOCK_SPEF)]} {
  set spef $::env(CLOCK_SPEF)
}
if {$spef ne ""} {
  set parasitics "spef"
  set session_spef [spef_for_session [need_file $spef] $out/$corner.spef]
  if {$trial ne ""} {
    set parasitics "trial: spef, changed nets estimated"
    estimate_parasitics -placement
    set copy $out/$corner.trial.spef
    exec python3 [file dirname [file normalize [info script]]]/spef_drop_nets.py $session_spef $copy \
      {*}[dict keys $::eco_changed_nets] >@ stdout
    if {$session_spef ne $spef} {
      file delete $session_spef
    }
    set session_spef $copy
  }
  read_spef $session_spef
  if {$session_spef ne $spef} {
    file delete $session_spef
  }
} elseif {$routed} {
  error "clock report: $database is routed, and no SPEF is given (SPEF_DIR)"
} else {
  set parasitics "placement estimate"
  estimate_parasitics -placement
}
puts "clock report: corner $corner, database $database, parasitics $parasitics"

# candidate sinks: register clock pins and macro clock pins
set candidates [all_registers -edge_triggered -clock_pins]
dict for {name master} $masters {
  if {![$master isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name==$name" *]] {
    if {[get_property $pin is_clock]} {
      lappend candidates $pin
    }
  }
}

# a divided clock's source cell and divider register belong to the root,
# not to the tree; the divider is clocked early on purpose, so it is left
# out of the sinks as well as the buffer count
set source_cells {}
set dividers {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    continue
  }
  foreach source [get_property $clock sources] {
    if {[$source instance] ne ""} {
      dict set source_cells [get_full_name [$source instance]] 1
    }
    foreach start [get_fanin -to $source -startpoints_only -flat] {
      if {[get_property $start is_register_clock]} {
        dict set dividers [get_full_name $start] 1
      }
    }
  }
}

# arrival and tree depth of each sink
set sinks {}
set seen {}
set buffer_output {}
set drivers {}
set both_clocks 0
foreach pin $candidates {
  set name [get_full_name $pin]
  if {[dict exists $seen $name]} {
    continue
  }
  dict set seen $name 1
  if {[get_property [$pin instance] is_clock_gate] || [dict exists $dividers $name]} {
    continue
  }
  set clocks {}
  foreach clock [get_property $pin clocks] {
    lappend clocks [get_name $clock]
  }
  set tree {}
  foreach clock $tree_clocks {
    if {$clock in $clocks} {
      lappend tree $clock
    }
  }
  if {![llength $tree]} {
    continue
  }
  if {[llength $tree] > 1} {
    incr both_clocks
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]

  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  set buffers 0
  if {$path ne "NULL"} {
    set steps [$path pins]
    dict set drivers [get_full_name [lindex $steps end]] 1
    foreach step [lrange $steps 1 end-1] {
      set step_name [get_full_name $step]
      if {![dict exists $buffer_output $step_name]} {
        set counts 0
        if {[get_property $step direction] eq "output"} {
          dict set drivers $step_name 1
          set inst [$step instance]
          set cell [get_property $inst liberty_cell]
          if {$cell ne ""
              && ([get_property $inst is_buffer] || [get_property $inst is_inverter])
              && ![string match sg13g2_io* [get_name [get_property $cell library]]]
              && ![dict exists $source_cells [get_full_name $inst]]} {
            set counts 1
          }
        }
        dict set buffer_output $step_name $counts
      }
      incr buffers [dict get $buffer_output $step_name]
    }
  }
  lappend sinks [list $name [lindex $tree end] $late $early $buffers]
}

# every clock net must carry parasitics: those on the sinks' paths and
# every net that the tree builder marked as clock; a port's net runs
# inside its pad cell and has none
set loadless {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set output [$net getFirstOutput]
  if {$output eq "NULL"} {
    continue
  }
  set driver [[$output getInst] getName]/[[$output getMTerm] getName]
  if {[$net getITermCount] + [$net getBTermCount] < 2} {
    lappend loadless [$net getName]
    dict unset drivers $driver
    continue
  }
  dict set drivers $driver 1
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set bare {}
foreach line [split $annotation "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match Found* $line]} {
    continue
  }
  if {[dict exists $drivers $line] && [get_ports -quiet $line] eq ""} {
    lappend bare [get_full_name [get_nets -of_objects [get_pins $line]]]
  }
}
puts "clock report: [dict size $drivers] clock nets, [llength $bare] of them without full parasitics"
if {[llength $loadless]} {
  puts "clock report: clock nets that drive no load, with nothing to annotate: [join $loadless {, }]"
}

# statistics per clock and over both
set failures {}
set rows {}
foreach group [concat $tree_clocks all] {
  set count 0
  set sum 0.0
  set low 1e30
  set high -1e30
  set earliest 1e30
  foreach sink $sinks {
    lassign $sink name clock late early
    if {$group ne "all" && $clock ne $group} {
      continue
    }
    incr count
    set sum [expr {$sum + $late}]
    set low [expr {min($low, $late)}]
    set high [expr {max($high, $late)}]
    set earliest [expr {min($earliest, $early)}]
  }
  if {$count == 0} {
    lappend failures "$group has no sinks"
    lappend rows [list $group 0 - - - - -]
    continue
  }
  lappend rows [list $group $count $low [expr {$sum / $count}] $high [expr {$high - $low}] \
    [expr {$high - $earliest}]]
}

set unbuffered 0
set ideal 0
foreach sink $sinks {
  if {[lindex $sink 4] == 0} {
    incr unbuffered
  }
  if {[lindex $sink 2] <= 0.0} {
    incr ideal
  }
}
if {$ideal} {
  lappend failures "$ideal sinks show no insertion delay, as from an ideal clock"
}
if {[llength $sinks] >= $tree_sink_count && $unbuffered} {
  lappend failures "no clock tree: $unbuffered of [llength $sinks] sinks reached through no buffer"
}
if {[llength $bare]} {
  set source [expr {$spef ne "" ? $spef : "the placement estimate"}]
  lappend failures "$source leaves [llength $bare] clock nets without full parasitics: [join [lrange $bare 0 9] {, }]"
}

# report
puts ""
puts [format "%-8s %7s %9s %9s %9s %9s %11s" clock sinks min_ns mean_ns max_ns skew_ns ocv_spread]
foreach row $rows {
  lassign $row group count low mean high skew spread
  if {$count == 0} {
    puts [format "%-8s %7d" $group 0]
    continue
  }
  puts [format "%-8s %7d %9.3f %9.3f %9.3f %9.3f %11.3f" $group $count $low $mean $high $skew $spread]
}
puts ""
puts "ocv_spread is the latest late arrival less the earliest early one, with the constraints' derates; it is not judged"
if {$both_clocks} {
  puts "$both_clocks sinks are reached by both core_clk and div_clk and count as div_clk"
}
puts "$unbuffered sinks are reached through no clock buffer"
if {[dict size $dividers]} {
  puts "divider registers left out of the sinks: [join [dict keys $dividers] {, }]"
}

set all_row [lindex $rows end]
lassign $all_row group count low mean high skew
if {$count > 0} {
  if {$high > $insertion_limit} {
    lappend failures [format "insertion %.3f ns over the limit of %.1f ns" $high $insertion_limit]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "skew %.3f ns over the limit of %.1f ns" $skew $skew_limit]
  }
}

foreach {title order} {"latest sinks" -decreasing "earliest sinks" -increasing} {
  puts ""
  puts "$title (late, early, buffers on the path)"
  foreach sink [lrange [lsort -real $order -index 2 $sinks] 0 4] {
    lassign $sink name clock late early buffers
    puts [format "  %-8s %8.3f %8.3f %3d  %s" $clock $late $early $buffers $name]
  }
}

# summary and sink list
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
set summary [open $out/$corner.tsv w]
puts $summary [join {corner clock sinks insertion_min_ns insertion_mean_ns insertion_max_ns skew_ns parasitics result} "\t"]
foreach row $rows {
  lassign $row group count low mean high skew
  set figures [list $count $low $mean $high $skew]
  if {$count > 0} {
    set figures [list $count {*}[lmap value [lrange $figures 1 end] {format %.3f $value}]]
  }
  puts $summary [join [list $corner $group {*}$figures $parasitics \
    [expr {$group eq "all" ? $verdict : "-"}]] "\t"]
}
close $summary

set listing [open $out/$corner.sinks.tsv w]
puts $listing [join {pin clock late_ns early_ns buffers} "\t"]
foreach sink [lsort -index 0 $sinks] {
  lassign $sink name clock late early buffers
  puts $listing [join [list $name $clock [format %.4f $late] [format %.4f $early] $buffers] "\t"]
}
close $listing

puts ""
foreach failure $failures {
  puts "clock report: $failure"
}
puts "clock report $corner: $verdict"
if {$verdict ne "PASS"} {
  exit 1
}
