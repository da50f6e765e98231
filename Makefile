# ============================================================================
# Makefile : Kohat-DCMP build, checks and sign-off
# ============================================================================

PYTHON  ?= python3
LEVELS  := dcmp_engine dcmp_top
JOBS    ?= 4
SIGNOFF := signoff

.DEFAULT_GOAL := help

.PHONY: help
help:
	@echo "make ci         checks of every landing (the README's test command)"
	@echo "make ci-place-dcmp_top   the top through placement with its checks"
	@echo "make cases      regenerate tests/cases from the reference model"
	@echo "make model      Murphi protocol models (rumur, outside CI)"
	@echo "make place      both levels through detailed placement"
	@echo "make signoff    both levels to GDS, then the whole sign-off"

# ----------------------------------------------------------------------------
# Reference model and cases
# ----------------------------------------------------------------------------

.PHONY: cases model-test
cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'

-include model/murphi/model.mk

# ----------------------------------------------------------------------------
# Function: lock, design, bench and mutants of each level
# ----------------------------------------------------------------------------

.PHONY: bench-%
bench-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/$*.function

.PHONY: reset-x
reset-x:
	sh scripts/reset_x_check.sh

# ----------------------------------------------------------------------------
# Flow, one level at a time
# ----------------------------------------------------------------------------

FLOW = $(MAKE) --no-print-directory -f flow/flow.mk

.PHONY: tech synth-% place-% route-% finish-% abstract-% ci-place-% early-% early-synth-%
tech:
	$(FLOW) tech

synth-%:
	$(FLOW) LEVEL=$* flow-synth

place-%:
	$(FLOW) LEVEL=$* flow-place

route-%:
	$(FLOW) LEVEL=$* flow-route

finish-%:
	$(FLOW) LEVEL=$* flow-finish

abstract-%:
	$(FLOW) LEVEL=$* abstract

ci-place-%:
	$(FLOW) LEVEL=$* ci-place

early-%:
	$(FLOW) LEVEL=$* ci-early

# Early checks on the synthesized netlist, for a level that CI does not place
early-synth-%: synth-%
	$(SIGNOFF) run signoff/$*.toml --early build/$*/results/1_2_yosys.v -j $(JOBS)

# The top reads the engine's views
synth-dcmp_top place-dcmp_top ci-place-dcmp_top early-dcmp_top: abstract-dcmp_engine

.PHONY: place
place: place-dcmp_engine place-dcmp_top

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------

.PHONY: ci
ci: model-test
	$(PYTHON) model/gen_cases.py --check
	$(MAKE) bench-dcmp_engine bench-dcmp_top
	$(MAKE) reset-x
	$(MAKE) ci-place-dcmp_engine early-dcmp_engine
	$(MAKE) early-synth-dcmp_top

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

.PHONY: signoff
signoff: finish-dcmp_engine
	$(MAKE) abstract-dcmp_engine ABSTRACT_SOURCE=6_final
	$(MAKE) finish-dcmp_top
	$(SIGNOFF) run signoff/dcmp_engine.toml -j $(JOBS)
	$(SIGNOFF) run signoff/dcmp_top.toml -j $(JOBS)
	$(MAKE) reset-x
