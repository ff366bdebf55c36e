FLOW_HOME ?= /opt/orfs/flow
FLOW_VARIANT ?= base
FLOW_WORK = build/flow
RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/dsc_chip/$(FLOW_VARIANT)

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
  FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=4

# the stages after placement run at 8 threads, pinned so that they repeat
ORFS8 = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
  FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=8

# detailed routing, most of the run, at 12 threads
ORFS12 = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
  FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=12

.PHONY: synth floorplan place place-timing ci-flow check-placed check-floorplan clean-flow
.PHONY: cts route finish layout cts-timing route-timing eco eco2 eco3 eco4 eco5 eco-edit eco-parasitics grt-probe layer-rc

synth:
	$(ORFS) synth

floorplan:
	test -f $(RESULTS)/1_synth.odb || $(MAKE) synth
	$(ORFS) do-floorplan

# global placement, repair of the design rules, detailed placement, then
# timing repair on the legal placement
place:
	test -f $(RESULTS)/2_floorplan.odb || $(MAKE) floorplan
	$(ORFS) do-place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_repair.tcl RUN_LOG_NAME_STEM=3_6_place_repair_timing
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb

# clock tree with the scan chains stitched first, then repair: hold in
# shift (the chain links), setup and hold at the slow corner, hold at the
# fast corner, one mode and corner a session
REPAIR = $(ORFS8) run RUN_SCRIPT=$(CURDIR)/flow/repair_mode.tcl SCAN_EN_FREE=1

# setup repair after the tree gained 6 ps in 20 minutes against the serial
# loop's 4.7 ns miss; the group-form loop's placement misses by 0.35 ns
SLOW_REPAIR ?= setup hold

cts:
	test -f $(RESULTS)/3_place.odb || $(MAKE) place
	$(ORFS8) do-4_1_cts
	$(REPAIR) RUN_LOG_NAME_STEM=4_2_repair_slow REPAIR_MODES="func bist shift" CORNERS=slow \
	  REPAIR_CHECKS="$(SLOW_REPAIR)" REPAIR_IN=4_1_cts.odb REPAIR_OUT=4_2_repair_slow.odb
	$(REPAIR) RUN_LOG_NAME_STEM=4_3_repair_fast REPAIR_MODES="func bist shift" CORNERS=fast \
	  REPAIR_CHECKS=hold REPAIR_HOLD_MARGIN=0.1 REPAIR_IN=4_2_repair_slow.odb REPAIR_OUT=4_cts.odb

# after detailed routing: the kit's extraction in a session of its own,
# setup at the slow corner and hold at each corner on it, then slew,
# capacitance and antennas
# (scripts/post_route.mk), the changes routed from the existing wires
ANTENNA_ROUNDS ?= 3

# a saved global or detailed route is kept (clean-flow starts afresh)
route:
	test -f $(RESULTS)/4_cts.odb || $(MAKE) cts
	test -f $(RESULTS)/5_1_grt.odb || $(ORFS8) do-5_1_grt CORNERS=slow
	test -f $(RESULTS)/5_2_1_drt.odb || { $(ORFS12) do-5_2_route SKIP_ANTENNA_REPAIR_POST_DRT=1 \
	  && mv $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_1_drt.odb; }
	$(ORFS8) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=5_2_extract EXTRACT_ODB=5_2_1_drt.odb
	$(MAKE) post-route-setup POST_ROUTE_IN=5_2_1_drt.odb POST_ROUTE_OUT=5_2_2_setup_slow.odb
	$(MAKE) post-route-hold POST_ROUTE_IN=5_2_2_setup_slow.odb
	$(MAKE) post-route POST_ROUTE_IN=5_2_3_hold_slow.odb
	$(ORFS8) do-5_3_fillcell do-5_route do-5_route.sdc

# the flow's GDS, then the seal ring and fill in its top cell
finish:
	test -f $(RESULTS)/5_route.odb || $(MAKE) route
	$(ORFS8) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS8) do-gds
	$(MAKE) seal-fill IN=$(RESULTS)/6_final.gds OUT=$(RESULTS)/dsc_chip.gds

layout: finish

# the change stage on the routed database, as a variant of its own
# (flow/eco.tcl): its edits and repairs read sign-off's extraction of the
# routed database (a sign-off run of the parasitics alone), and its
# changes are routed from the existing wires; then the flow's final
# report, GDS, seal ring and fill of that variant
ECO_VARIANT = eco
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/dsc_chip/$(ECO_VARIANT)
ECO_SIGNOFF_OUT ?= build/signoff/eco_input
ECO_SPEF_DIR ?= $(ECO_SIGNOFF_OUT)/parasitics
ECO_ROUTE ?= 1
ECO_OUT ?= 5_route.odb
ECO_ANTENNA_ROUNDS ?= 3

eco-parasitics:
	test -f $(RESULTS)/5_route.odb || $(MAKE) route
	ls $(ECO_SPEF_DIR)/slow*.spef $(ECO_SPEF_DIR)/fast*.spef > /dev/null 2>&1 || \
	  $(SIGNOFF) --only parasitics -D layout=5_route.odb --out $(ECO_SIGNOFF_OUT)

eco-edit: eco-parasitics
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/scan_chains.tsv $(RESULTS)/5_route.sdc $(ECO_RESULTS)/
	$(ORFS8) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_IN=$(CURDIR)/$(RESULTS)/5_route.odb ECO_SPEF_DIR=$(CURDIR)/$(ECO_SPEF_DIR) \
	  ECO_ROUTE=$(ECO_ROUTE) ECO_OUT=$(ECO_OUT) ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS) \
	  $(if $(ECO_HOLD_PINS_FILE),ECO_HOLD_PINS_FILE=$(ECO_HOLD_PINS_FILE)) $(if $(ECO_STAGE_DELAY_3),ECO_STAGE_DELAY_3=$(ECO_STAGE_DELAY_3)) \
	  $(if $(ECO_CLOCK_EDITS_FILE),ECO_CLOCK_EDITS_FILE=$(ECO_CLOCK_EDITS_FILE)) \
	  $(if $(ECO_MACRO_SLEW_NEAR),ECO_MACRO_SLEW_NEAR=$(ECO_MACRO_SLEW_NEAR)) \
	  $(if $(ECO_NET_LENGTH),ECO_NET_LENGTH=$(ECO_NET_LENGTH)) \
	  $(if $(ECO_STAGE_DELAY_4),ECO_STAGE_DELAY_4=$(ECO_STAGE_DELAY_4)) \
	  $(if $(ECO_TRIAL),ECO_TRIAL=$(ECO_TRIAL)) \
	  $(if $(ECO_SETUP_EDITS_FILE),ECO_SETUP_EDITS_FILE=$(ECO_SETUP_EDITS_FILE))

# the change stage's lists for this layout: hold pins (flow/eco_hold_pins.tcl),
# a clock move (flow/eco_clock.tcl), and the drivers of SRAM inputs within
# about 10% of their slew limit (0.5952 ns at the slow corner)
eco:
	test -f $(ECO_RESULTS)/5_route.odb || $(MAKE) eco-edit \
	  ECO_CLOCK_EDITS_FILE=$(CURDIR)/flow/eco_clock.tcl ECO_MACRO_SLEW_NEAR=0.54
	$(MAKE) finish FLOW_VARIANT=$(ECO_VARIANT)

# a second round on the first round's database and sign-off's extraction
# of it, for setup: sign-off read weak gates on the failing paths with
# slow stages on nets shorter than the first round's 100 um (a nand4_1 at
# 0.88 ns on 54 fF), so a gate's stage is buffered from 40 um of net on
ECO2_VARIANT = eco2
ECO2_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/dsc_chip/$(ECO2_VARIANT)

eco2:
	test -f $(ECO_RESULTS)/6_final.odb || $(MAKE) eco
	test -f $(ECO2_RESULTS)/5_route.odb || $(MAKE) eco-edit FLOW_VARIANT=$(ECO_VARIANT) ECO_VARIANT=$(ECO2_VARIANT) \
	  ECO_SIGNOFF_OUT=build/signoff/eco2_input ECO_HOLD_PINS_FILE=$(CURDIR)/flow/eco2_hold_pins.tcl \
	  ECO_NET_LENGTH=40 ECO_MACRO_SLEW_NEAR=0.54
	$(MAKE) finish FLOW_VARIANT=$(ECO2_VARIANT)

# a third round on the second round's database and sign-off's extraction
# of it: clock tree edits for the clock report's skew (flow/eco3_clock.tcl)
# and data path edits for setup (flow/eco3_setup.tcl)
ECO3_VARIANT = eco3
ECO3_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/dsc_chip/$(ECO3_VARIANT)

eco3:
	test -f $(ECO2_RESULTS)/6_final.odb || $(MAKE) eco2
	test -f $(ECO3_RESULTS)/5_route.odb || $(MAKE) eco-edit FLOW_VARIANT=$(ECO2_VARIANT) ECO_VARIANT=$(ECO3_VARIANT) \
	  ECO_SIGNOFF_OUT=build/signoff/eco3_input ECO_HOLD_PINS_FILE=$(CURDIR)/flow/eco3_hold_pins.tcl \
	  ECO_NET_LENGTH=40 ECO_MACRO_SLEW_NEAR=0.54 ECO_CLOCK_EDITS_FILE=$(CURDIR)/flow/eco3_clock.tcl \
	  ECO_SETUP_EDITS_FILE=$(CURDIR)/flow/eco3_setup.tcl
	$(MAKE) finish FLOW_VARIANT=$(ECO3_VARIANT)

# a fourth round on the third round's database and sign-off's extraction
# of it: data path edits for setup (flow/eco4_setup.tcl) and hold cells on
# three SRAM BIST inputs (flow/eco4_hold_pins.tcl)
ECO4_VARIANT = eco4
ECO4_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/dsc_chip/$(ECO4_VARIANT)

eco4:
	test -f $(ECO3_RESULTS)/6_final.odb || $(MAKE) eco3
	test -f $(ECO4_RESULTS)/5_route.odb || $(MAKE) eco-edit FLOW_VARIANT=$(ECO3_VARIANT) ECO_VARIANT=$(ECO4_VARIANT) \
	  ECO_SIGNOFF_OUT=build/signoff/eco4_input ECO_HOLD_PINS_FILE=$(CURDIR)/flow/eco4_hold_pins.tcl \
	  ECO_NET_LENGTH=40 ECO_MACRO_SLEW_NEAR=0.54 ECO_SETUP_EDITS_FILE=$(CURDIR)/flow/eco4_setup.tcl
	$(MAKE) finish FLOW_VARIANT=$(ECO4_VARIANT)

# a fifth round on the fourth round's database: a diode beside every SRAM
# data input and every gate on an SRAM output wherever a free site lies
# within reach (flow/eco_diodes.tcl, flow/macro_diodes.tcl), with no
# timing edit; the diode nets lose their wires before the incremental
# global route starts, so that it does not read their old tracks as
# taken. The targets left without a diode are listed in the variant's
# reports (macro_diodes_far.txt), the growth of the nets routed again in
# macro_diodes_nets.txt
ECO5_VARIANT = eco5
ECO5_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/dsc_chip/$(ECO5_VARIANT)

eco5:
	test -f $(ECO4_RESULTS)/6_final.odb || $(MAKE) eco4
	test -f $(ECO5_RESULTS)/5_route.odb || { mkdir -p $(ECO5_RESULTS) \
	  && cp $(ECO4_RESULTS)/1_2_yosys.v $(ECO4_RESULTS)/scan_chains.tsv $(ECO4_RESULTS)/5_route.sdc $(ECO5_RESULTS)/ \
	  && $(ORFS8) FLOW_VARIANT=$(ECO5_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco_diodes.tcl RUN_LOG_NAME_STEM=5_4_eco \
	    ECO_IN=$(CURDIR)/$(ECO4_RESULTS)/5_route.odb ECO_OUT=5_route.odb ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS); }
	$(MAKE) finish FLOW_VARIANT=$(ECO5_VARIANT)

# setup slack at the slow corner in the modes that run the core at speed
place-timing:
	for mode in func bist; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl TIMING_ODB=3_place.odb CORNERS=slow \
	    RUN_LOG_NAME_STEM=place_timing_$$mode CONSTRAINTS_MODE=$$mode || exit 1; \
	done

# setup and hold after the tree in every mode, each corner alone
cts-timing:
	for mode in func bist shift; do \
	  for corner in slow fast; do \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl TIMING_ODB=4_cts.odb CORNERS=$$corner \
	      TIMING_PROPAGATED=1 RUN_LOG_NAME_STEM=cts_timing_$${mode}_$$corner CONSTRAINTS_MODE=$$mode || exit 1; \
	  done; \
	done

# setup and hold on the detailed route, before any post-route change, in
# every mode at each corner alone, on the kit's extraction
ROUTED ?= 5_2_1_drt.odb

route-timing:
	$(ORFS8) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=5_2_extract EXTRACT_ODB=$(ROUTED)
	for mode in func bist shift; do \
	  for corner in slow fast; do \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl TIMING_ODB=$(ROUTED) CORNERS=$$corner \
	      TIMING_PROPAGATED=1 TIMING_SPEF=post_route_$$corner.spef \
	      RUN_LOG_NAME_STEM=route_timing_$${mode}_$$corner CONSTRAINTS_MODE=$$mode || exit 1; \
	  done; \
	done

# per-layer capacitance fitted to the kit's extraction of a detailed route
LAYER_RC_ROUND ?= r4

layer-rc:
	mkdir -p build/layer_rc
	$(ORFS) FLOW_VARIANT=$(LAYER_RC_ROUND) run RUN_SCRIPT=$(CURDIR)/scripts/layer_rc.tcl RUN_LOG_NAME_STEM=layer_rc \
	  LAYER_RC_ODB=5_2_1_drt.odb LAYER_RC_SPEF=post_route_slow.spef LAYER_RC_CSV=$(CURDIR)/build/layer_rc/$(LAYER_RC_ROUND).csv \
	  CORNERS=slow CONSTRAINTS_MODE=func
	python3 scripts/layer_rc_fit.py build/layer_rc/$(LAYER_RC_ROUND).csv $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl \
	  > build/layer_rc/layer_rc.tcl
	mv build/layer_rc/layer_rc.tcl flow/layer_rc.tcl

# the first global route of a variant's tree and its timing, without the
# repair (flow/grt_probe.tcl), to judge a routing setting; the stage ends
# with the probe's error on purpose
PROBE_VARIANT ?= probe

grt-probe:
	rm -rf $(FLOW_WORK)/results/ihp-sg13g2/dsc_chip/$(PROBE_VARIANT)
	mkdir -p $(FLOW_WORK)/results/ihp-sg13g2/dsc_chip/$(PROBE_VARIANT)
	ln $(filter-out $(RESULTS)/5_% $(RESULTS)/6_% $(RESULTS)/route.guide,$(wildcard $(RESULTS)/*)) \
	  $(FLOW_WORK)/results/ihp-sg13g2/dsc_chip/$(PROBE_VARIANT)/
	-$(ORFS) FLOW_VARIANT=$(PROBE_VARIANT) do-5_1_grt CORNERS=slow POST_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/grt_probe.tcl
	grep "global route probe, slow" $(FLOW_WORK)/logs/ihp-sg13g2/dsc_chip/$(PROBE_VARIANT)/5_1_grt.log

# CI stops at global placement, without the placer's timing and
# routability modes, which take most of the placement's time
CI_PLACED = 3_3_place_gp.odb

ci-flow:
	$(ORFS) synth
	$(ORFS) do-floorplan
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0
	$(MAKE) check-placed check-floorplan PLACED=$(CI_PLACED) GLOBAL_PLACEMENT=1

PLACED ?= 3_place.odb
GLOBAL_PLACEMENT ?= 0

check-placed:
	for mode in func shift bist; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl PLACED_ODB=$(CURDIR)/$(RESULTS)/$(PLACED) \
	    GLOBAL_PLACEMENT=$(GLOBAL_PLACEMENT) \
	    RUN_LOG_NAME_STEM=check_placed_$$mode CONSTRAINTS_MODE=$$mode || exit 1; \
	done

check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  PLACED_ODB=$(CURDIR)/$(RESULTS)/$(PLACED) GLOBAL_PLACEMENT=$(GLOBAL_PLACEMENT)

clean-flow:
	rm -rf $(FLOW_WORK)/*/ihp-sg13g2/dsc_chip/$(FLOW_VARIANT)

# sign-off and the project's checks
# cores of a sign-off run (pinned, so that runs repeat); SIGNOFF_FLAGS=--record
# renews runs/signoff.csv from a whole run
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=
SIGNOFF = signoff run signoff/dsc_chip.toml -j $(SIGNOFF_JOBS) -D results=$(RESULTS)

.PHONY: ci function early cases signoff signoff-results

function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/function

early:
	$(SIGNOFF) --early $(RESULTS)/$(PLACED) --out build/signoff/early

# the function checks run beside the flow, which takes longest
ci:
	mkdir -p build/signoff
	$(MAKE) function > build/signoff/function.log 2>&1 & pid=$$!; \
	  $(MAKE) ci-flow; flow=$$?; \
	  wait $$pid; function=$$?; \
	  cat build/signoff/function.log; \
	  test $$flow = 0 && test $$function = 0
	$(MAKE) early PLACED=$(CI_PLACED)

cases:
	python3 model/gen_cases.py

# the whole run on the change stage's GDS (its fifth round, make eco5),
# then the project's own checks; each runs whatever the one before gave,
# and any failure fails the target
signoff:
	test -f $(ECO5_RESULTS)/dsc_chip.gds || $(MAKE) eco5
	$(MAKE) signoff-results FLOW_VARIANT=$(ECO5_VARIANT)

# the same on one variant's results (FLOW_VARIANT)
signoff-results:
	status=0; \
	$(SIGNOFF) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) scan-flush NETLIST=$(RESULTS)/6_final.v CHAINS=$(RESULTS)/scan_chains.tsv || status=1; \
	$(MAKE) clock-report ODB=$(RESULTS)/6_final.odb || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) power-compare || status=1; \
	$(MAKE) density GDS=$(RESULTS)/dsc_chip.gds || status=1; \
	$(MAKE) antenna-strict GDS=$(RESULTS)/dsc_chip.gds DEF=$(RESULTS)/6_final.def || status=1; \
	$(MAKE) views || status=1; \
	$(MAKE) ir-compare || status=1; \
	exit $$status

# the layout picture of the README, from the placed database
PICTURE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef \
  $(foreach m,RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(m).lef)

runs/layout_placed.png: $(RESULTS)/3_place.odb scripts/layout_picture.py
	echo 'read_db $(RESULTS)/3_place.odb; write_def build/layout_placed.def' | openroad -no_init -exit
	DEF=build/layout_placed.def PNG=$@ LEFS="$(PICTURE_LEFS)" klayout -zz -r scripts/layout_picture.py

# the routed chip, from the flow's final DEF
runs/layout_routed.png: $(RESULTS)/6_final.def scripts/layout_picture.py
	DEF=$(RESULTS)/6_final.def PNG=$@ LEFS="$(PICTURE_LEFS)" SIZE=1200 klayout -zz -r scripts/layout_picture.py

# the chip after detailed routing, before the repairs that follow it
runs/layout_drt.png: $(RESULTS)/5_2_1_drt.odb scripts/layout_picture.py
	echo 'read_db $(RESULTS)/5_2_1_drt.odb; write_def build/layout_drt.def' | openroad -no_init -exit
	DEF=build/layout_drt.def PNG=$@ LEFS="$(PICTURE_LEFS)" SIZE=1200 klayout -zz -r scripts/layout_picture.py

# the changed chip of the ECO stage, from its final DEF
runs/layout_eco.png: $(ECO_RESULTS)/6_final.def scripts/layout_picture.py
	DEF=$(ECO_RESULTS)/6_final.def PNG=$@ LEFS="$(PICTURE_LEFS)" SIZE=1200 klayout -zz -r scripts/layout_picture.py

# the project's own checks on the layout and netlists
include scripts/scan_flush.mk
include scripts/clock_report.mk
include scripts/checks.mk
include scripts/finish.mk
include scripts/antenna.mk
include scripts/views.mk
include scripts/ir.mk
include scripts/loop_trial.mk
include scripts/post_route.mk
