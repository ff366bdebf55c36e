.PHONY: xcheck power-compare power-compare-final

# four-state reset check in Icarus, on the synthesized netlist because
# Icarus cannot elaborate the loops of dsc_ich and dsc_history_select
xcheck:
	test -f $(RESULTS)/1_2_yosys.v || $(MAKE) synth
	XCHECK_NETLIST=$(RESULTS)/1_2_yosys.v scripts/xcheck.sh

# the virus run against every other bench run, on the synthesized netlist
power-compare:
	test -f $(RESULTS)/1_2_yosys.v || $(MAKE) synth
	POWER_NETLIST=$(RESULTS)/1_2_yosys.v scripts/power_compare.sh

# the same on the final netlist of the hand-off views (make views: the
# signed database without physical cells) with sign-off's extraction of it
# at the typical corner
POWER_FINAL_SPEF ?= build/signoff/dsc_chip/parasitics/typ_1p20V_25C.spef

power-compare-final:
	test -f build/views/dsc_chip.v || $(MAKE) views
	POWER_FLAT=1 POWER_NETLIST=build/views/dsc_chip.v POWER_SPEF=$(POWER_FINAL_SPEF) POWER_OUT=build/xcheck/power_final \
	  scripts/power_compare.sh
