source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(LAYER_RC_ODB)
source $::env(CONSTRAINTS_DIR)/dsc_chip.sdc
source $::env(FLOW_HOOKS)/post_route_nets.tcl
rename_cloned_paths
read_spef $::env(RESULTS_DIR)/$::env(LAYER_RC_SPEF)

# per net: the extracted wire capacitance and resistance against the
# detailed route's length on each layer
set tech [ord::get_db_tech]
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] > 0} {
    lappend layers [$layer getNumber] [$layer getName]
  }
}
set scene [sta::cmd_scene]
set out [open $::env(LAYER_RC_CSV) w]
puts -nonewline $out "net,type,pins,wire_cap_farad,wire_res_ohm"
foreach {number name} $layers {
  puts -nonewline $out ",$name"
}
puts $out ""

set written 0
foreach net [get_nets -hierarchical *] {
  set db_net [sta::sta_to_db_net $net]
  if {$db_net eq "NULL" || [$db_net getWire] eq "NULL"} {
    continue
  }
  set type [$db_net getSigType]
  if {$type ne "SIGNAL" && $type ne "CLOCK"} {
    continue
  }
  set lengths [drt::route_layer_lengths [$db_net getWire]]
  set pins [llength [$db_net getITerms]]
  set cap [$net wire_capacitance $scene max]
  set res [rsz::sum_parasitic_network_resist $net]
  puts -nonewline $out "[get_full_name $net],[string tolower $type],$pins,[format %.6e $cap],[format %.6e $res]"
  foreach {number name} $layers {
    puts -nonewline $out ",[ord::dbu_to_microns [lindex $lengths $number]]"
  }
  puts $out ""
  incr written
}
close $out
puts "layer rc: $written nets written to $::env(LAYER_RC_CSV)"
