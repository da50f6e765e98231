# ============================================================================
# environment.mk : extra targets read beside the ORFS Makefile
# ============================================================================

PATCH_STEPS = $(PROJECT_ROOT)/flow/common

# Variables as ORFS exports them to its tools
.PHONY: flow-environment
flow-environment:
	@env -0 > $(FLOW_ENVIRONMENT)

# One abstract session for one corner
.PHONY: flow-abstract
flow-abstract:
	mkdir -p $(LOG_DIR)
	ABSTRACT_CORNER=$(ABSTRACT_CORNER) ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) ABSTRACT_ODB=$(ABSTRACT_ODB) ABSTRACT_DIR=$(ABSTRACT_DIR) \
	  $(OPENROAD_CMD) -no_splash $(ABSTRACT_TCL) 2>&1 | tee $(LOG_DIR)/abstract_$(ABSTRACT_CORNER).log

# One mode and corner of the hand-off constraints
.PHONY: flow-handoff-sdc
flow-handoff-sdc:
	mkdir -p $(LOG_DIR)
	HANDOFF_MODE=$(HANDOFF_MODE) HANDOFF_CORNER=$(HANDOFF_CORNER) HANDOFF_ODB=$(HANDOFF_ODB) \
	  HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_OUT=$(HANDOFF_OUT) \
	  $(OPENROAD_CMD) -no_splash $(PATCH_STEPS)/handoff_sdc.tcl 2>&1 | tee $(LOG_DIR)/handoff_$(HANDOFF_MODE)_$(HANDOFF_CORNER).log

# Repair on the routed database: written as the fill stage of the ECO
# results, or as the global routing stage's database for the flow's
# detailed routing stage; with ECO_ROUTE = none the repairs are only
# reported, a trial that writes no database; with ECO_ROUTE = held the
# touched nets alone are routed after the session, every other wire held
.PHONY: flow-eco
flow-eco:
	mkdir -p $(ECO_RESULTS) $(LOG_DIR) $(REPORTS_DIR)
	ECO_RESULTS=$(ECO_RESULTS) ECO_SDC=$(ECO_SDC) \
	  $(OPENROAD_CMD) -no_splash $(ECO_TCL) 2>&1 | tee $(LOG_DIR)/7_eco.log
	@if [ "$(ECO_ROUTE)" = none ]; then grep -q "FLW-0945.*ECO planned" $(LOG_DIR)/7_eco.log; else \
	  grep -q "FLW-0940" $(LOG_DIR)/7_eco.log; fi
	if [ "$(ECO_ROUTE)" = none ]; then true; elif [ "$(ECO_ROUTE)" = flow ]; then test -f $(ECO_RESULTS)/5_1_grt.odb; \
	elif [ "$(ECO_ROUTE)" = held ]; then test -f $(ECO_RESULTS)/7_eco_held.def; else \
	  test -f $(ECO_RESULTS)/6_1_fill.odb && cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc; fi
	@if [ "$(ECO_ROUTE)" = held ]; then set -e; rm -f $(ECO_RESULTS)/7_eco_routed.def $(ECO_RESULTS)/5_2_route.odb; \
	  ECO_HELD_DEF=$(ECO_RESULTS)/7_eco_held.def ECO_HELD_NETS=$(ECO_RESULTS)/7_eco_nets.txt \
	    ECO_ROUTED_DEF=$(ECO_RESULTS)/7_eco_routed.def ECO_WIRES_DEF=$(RESULTS_DIR)/6_final.def \
	    $(OPENROAD_CMD) -no_splash -python $(PATCH_STEPS)/eco_held_route.py 2>&1 | tee $(LOG_DIR)/7_eco_route.log; \
	  test -f $(ECO_RESULTS)/7_eco_routed.def; \
	  ECO_HELD_ODB=$(ECO_RESULTS)/7_eco_held.odb ECO_HELD_DEF=$(ECO_RESULTS)/7_eco_held.def \
	    ECO_ROUTED_DEF=$(ECO_RESULTS)/7_eco_routed.def ECO_MERGED_ODB=$(ECO_RESULTS)/5_2_route.odb \
	    ECO_WIRES_DEF=$(RESULTS_DIR)/6_final.def \
	    $(OPENROAD_CMD) -no_splash -python $(PATCH_STEPS)/eco_held_merge.py 2>&1 | tee $(LOG_DIR)/7_eco_merge.log; \
	  test -f $(ECO_RESULTS)/5_2_route.odb; fi

# Patch after the rounds: one buffer on each net of ECO_PATCH_NETS and on
# each pin of ECO_PATCH_PINS, and those nets routed with every other wire
# held (eco_patch.tcl, eco_held_route.py, eco_held_merge.py); written as the
# detailed routing stage's database, for the flow's fill, report and GDS.
# A list set to auto is picked from the last round first
# (eco_patch_pick.tcl); if nothing is picked, only 7_patch_none is written.
.PHONY: flow-eco-patch
flow-eco-patch:
	mkdir -p $(ECO_RESULTS) $(LOG_DIR) $(REPORTS_DIR)
	rm -f $(ECO_RESULTS)/7_patch_held.def $(ECO_RESULTS)/7_patch_routed.def $(ECO_RESULTS)/5_2_route.odb \
	  $(ECO_RESULTS)/7_patch_pick.tcl $(ECO_RESULTS)/7_patch_none
	@if [ "$(ECO_PATCH_NETS)" = auto ] || [ "$(ECO_PATCH_PINS)" = auto ]; then \
	  ECO_RESULTS=$(ECO_RESULTS) ECO_SDC=$(ECO_SDC) ECO_CORNER_CAPACITANCE="$(ECO_CORNER_CAPACITANCE)" \
	    ECO_PATCH_LEAD_MAX=$(ECO_PATCH_LEAD_MAX) ECO_CLOCK_CHECK=$(PROJECT_ROOT)/scripts/clock_slew.tcl \
	    $(OPENROAD_CMD) -no_splash $(PATCH_STEPS)/eco_patch_pick.tcl 2>&1 | tee $(LOG_DIR)/7_patch_pick.log; \
	  test -f $(ECO_RESULTS)/7_patch_pick.tcl; fi
	ECO_RESULTS=$(ECO_RESULTS) ECO_PATCH_NETS="$(ECO_PATCH_NETS)" ECO_PATCH_MASTER=$(ECO_PATCH_MASTER) \
	  ECO_PATCH_PINS="$(ECO_PATCH_PINS)" ECO_PATCH_PIN_MASTER=$(ECO_PATCH_PIN_MASTER) ECO_ROUTE_DRC=$(ECO_ROUTE_DRC) \
	  ECO_PATCH_SPLIT_LENGTH=$(ECO_PATCH_SPLIT_LENGTH) \
	  $(OPENROAD_CMD) -no_splash $(PATCH_STEPS)/eco_patch.tcl 2>&1 | tee $(LOG_DIR)/7_patch.log
	@if [ -f $(ECO_RESULTS)/7_patch_none ]; then echo "ECO patch: nothing to patch"; else set -e; \
	  test -f $(ECO_RESULTS)/7_patch_held.def; \
	  ECO_HELD_DEF=$(ECO_RESULTS)/7_patch_held.def ECO_HELD_NETS=$(ECO_RESULTS)/7_patch_nets.txt \
	    ECO_ROUTED_DEF=$(ECO_RESULTS)/7_patch_routed.def \
	    $(OPENROAD_CMD) -no_splash -python $(PATCH_STEPS)/eco_held_route.py 2>&1 | tee $(LOG_DIR)/7_patch_route.log; \
	  test -f $(ECO_RESULTS)/7_patch_routed.def; \
	  ECO_HELD_ODB=$(ECO_RESULTS)/7_patch_held.odb ECO_HELD_DEF=$(ECO_RESULTS)/7_patch_held.def \
	    ECO_ROUTED_DEF=$(ECO_RESULTS)/7_patch_routed.def ECO_MERGED_ODB=$(ECO_RESULTS)/5_2_route.odb \
	    $(OPENROAD_CMD) -no_splash -python $(PATCH_STEPS)/eco_held_merge.py 2>&1 | tee $(LOG_DIR)/7_patch_merge.log; \
	  test -f $(ECO_RESULTS)/5_2_route.odb; \
	  cp $(RESULTS_DIR)/5_1_grt.sdc $(ECO_RESULTS)/5_1_grt.sdc; fi
