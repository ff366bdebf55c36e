# repair after detailed routing: slew and capacitance at the corners'
# extracted parasitics (flow/extract.tcl), then antenna diodes; the hold
# sessions' changes and these are routed together from the existing wires
# (flow/post_route.tcl), at the detailed route's 12 threads
ORFS6 = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
  FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=6

POST_ROUTE_IN ?= 5_2_1_drt.odb
POST_ROUTE_OUT ?= 5_2_route.odb
POST_ROUTE_SLEW_MARGIN ?= 10
POST_ROUTE_CAP_MARGIN ?= 10

.PHONY: post-route

post-route:
	$(ORFS12) run RUN_SCRIPT=$(CURDIR)/flow/post_route.tcl RUN_LOG_NAME_STEM=5_2_2_post_route \
	  POST_ROUTE_IN=$(POST_ROUTE_IN) POST_ROUTE_OUT=$(POST_ROUTE_OUT) \
	  POST_ROUTE_SLEW_MARGIN=$(POST_ROUTE_SLEW_MARGIN) POST_ROUTE_CAP_MARGIN=$(POST_ROUTE_CAP_MARGIN) ANTENNA_ROUNDS=$(ANTENNA_ROUNDS)

# hold at each corner on the extracted parasitics, one corner a session
# with every mode
.PHONY: post-route-hold

POST_ROUTE_HOLD = $(ORFS6) run RUN_SCRIPT=$(CURDIR)/flow/post_route_hold.tcl SCAN_EN_FREE=1

# hold margins on the project's extraction: the fourth round's fast session
# reached +0.031 ns where sign-off's extraction read -0.081 ns on the same
# path, a difference of 0.11 ns, which the fast margin covers
POST_ROUTE_HOLD_MARGIN_FAST ?= 0.15
POST_ROUTE_HOLD_MARGIN_SLOW ?= 0.05

post-route-hold:
	$(POST_ROUTE_HOLD) RUN_LOG_NAME_STEM=5_2_2_hold_fast POST_ROUTE_HOLD_MARGIN=$(POST_ROUTE_HOLD_MARGIN_FAST) \
	  CORNERS=fast REPAIR_MODES="func bist shift" POST_ROUTE_IN=$(POST_ROUTE_IN) POST_ROUTE_OUT=5_2_2_hold_fast.odb
	$(POST_ROUTE_HOLD) RUN_LOG_NAME_STEM=5_2_3_hold_slow POST_ROUTE_HOLD_MARGIN=$(POST_ROUTE_HOLD_MARGIN_SLOW) \
	  CORNERS=slow REPAIR_MODES="func bist shift" POST_ROUTE_IN=5_2_2_hold_fast.odb POST_ROUTE_OUT=5_2_3_hold_slow.odb

# setup at the slow corner on the extracted parasitics, in func and bist
.PHONY: post-route-setup

POST_ROUTE_TNS_END_PERCENT ?= 20
POST_ROUTE_SETUP_MARGIN ?= 0.15

post-route-setup:
	$(ORFS6) run RUN_SCRIPT=$(CURDIR)/flow/post_route_setup.tcl RUN_LOG_NAME_STEM=5_2_2_setup_slow \
	  CORNERS=slow REPAIR_MODES="func bist" POST_ROUTE_IN=$(POST_ROUTE_IN) POST_ROUTE_OUT=$(POST_ROUTE_OUT) \
	  POST_ROUTE_TNS_END_PERCENT=$(POST_ROUTE_TNS_END_PERCENT) POST_ROUTE_SETUP_MARGIN=$(POST_ROUTE_SETUP_MARGIN) \
	  POST_ROUTE_SLEW_MARGIN=$(POST_ROUTE_SLEW_MARGIN) POST_ROUTE_CAP_MARGIN=$(POST_ROUTE_CAP_MARGIN)
