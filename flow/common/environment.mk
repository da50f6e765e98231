# ============================================================================
# environment.mk : extra targets read beside the ORFS Makefile
# ============================================================================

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

# Repair on the routed database: written as the fill stage of the ECO
# results, or as the global routing stage's database for the flow's
# detailed routing stage; with ECO_ROUTE = none the repairs are only
# reported, a trial that writes no database
.PHONY: flow-eco
flow-eco:
	mkdir -p $(ECO_RESULTS) $(LOG_DIR) $(REPORTS_DIR)
	ECO_RESULTS=$(ECO_RESULTS) ECO_SDC=$(ECO_SDC) \
	  $(OPENROAD_CMD) -no_splash $(ECO_TCL) 2>&1 | tee $(LOG_DIR)/7_eco.log
	@if [ "$(ECO_ROUTE)" = none ]; then grep -q "FLW-0945.*ECO planned" $(LOG_DIR)/7_eco.log; else \
	  grep -q "FLW-0940" $(LOG_DIR)/7_eco.log; fi
	if [ "$(ECO_ROUTE)" = none ]; then true; elif [ "$(ECO_ROUTE)" = flow ]; then test -f $(ECO_RESULTS)/5_1_grt.odb; else \
	  test -f $(ECO_RESULTS)/6_1_fill.odb && cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc; fi
