export DESIGN_NAME = dsc_chip
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# synthesis
export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/dsc_pkg.sv \
  $(filter-out %/dsc_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ICH_EVALUATORS ?= 48
export VERILOG_TOP_PARAMS = ICH_EVALUATORS $(ICH_EVALUATORS)
export SDC_FILE = $(FLOW_DIR)/constraints/dsc_chip.sdc
export CONSTRAINTS_DIR = $(FLOW_DIR)/constraints
export CONSTRAINTS_MODE ?= func
export LIB_FILES = $(SLOW_LIB_FILES)
export ABC_CLOCK_PERIOD_IN_PS = 9434
export ABC_AREA = 1

# the pads are instantiated in the RTL and must never serve as buffers
export DONT_USE_CELLS += sg13g2_IOPad*

# memories from the kit, with both sign-off corners
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_1024x32_c2_bm_bist \
        RM_IHPSG13_2P_256x32_c2_bm_bist \
        RM_IHPSG13_2P_1024x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export CORNERS = slow fast
export NUM_CORES = 4

# floorplan
export TARGET_UTILIZATION = 53

# the outline fixed at RTL freeze: 53% of the synthesized cells and macros
# there gave a 2,315 um core and a 3,015 um die
export CORE_SIDE_UM = 2315
export CORE_TO_PAD_GAP = 30
export MACRO_HALO = 40
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_size.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pad_ring.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export REMOVE_ABC_BUFFERS = 1
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/routing_layers.tcl
export PDN_TCL = $(FLOW_DIR)/power_grid.tcl

# placement: the pixel capture registers are held at the pixel clock pad,
# and the memory read registers in front of their macro's pins, during
# global placement. A region for the loop's cells stops the timing-driven
# placer (RSZ-2008 in its buffering), so flow/loop_region.tcl is left out.
export DONT_BUFFER_PORTS = 1
export PLACE_DENSITY = 0.62
export HOLD_SLACK_MARGIN = 0.03
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/register_anchors.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/register_anchors_release.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/resize_pre.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/clock_cells_dont_touch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/connect_supplies.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/connect_supplies.tcl

# routing: signals on Metal2 to Metal5, supplies on the top metals
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# clock nets on the two upper signal layers, whose resistance is a quarter
# of Metal2's: on Metal2 to Metal5 the global route gave the fourth round's
# pixel tree a 1.09 ns wire on one branch, -1.506 ns of hold at the pixel
# inputs and -2.787 ns of setup; on Metal4 and Metal5, 0.64 ns, -0.531 ns
# and -2.554 ns, without overflow (make grt-probe)
export CLOCK_ROUTING_LAYERS ?= Metal4-$(MAX_ROUTING_LAYER)

# wire parasitics of the estimates: the platform's per-layer values, or
# with LAYER_RC = fit the capacitance fitted to the kit's extraction of the
# fourth round's detailed route (flow/layer_rc.tcl, make layer-rc). The
# platform's Metal5 value is less than half the extracted one, and the
# fourth round's global route read its worst net at 0.23 pF for 0.43.
# The fitted values are the default: the fourth round's sign-off run found
# 105 slew and 42 capacitance misses at the slow corner on long upper-layer
# nets that every repair before detailed routing had seen at about half
# their load
LAYER_RC ?= fit
ifeq ($(LAYER_RC),fit)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl
endif

# clock tree: clock roots beside their pads and the scan chains first; the
# repair after the tree runs in its own sessions (flow/repair_mode.tcl)
# the stage metrics' report_checks did not end after the tree (stopped
# after 11 minutes) once the clock muxes were fixed cells; the flow's
# own timing reports stand in for them
export SKIP_REPORT_METRICS = 1
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 300
export CTS_CLUSTER_DIAMETER = 100
# CTS_ARGS replaces the tree builder's settings, and its own trunk repair
# is left out, since post_cts.tcl buffers the trunks itself
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) -distance_between_buffers $(CTS_BUF_DISTANCE)
export CLOCK_TRUNK_WIRE = 800
export FLOW_HOOKS = $(FLOW_DIR)
export CTS_SETUP_PASSES ?= 10
export CTS_TNS_END_PERCENT ?= 20

# global routing with per-layer room for pin access, then repair of the
# design rules and of timing on the global route's parasitics, which see
# the detours round the SRAMs that the placement estimate leaves out, and
# the whole global route again (flow/global_route_repair.tcl; the stock
# repair's incremental route has no congestion iterations). Antennas are
# repaired on the global route, ahead of the decap cells that fill the free
# rows, and again after detailed routing (flow/antennas.tcl)
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_repair.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_ANTENNA_REPAIR = 1
export GRT_ANTENNA_ITERATIONS = 5
export GRT_SETUP_MARGIN ?= 0.0
export GRT_TNS_END_PERCENT ?= 20
export GRT_HOLD_REPAIR ?= 0
export GRT_HOLD_MARGIN ?= 0.05
# a second setup repair on the second global route's parasitics, its
# changes routed incrementally (flow/global_route_repair.tcl); the worst 5%
# of the failing endpoints only, since it follows a full repair
export GRT_SECOND_REPAIR ?= 1
export GRT_SECOND_TNS_END_PERCENT ?= 5

# decap cells before detailed routing, where they break no Metal1 rule
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/decaps.tcl

# filler cells without decaps, which break Metal1 spacing; the fill of
# every layer goes into the GDS with the seal ring (scripts/finish_gds.py)
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export USE_FILL = 0
