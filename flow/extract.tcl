# extraction of a routed database with the kit's rules at nominal, and the
# corners' copies with capacitance scaled by 1.12 (slow) and 0.88 (fast),
# as sign-off extracts them (flow/post_route_nets.tcl). The database is
# not written: a detailed route from wires that the extraction has read in
# the same session ended with 1.37 million violations (runs/fourth_pass.rst)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_HOOKS)/post_route_nets.tcl
read_db $::env(RESULTS_DIR)/$::env(EXTRACT_ODB)
rename_cloned_paths
extract_nominal_parasitics
foreach corner {slow fast} {
  puts "extracted: [corner_spef $corner]"
}
