set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# typical corner
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach macro {RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}

read_verilog $::env(POWER_NETLIST)
link_design dsc_chip
read_sdc $::env(POWER_SDC)

# wires of a routed netlist: an extraction of the same database
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  puts "parasitics: $::env(POWER_SPEF)"
}

# driver pins of the netlist
set drivers {}
foreach pin [get_pins -hierarchical *] {
  if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "output"} {
    lappend drivers $pin
  }
}

# every trace holds the same nets, so each read replaces the activity of
# the run before, and tie cells are left out of the share
foreach run $::env(POWER_RUNS) {
  set dir $::env(POWER_DIR)
  read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF_DIR)/$run.saif
  report_power -digits 6 > $dir/sta/$run.log
  set annotated 0
  set counted 0
  foreach pin $drivers {
    set origin [lindex [get_property $pin activity] 2]
    if {$origin eq "constant"} {
      continue
    }
    incr counted
    if {$origin eq "vcd" || $origin eq "saif"} {
      incr annotated
    }
  }
  set report [open $dir/sta/$run.log a]
  puts $report "ANNOTATED $annotated $counted"
  close $report
  puts "$run: $annotated of $counted driver pins annotated"
}
