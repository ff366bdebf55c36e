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

clear_rows
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# the diodes are placed off their nets, with every other cell locked;
# those that came to rest within reach of their targets then join the
# nets, whose wires go (flow/macro_diodes.tcl), and the others are removed.
# Their targets are written to macro_diodes_far.txt: the rows between the
# input FIFOs' SRAMs, which face each other across a 100 um channel, are
# full, and in a trial on the base's detailed route the diodes of those
# SRAMs' pins came to rest up to 235 um away, whose nets' incremental global
# route had not ended after 100 minutes
add_macro_diodes 0
place_changed_cells
set joined [connect_macro_diodes]
puts "nets to route again for the diodes: [destroy_wires_of $joined]"
check_macro_diodes 0 $::env(REPORTS_DIR)/macro_diodes_far.txt

# the global route ends with whatever overflow it leaves, for the detailed
# route to clear; the detailed route must end clean
route_changed_nets $drc_report 1
source $::env(FLOW_HOOKS)/antennas.tcl
if {![design_is_routed]} {
  error "design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
source $::env(FLOW_HOOKS)/connect_supplies.tcl
check_placement -verbose
report_design_area
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
