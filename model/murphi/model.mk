# ==============================================================================
# model.mk : Murphi protocol model runs
# ==============================================================================

MURPHI_DIR     ?= $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MURPHI_BUILD   ?= build/murphi
MURPHI_MODELS  ?= history_protocol dispatch_cycle
MURPHI_THREADS ?= 2
MURPHI_TIMEOUT ?= 300

.PHONY: model
model: $(MURPHI_MODELS:%=$(MURPHI_BUILD)/%.pass)

# ------------------------------------------------------------------------------
# Verifier generation and build
# ------------------------------------------------------------------------------

$(MURPHI_BUILD)/%.c: $(MURPHI_DIR)/%.m
	@command -v rumur > /dev/null || { apt-get update -q && apt-get install -y -q rumur; }
	@command -v rumur > /dev/null || { echo "model: rumur not found"; exit 1; }
	mkdir -p $(MURPHI_BUILD)
	rumur --threads $(MURPHI_THREADS) --deadlock-detection stuttering --output $@ $<

$(MURPHI_BUILD)/%.verifier: $(MURPHI_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# The verifier also fails on a cover property that is never reached, so a
# model that no longer reaches its collision cases fails here too.
$(MURPHI_BUILD)/%.pass: $(MURPHI_BUILD)/%.verifier
	rm -f $@
	timeout $(MURPHI_TIMEOUT) $< > $(MURPHI_BUILD)/$*.log 2>&1 || { tail -n 60 $(MURPHI_BUILD)/$*.log; echo "model: $* failed, see $(MURPHI_BUILD)/$*.log"; exit 1; }
	grep -q "No error found" $(MURPHI_BUILD)/$*.log || { echo "model: $* gave no result"; exit 1; }
	@grep "cover" $(MURPHI_BUILD)/$*.log || true
	@echo "model: $* $$(grep 'rules fired in' $(MURPHI_BUILD)/$*.log | sed 's/^[[:space:]]*//')"
	touch $@

.SECONDARY: $(MURPHI_MODELS:%=$(MURPHI_BUILD)/%.c) $(MURPHI_MODELS:%=$(MURPHI_BUILD)/%.verifier)
