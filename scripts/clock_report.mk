# clock insertion and skew over core_clk and div_clk sinks, every corner,
# with sign-off's parasitics of the routed database
ODB ?= build/flow/results/ihp-sg13g2/dsc_chip/base/6_final.odb
SPEF_DIR ?= build/signoff/dsc_chip/parasitics
CLOCK_REPORT_DIR ?= build/clock_report

.PHONY: clock-report

clock-report:
	SPEF_DIR=$(SPEF_DIR) scripts/clock_report.sh $(ODB) $(CLOCK_REPORT_DIR)

# a trial of the change stage's clock edits on a routed database and its
# SPEF, before the stage runs (CLOCK_TRIAL_EDITS=flow/eco_clock.tcl)
CLOCK_TRIAL_DIR ?= build/clock_trial
CLOCK_TRIAL_EDITS ?= flow/eco_clock.tcl

.PHONY: clock-trial

clock-trial:
	CLOCK_TRIAL_EDITS=$(CURDIR)/$(CLOCK_TRIAL_EDITS) SPEF_DIR=$(SPEF_DIR) scripts/clock_report.sh $(ODB) $(CLOCK_TRIAL_DIR)
