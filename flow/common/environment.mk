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
	ABSTRACT_CORNER=$(ABSTRACT_CORNER) ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) ABSTRACT_DIR=$(ABSTRACT_DIR) \
	  $(OPENROAD_CMD) -no_splash $(ABSTRACT_TCL) 2>&1 | tee $(LOG_DIR)/abstract_$(ABSTRACT_CORNER).log
