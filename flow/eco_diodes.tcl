# the fifth change round (make eco5): the diodes at the SRAMs alone
# (flow/macro_diodes.tcl), on the fourth round's routed database. No
# timing edit is made, so the round needs no parasitics; the nets that
# gain a diode are routed again from the existing wires, as the other
# rounds route their changes (flow/post_route_nets.tcl)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_HOOKS)/post_route_nets.tcl
source $::env(FLOW_HOOKS)/macro_diodes.tcl
read_db $::env(ECO_IN)

set block [ord::get_db_block]
set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt

# the wires of the nets at the SRAM pins before the round, for the
# comparison after its routing (macro_diodes_nets.txt)
set ::macro_nets_all [macro_nets]
set ::macro_lengths_before [macro_net_lengths $::macro_nets_all detailed \
  $::env(REPORTS_DIR)/macro_nets_before.txt]

# the diodes are placed off their nets, with every other cell locked.
# Those that came to rest within reach of their targets then join the
# nets, whose wires go before the incremental global route starts
# (flow/macro_diodes.tcl: free_macro_diode_nets), and the others are
# removed. Their targets are written to macro_diodes_far.txt: the rows
# between the input FIFOs' SRAMs, which face each other across a 100 um
# channel, are full, and in a trial on the base's detailed route the
# diodes of those SRAMs' pins came to rest up to 235 um away, whose nets'
# incremental global route had not ended after 100 minutes. A first form
# of this round took the wires off after the start, and routed the 83
# diode nets at the input FIFOs' SRAMs 1.8 times as long round their
# channel; sign-off then read slew over the limit at 41 of their pins
clear_rows
add_macro_diodes 0
place_changed_cells
set ::diode_nets [free_macro_diode_nets]

# No room is held back on any layer: on a routed database the router
# counts the wires present as blockages, so the room that the flow's
# global route keeps for pin access and supply vias would count twice. In
# global route trials on the base's detailed route the pixel input unit's
# 101 diode nets read 50.6 mm with no room held back, 66.5 mm with the
# flow's room per layer and 75.8 mm with the change rounds' 0.3, against
# 47.0 mm of wire before (runs/antenna_sram.rst)
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0
global_route -start_incremental
set joined [connect_macro_diodes]
check_macro_diodes 0 $::env(REPORTS_DIR)/macro_diodes_far.txt

# the global route ends with whatever overflow it leaves, for the detailed
# route to clear; the detailed route must end clean. The diode nets' global
# routes, and after the detailed route every net at an SRAM pin that was
# routed again, are compared with their wires before the round
# (macro_diodes_nets.txt); a trial (ECO_TRIAL=1) ends after the global
# route, with no database written
route_changed_nets $drc_report 1 {
  set ::macro_rerouted [lmap net $::macro_nets_all { expr {[$net getWire] eq "NULL" ? $net : [continue]} }]
  macro_net_growth $::diode_nets global
  if {[info exists ::env(ECO_TRIAL)] && $::env(ECO_TRIAL)} {
    puts "diode round trial: ends after the global route, no database written"
    exit
  }
}
macro_net_growth $::macro_rerouted detailed $::env(REPORTS_DIR)/macro_diodes_nets.txt
source $::env(FLOW_HOOKS)/antennas.tcl
if {![design_is_routed]} {
  error "design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
source $::env(FLOW_HOOKS)/connect_supplies.tcl
check_placement -verbose
report_design_area
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
