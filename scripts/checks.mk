.PHONY: xcheck power-compare

# four-state reset check in Icarus, on the synthesized netlist because
# Icarus cannot elaborate the loops of dsc_ich and dsc_history_select
xcheck:
	test -f $(RESULTS)/1_2_yosys.v || $(MAKE) synth
	XCHECK_NETLIST=$(RESULTS)/1_2_yosys.v scripts/xcheck.sh

# the virus run against every other bench run, on the synthesized netlist
power-compare:
	test -f $(RESULTS)/1_2_yosys.v || $(MAKE) synth
	POWER_NETLIST=$(RESULTS)/1_2_yosys.v scripts/power_compare.sh
