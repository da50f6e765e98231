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
	@echo "make ratio-sweep  workload figure against compression ratio (outside CI)"
	@echo "make place      both levels through detailed placement"
	@echo "make signoff    both levels to GDS, then the whole sign-off"
	@echo "make handoff    the top's views for chip integration, after make signoff"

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
# History fetch latency at the engine ports inside the top
# ----------------------------------------------------------------------------

SRAM_MODELS    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
FETCH_BENCH   := build/fetch_latency
FETCH_SOURCES  = $(addprefix $(SRAM_MODELS)/,RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  RM_IHPSG13_2P_512x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v) \
  tb/dcmp_cell_models.sv rtl/dcmp_pkg.sv $(filter-out rtl/dcmp_pkg.sv,$(wildcard rtl/*.sv)) \
  tb/dcmp_fetch_latency_tb.sv

# FETCH_ARGS passes plusargs to the run (+bound=N)
.PHONY: fetch-latency
fetch-latency:
	@test -d $(SRAM_MODELS) || { echo "fetch-latency: no SRAM models in $(SRAM_MODELS)"; exit 1; }
	@mkdir -p $(FETCH_BENCH)
	verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --top-module dcmp_fetch_latency_tb --Mdir $(FETCH_BENCH) -o dcmp_fetch_latency_tb \
	  $(FETCH_SOURCES) > $(FETCH_BENCH)/build.log 2>&1 || { tail -30 $(FETCH_BENCH)/build.log; exit 1; }
	$(FETCH_BENCH)/dcmp_fetch_latency_tb $(FETCH_ARGS)

# ----------------------------------------------------------------------------
# Workload figure against compression ratio (outside CI)
# ----------------------------------------------------------------------------

SWEEP_BENCH   := build/ratio_sweep
SWEEP_SOURCES  = $(filter-out tb/dcmp_fetch_latency_tb.sv,$(FETCH_SOURCES)) tb/dcmp_tb.sv

.PHONY: ratio-sweep
ratio-sweep:
	@test -d $(SRAM_MODELS) || { echo "ratio-sweep: no SRAM models in $(SRAM_MODELS)"; exit 1; }
	@mkdir -p $(SWEEP_BENCH)
	verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --top-module dcmp_tb --Mdir $(SWEEP_BENCH)/obj -o dcmp_tb \
	  $(SWEEP_SOURCES) > $(SWEEP_BENCH)/build.log 2>&1 || { tail -30 $(SWEEP_BENCH)/build.log; exit 1; }
	$(PYTHON) model/ratio_sweep.py --bench $(SWEEP_BENCH)/obj/dcmp_tb --directory $(SWEEP_BENCH)

# ----------------------------------------------------------------------------
# Flow, one level at a time
# ----------------------------------------------------------------------------

# Placement, tree and routing results depend on the thread count, so each
# level runs at a fixed one: the engine at 6 threads, the top at 8, beside
# each other on the 15 cores
THREADS_dcmp_engine := 6
THREADS_dcmp_top    := 8

# The top's routing stage runs alone once the engine is done, and its
# detailed routing is most of the top's run: 14 threads, one core left over.
# The ECO stage routes every net again in each round, at the same count.
ROUTE_THREADS_dcmp_engine := 6
ROUTE_THREADS_dcmp_top    := 14

FLOW = $(MAKE) --no-print-directory -f flow/flow.mk ENGINE_VIEWS=$(ENGINE_VIEWS)

# The top reads the engine's views: routed ones by default, placed ones in
# CI, and those of the ECO stage with ENGINE_SOURCE = eco
ENGINE_SOURCE ?= 6_final
ENGINE_VIEWS   = $(CURDIR)/build/dcmp_engine/$(if $(filter 6_%,$(ENGINE_SOURCE)),abstract,abstract_$(ENGINE_SOURCE))

.PHONY: tech synth-% place-% cts-% route-% finish-% eco-% eco-patch-% abstract-% ci-place-% early-% early-synth-%
tech:
	$(FLOW) tech

synth-%:
	$(FLOW) LEVEL=$* NUM_CORES=$(THREADS_$*) flow-synth

place-%:
	$(FLOW) LEVEL=$* NUM_CORES=$(THREADS_$*) flow-place

cts-%: place-%
	$(FLOW) LEVEL=$* NUM_CORES=$(THREADS_$*) flow-cts

route-%: cts-%
	$(FLOW) LEVEL=$* NUM_CORES=$(ROUTE_THREADS_$*) flow-route

finish-%: route-%
	$(FLOW) LEVEL=$* NUM_CORES=$(THREADS_$*) flow-finish

# Each stage's key leaves the thread count out, so every stage is built by
# its own target at its own count: the ECO stage after finish-%, which
# builds the routing at ROUTE_THREADS (without it, `make signoff` had
# flow.mk build every stage of the top at 8 threads)
eco-%: finish-%
	$(FLOW) LEVEL=$* NUM_CORES=$(ROUTE_THREADS_$*) flow-eco

# The ECO stage's patch alone, on its rounds as they stand (no key is
# checked: for a change to the patch only)
eco-patch-%:
	$(FLOW) LEVEL=$* NUM_CORES=$(ROUTE_THREADS_$*) flow-eco-patch-only

abstract-%:
	$(FLOW) LEVEL=$* NUM_CORES=$(THREADS_$*) abstract ABSTRACT_SOURCE=$(ENGINE_SOURCE)

ci-place-%:
	$(FLOW) LEVEL=$* NUM_CORES=$(THREADS_$*) ci-place

early-%:
	$(FLOW) LEVEL=$* NUM_CORES=$(THREADS_$*) ci-early

# Early checks on the synthesized netlist, for a level that CI does not place
early-synth-%: synth-%
	$(SIGNOFF) run signoff/$*.toml --early build/$*/results/1_2_yosys.v -j $(JOBS)

synth-dcmp_top place-dcmp_top cts-dcmp_top route-dcmp_top finish-dcmp_top eco-dcmp_top ci-place-dcmp_top early-dcmp_top: abstract-dcmp_engine

# The top's GDS takes the engine's
finish-dcmp_top eco-dcmp_top: finish-dcmp_engine

# The final layout of each level: the engine's finish stage, and the top's
# ECO stage, which repairs the routed top on its extracted wires
FINAL_dcmp_engine := build/dcmp_engine/results
FINAL_dcmp_top    := build/dcmp_top/eco/results

.PHONY: place
place: place-dcmp_engine place-dcmp_top

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------

.PHONY: ci
ci: model-test
	$(PYTHON) model/gen_cases.py --check
	$(MAKE) bench-dcmp_engine bench-dcmp_top
	$(MAKE) fetch-latency
	$(MAKE) reset-x
	$(MAKE) ci-place-dcmp_engine early-dcmp_engine
	$(MAKE) early-synth-dcmp_top ENGINE_SOURCE=3_place

# ----------------------------------------------------------------------------
# Own checks on the final layouts
# ----------------------------------------------------------------------------

# What signoff leaves out: scan shift through every chain, flat timing across
# the engine boundary, clock-tree slew and SRAM clock advance, TopMetal2
# spacing, the layer-RC correlation, the stage margins and the floorplan
# figures. Each target fails on a miss.
CHECKS      := build/checks
KIT_PYTHON  ?= $(or $(PYTHON_EXE),python3)
MODES       := func shift
ENGINE_OUT  := build/signoff/dcmp_engine
TOP_OUT     := build/signoff/dcmp_top

# Sign-off's extracted parasitics of a level and corner (slow, typ, fast)
SPEF = $$(ls build/signoff/$(1)/parasitics/$(2)_*.spef)

.PHONY: checks check-scan check-flat check-slew check-tm2 check-antenna check-rc-% check-margins-% check-clock-% check-floorplan-%
CHECK_TARGETS := check-scan check-flat check-slew check-tm2 check-antenna reset-x \
  check-rc-dcmp_engine check-rc-dcmp_top check-margins-dcmp_engine check-margins-dcmp_top \
  check-clock-dcmp_engine check-clock-dcmp_top check-floorplan-dcmp_engine check-floorplan-dcmp_top
checks: $(CHECK_TARGETS)

check-scan:
	$(PYTHON) scripts/scan_shift.py $(FINAL_dcmp_engine)/6_final.odb \
	  build/dcmp_engine/reports/scan_chains.txt --work $(CHECKS)/scan/dcmp_engine
	$(PYTHON) scripts/scan_shift.py $(FINAL_dcmp_top)/6_final.odb \
	  build/dcmp_top/reports/scan_chains.txt --work $(CHECKS)/scan/dcmp_top \
	  --block build/dcmp_engine/abstract/dcmp_engine_typ.lib build/dcmp_engine/reports/scan_chains.txt

check-flat:
	@set -e; for corner in slow fast; do for mode in $(MODES); do \
	  CORNER=$$corner MODE=$$mode \
	  TOP_NETLIST=$(TOP_OUT)/layout/final.v TOP_SPEF=$(call SPEF,dcmp_top,$${corner}) \
	  ENGINE_NETLIST=$(ENGINE_OUT)/layout/final.v ENGINE_SPEF=$(call SPEF,dcmp_engine,$${corner}) \
	  sta -no_init -no_splash -exit -threads 4 scripts/flat_timing.tcl; done; done

check-slew:
	@set -e; for corner in slow typ fast; do for mode in $(MODES); do \
	  name=$$(echo $$corner | sed s/typ/typical/); \
	  CORNER=$$name MODE=$$mode ODB=$(FINAL_dcmp_engine)/6_final.odb \
	  SPEF=$(call SPEF,dcmp_engine,$${corner}) SDC=flow/dcmp_engine/dcmp_engine.sdc \
	  REPORT_DIR=$(CHECKS)/slew/dcmp_engine \
	  openroad -no_init -no_splash -exit -threads 4 scripts/clock_slew.tcl; \
	  CORNER=$$name MODE=$$mode ODB=$(FINAL_dcmp_top)/6_final.odb \
	  SPEF=$(call SPEF,dcmp_top,$${corner}) SDC=flow/dcmp_top/dcmp_top.sdc \
	  MACRO_LIBS=build/dcmp_engine/abstract/dcmp_engine_$$corner.lib REPORT_DIR=$(CHECKS)/slew/dcmp_top \
	  openroad -no_init -no_splash -exit -threads 4 scripts/clock_slew.tcl; done; done

check-tm2:
	$(KIT_PYTHON) scripts/check_tm2_spacing.py --gds $(FINAL_dcmp_top)/6_final.gds --top dcmp_top

# The top's GDS, engines included, by the kit's antenna deck with only diodes
# counted as protection (about 45 minutes)
check-antenna:
	$(PYTHON) scripts/antenna_strict.py --gds $(FINAL_dcmp_top)/6_final.gds --top dcmp_top \
	  --work $(CHECKS)/antenna/dcmp_top

check-rc-%:
	$(PYTHON) scripts/rc_correlation.py --environment build/$*/stamps/orfs.env \
	  --odb $(FINAL_$*)/6_final.odb --spef $(call SPEF,$*,slow) --out $(CHECKS)/rc/$*

check-margins-%:
	$(PYTHON) scripts/stage_margins.py --environment build/$*/stamps/orfs.env --results build/$*/results \
	  --signoff $(FINAL_$*)/6_final.odb \
	  --spef $(call SPEF,$*,slow) --margins flow/common/stage_margins.tsv --out $(CHECKS)/margins/$*

# Pin sides, supply-pin layers, keep-out, macros and scan chains of the
# placed level against flow/LEVEL/floorplan_rules.toml
check-floorplan-%:
	$(FLOW) LEVEL=$* NUM_CORES=$(THREADS_$*) check-floorplan

check-clock-%:
	CHECK_ENVIRONMENT=build/$*/stamps/orfs.env CHECK_ODB=$(FINAL_$*)/6_final.odb \
	  CHECK_SPEF=$(call SPEF,$*,slow) CHECK_OUT=$(CHECKS)/clock/$* \
	  openroad -no_init -no_splash -threads 4 -exit scripts/clock_floorplan_report.tcl

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The engine's sign-off first: the top's lvs and levels checks read the
# engine's finished run on the same GDS (run side by side in top-route-10,
# they found none and failed). Then the top's sign-off and the strict
# antenna check, which reads only the top's GDS, side by side; the other
# checks read sign-off's parasitics and follow. signoff-LEVEL alone runs
# one level's sign-off on what is built.
LATE_CHECKS := $(filter-out check-antenna,$(CHECK_TARGETS))

.PHONY: signoff signoff-dcmp_engine signoff-dcmp_top
signoff: eco-dcmp_top
	@status=0; \
	$(MAKE) signoff-dcmp_engine || status=1; \
	$(MAKE) -k -j 2 signoff-dcmp_top check-antenna || status=1; \
	$(MAKE) -k -j 3 $(LATE_CHECKS) || status=1; \
	exit $$status

signoff-dcmp_engine signoff-dcmp_top: signoff-%:
	$(SIGNOFF) run signoff/$*.toml -j $(JOBS)

# ----------------------------------------------------------------------------
# Hand-off views of the top
# ----------------------------------------------------------------------------

# The top's final layout as chip integration takes it: GDS, abstract LEF,
# netlist, and for each corner a Liberty view timed on sign-off's extraction
# of that corner, that extraction and the constraints of both modes. Made
# from what is built and signed off, so the top's sign-off must have run on
# the same layout. The commit is read in the checkout: build/ may be a link
# to a folder outside it, where git finds no repository (the MANIFEST of
# top-route-11's first run named no commit).
HANDOFF := build/handoff

.PHONY: handoff
handoff:
	@test -f $(FINAL_dcmp_top)/6_final.gds || { echo "handoff: no final top in $(FINAL_dcmp_top)"; exit 1; }
	@for corner in slow typ fast; do ls $(TOP_OUT)/parasitics/$${corner}_*.spef >/dev/null || \
	  { echo "handoff: no sign-off parasitics of the $$corner corner in $(TOP_OUT)"; exit 1; }; done
	$(FLOW) LEVEL=dcmp_top NUM_CORES=$(THREADS_dcmp_top) abstract ABSTRACT_SOURCE=eco \
	  ABSTRACT_SPEF_DIR=$(CURDIR)/$(TOP_OUT)/parasitics
	$(FLOW) LEVEL=dcmp_top NUM_CORES=$(THREADS_dcmp_top) handoff-sdc HANDOFF_DIR=$(CURDIR)/$(HANDOFF)
	cp $(FINAL_dcmp_top)/6_final.gds $(HANDOFF)/dcmp_top.gds
	cp $(FINAL_dcmp_top)/6_final.v $(HANDOFF)/dcmp_top.v
	cp build/dcmp_top/abstract_eco/dcmp_top.lef build/dcmp_top/abstract_eco/dcmp_top_*.lib $(HANDOFF)/
	for corner in slow typ fast; do cp $$(ls $(TOP_OUT)/parasitics/$${corner}_*.spef) $(HANDOFF)/dcmp_top_$$corner.spef; done
	commit=$$(git rev-parse --short HEAD) && cd $(HANDOFF) && { echo "# dcmp_top hand-off views, commit $$commit"; \
	  sha256sum dcmp_top.gds dcmp_top.v dcmp_top.lef dcmp_top_*.lib dcmp_top_*.spef dcmp_top_*.sdc; } > MANIFEST
	@echo "handoff: $(HANDOFF)/MANIFEST"
