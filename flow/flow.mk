# ============================================================================
# flow.mk : ORFS stages of one level, tracked by content
# ============================================================================

# Each stage of LEVEL runs ORFS into build/LEVEL and keeps its databases there.
# A stage runs again only when its key changes: the key hashes the stage's
# ORFS variables, the files they name and the key of the stage before, so an
# edit reruns the flow from the first stage that reads it.

LEVEL        ?= dcmp_engine
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_ROOT   ?= $(PROJECT_ROOT)/build
LEVEL_DIR    ?= $(BUILD_ROOT)/$(LEVEL)
TECH_HOME    ?= $(BUILD_ROOT)/tech
LEVEL_CONFIG ?= $(PROJECT_ROOT)/flow/$(LEVEL)/config.mk
NUM_CORES    ?= 4
PYTHON       ?= $(or $(PYTHON_EXE),python3)
OPENROAD     ?= openroad

$(if $(and $(FLOW_HOME),$(PDK_ROOT)),,$(error FLOW_HOME and PDK_ROOT must name the installed ORFS and PDK))

STAMPS       := $(LEVEL_DIR)/stamps
RESULTS      := $(LEVEL_DIR)/results

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LEVEL_CONFIG) PROJECT_ROOT=$(PROJECT_ROOT) TECH_HOME=$(TECH_HOME) \
  WORK_HOME=$(LEVEL_DIR) RESULTS_DIR=$(RESULTS) LOG_DIR=$(LEVEL_DIR)/logs \
  REPORTS_DIR=$(LEVEL_DIR)/reports OBJECTS_DIR=$(LEVEL_DIR)/objects \
  NUM_CORES=$(NUM_CORES) $(ORFS_ARGS)

# ----------------------------------------------------------------------------
# Technology set-up
# ----------------------------------------------------------------------------

TECH_INPUTS = $(PROJECT_ROOT)/flow/common/make_tech.py $(PROJECT_ROOT)/flow/common/cells.tsv \
  $(PROJECT_ROOT)/flow/common/layers.tsv $(wildcard $(PROJECT_ROOT)/flow/*/layer_rc.tsv) \
  $(FLOW_HOME)/platforms/ihp-sg13g2/config.mk \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(wildcard $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_*_slow_*.lib)

.PHONY: tech
tech: $(TECH_HOME)/tech.done

$(TECH_HOME)/tech.key: FORCE
	@mkdir -p $(@D)
	@sha256sum $(TECH_INPUTS) | sha256sum > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@

$(TECH_HOME)/tech.done: $(TECH_HOME)/tech.key $(if $(wildcard $(TECH_HOME)/ihp-sg13g2/config.mk),,FORCE)
	$(PYTHON) $(PROJECT_ROOT)/flow/common/make_tech.py --kit $(FLOW_HOME)/platforms/ihp-sg13g2 \
	  --pdk $(PDK_ROOT)/ihp-sg13g2 --tables $(PROJECT_ROOT)/flow/common --out $(TECH_HOME)/ihp-sg13g2
	@touch $@

# ----------------------------------------------------------------------------
# Stage keys
# ----------------------------------------------------------------------------

# One dump of the variables as ORFS evaluates them for this level
$(STAMPS)/orfs.env: FORCE $(TECH_HOME)/tech.done
	@mkdir -p $(@D)
	@$(ORFS) -f $(PROJECT_ROOT)/flow/common/environment.mk flow-environment \
	  FLOW_ENVIRONMENT=$@.new >/dev/null
	@cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@

define stage_key
$(STAMPS)/$(1).key: $(STAMPS)/orfs.env $(2) FORCE
	@$(PYTHON) $(PROJECT_ROOT)/flow/common/stage_key.py --environment $(STAMPS)/orfs.env \
	  --variables $(FLOW_HOME)/scripts/variables.yaml --config $(LEVEL_CONFIG) --stage $(1) \
	  $(if $(2),--previous $(2)) $(if $(3),--extra $(3)) --out $$@
endef

$(eval $(call stage_key,synth,,$(TECH_HOME)/ihp-sg13g2/config.mk))
$(eval $(call stage_key,floorplan,$(STAMPS)/synth.key))
$(eval $(call stage_key,place,$(STAMPS)/floorplan.key))
$(eval $(call stage_key,cts,$(STAMPS)/place.key))
$(eval $(call stage_key,route,$(STAMPS)/cts.key))
$(eval $(call stage_key,finish,$(STAMPS)/route.key))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# A stage's result that has gone missing makes it run again
define stage_run
$(STAMPS)/$(1).done: $(STAMPS)/$(1).key $(if $(2),$(STAMPS)/$(2).done) \
  $(if $(wildcard $(RESULTS)/$(3)),,FORCE)
	$(ORFS) $(4)
	@test -f $(RESULTS)/$(3)
	@touch $$@

.PHONY: flow-$(1)
flow-$(1): $(STAMPS)/$(1).done
endef

$(eval $(call stage_run,synth,,1_synth.odb,do-yosys-canonicalize do-yosys do-1_synth))
$(eval $(call stage_run,floorplan,synth,2_floorplan.odb,do-floorplan))
$(eval $(call stage_run,place,floorplan,3_place.odb,do-place))
$(eval $(call stage_run,cts,place,4_cts.odb,do-cts))
$(eval $(call stage_run,route,cts,5_route.odb,do-route))
$(eval $(call stage_run,finish,route,6_final.gds,do-finish do-gds))

# ECO: repair with extracted wires on the routed database, then the flow's
# final report and GDS on the result. ECO_ROUNDS rounds run one after the
# other, each on the last one's result, in eco/roundN; eco/results names
# the last. With ECO_ROUTE = flow (the top's setting) a round leaves the
# detailed routing of every signal net to the flow's own routing stage, run
# again in the round's folder from the round's global routes; with
# ECO_ROUTE = held it routes only the nets that it touched, with every
# other wire held where it is (eco_held_route.py); with
# ECO_ROUTE = incremental it routes the nets that it touched itself.
# ECO_CORNER_CAPACITANCE scales the extracted capacitance for each corner as
# sign-off does, and ECO_SETUP_MARGIN is the setup margin of the repair
# (eco.tcl). ECO_REPEATER_* set the repeaters on long routed nets,
# ECO_SKEW_* the delays ahead of clock leaves, ECO_SRAM_LEAD_MIN and _MAX
# the band by which an SRAM's clock should lead its registers, and
# ECO_CHAIN_LENGTH the shortest string of buffers that the stage thins out
# (eco_wires.tcl); a length or a maximum of 0 turns each off. Each round
# routes every signal net again, which moves the delay of long wires by
# tenths of a nanosecond either way: with a setup margin of 0.3 ns the top's
# rounds ended 0.30 to 0.49 ns below their plan (top-eco-4 and 5), and two
# sixth rounds on the same input ended at -0.123 ns with 0.3 and +0.094 ns
# with 0.6 (top-eco-6 and 6b).
#
# ECO_PATCH_NETS, when set, names nets that get one ECO_PATCH_MASTER buffer
# once the rounds are done, in eco/patch: beside their driver, or for a
# net longer than ECO_PATCH_SPLIT_LENGTH at a corner of its pins' box off
# the macros or halfway along its route; and
# ECO_PATCH_PINS pins that get one ECO_PATCH_PIN_MASTER buffer each; the
# patch routes only the nets that it touched, with every other wire held
# where it is (eco_patch.tcl, eco_held_route.py, eco_held_merge.py), so it
# moves no other wire. eco/results then names eco/patch/results. A list set
# to auto is picked from the last round's extracted result
# (eco_patch_pick.tcl): the nets with a pin over its slew or capacitance
# limit, and the SRAM clock pins that lead their registers by more than
# ECO_PATCH_LEAD_MAX ns. The patch also routes again, with the rest held,
# every signal net that the last round's detailed routing left in a
# violation. If there is nothing to do, eco/results names the last round's
# results.
ECO_DIR      := $(LEVEL_DIR)/eco
ECO_SDC      ?= $(PROJECT_ROOT)/flow/$(LEVEL)/$(LEVEL).sdc
ECO_ROUTE    ?= flow
ECO_ROUNDS   ?= 4
ECO_CORNER_CAPACITANCE ?= slow:1.12 fast:0.88
ECO_SETUP_MARGIN ?= 0.6
ECO_REPEATER_LENGTH  ?= 1800
ECO_REPEATER_SPACING ?= 1000
ECO_REPEATER_MASTER  ?= sg13g2_buf_8
ECO_SKEW_MAX         ?= 0.5
ECO_SKEW_STEP        ?= 0.1
ECO_SKEW_MARGIN      ?= 0.05
ECO_SKEW_FAST_RATIO  ?= 0.6
ECO_SKEW_MASTER      ?= sg13g2_buf_2
ECO_SRAM_LEAD_MAX    ?= 0.97
ECO_SRAM_LEAD_MIN    ?= 0.83
ECO_CHAIN_LENGTH     ?= 4
# The top's nets to patch are picked by auto from the last round: on
# top-route-10 the 8 nets over the slew limit, each from the rows round the
# engine cluster to a strip beyond it over an engine, which get their
# buffer at a corner of their pins' box, off the engines. Buffers beside
# the driver or on the route stopped the held routing (2 antenna
# violations, then 2 shorts under a new diode). On top-eco-6b auto picked
# hrsp_data[82] and hrsp_data[226], the two history response nets that
# sign-off found 0.006 ns over the slew limit (each driven by a mux2_2
# across 0.76 mm), and u_reorder.g_bank[0].u_bank.u_macro/B_CLK, whose port
# led its registers by 1.008 ns (top-patch-3). The top's SRAM clock pins
# are patched too: top-route-11's rounds left reorder bank 1 leading by
# 1.007 ns, and a patch with its pin picked routed clean and brought it to
# 0.942 and 0.873 ns (run record top-route-11, section 9).
ECO_PATCH_NETS_dcmp_top = auto
ECO_PATCH_NETS       ?= $(ECO_PATCH_NETS_$(LEVEL))
ECO_PATCH_MASTER     ?= sg13g2_buf_8
ECO_PATCH_PINS_dcmp_top = auto
ECO_PATCH_PINS       ?= $(ECO_PATCH_PINS_$(LEVEL))
ECO_PATCH_PIN_MASTER ?= sg13g2_buf_1
# A patched net whose route runs this far (um) gets its buffer at a corner
# of its pins' box or halfway along its route (eco_patch.tcl)
ECO_PATCH_SPLIT_LENGTH ?= 800
# The specification's upper bound of an SRAM clock's lead
ECO_PATCH_LEAD_MAX   ?= 1.0
ECO_SETTINGS  = ECO_ROUTE="$(ECO_ROUTE)" ECO_CORNER_CAPACITANCE="$(ECO_CORNER_CAPACITANCE)" \
  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_REPEATER_LENGTH=$(ECO_REPEATER_LENGTH) \
  ECO_REPEATER_SPACING=$(ECO_REPEATER_SPACING) ECO_REPEATER_MASTER=$(ECO_REPEATER_MASTER) \
  ECO_SKEW_MAX=$(ECO_SKEW_MAX) ECO_SKEW_STEP=$(ECO_SKEW_STEP) ECO_SKEW_MARGIN=$(ECO_SKEW_MARGIN) \
  ECO_SKEW_FAST_RATIO=$(ECO_SKEW_FAST_RATIO) ECO_SKEW_MASTER=$(ECO_SKEW_MASTER) \
  ECO_SRAM_LEAD_MAX=$(ECO_SRAM_LEAD_MAX) ECO_SRAM_LEAD_MIN=$(ECO_SRAM_LEAD_MIN) \
  ECO_CHAIN_LENGTH=$(ECO_CHAIN_LENGTH)
ECO_ROUND_INPUTS = $(PROJECT_ROOT)/flow/common/eco.tcl $(PROJECT_ROOT)/flow/common/eco_wires.tcl \
  $(PROJECT_ROOT)/flow/common/environment.mk $(PROJECT_ROOT)/flow/$(LEVEL)/layer_rc.tsv $(ECO_SDC) \
  $(if $(filter held,$(ECO_ROUTE)),$(addprefix $(PROJECT_ROOT)/flow/common/,eco_held_route.py eco_held_merge.py eco_held_def.py))
ECO_PATCH_INPUTS = \
  $(addprefix $(PROJECT_ROOT)/flow/common/,eco_patch.tcl eco_wires.tcl eco_held_route.py eco_held_merge.py eco_held_def.py) \
  $(if $(filter auto,$(ECO_PATCH_NETS) $(ECO_PATCH_PINS)),$(PROJECT_ROOT)/flow/common/eco_patch_pick.tcl $(PROJECT_ROOT)/scripts/clock_slew.tcl)
ECO_STEPS     = $(if $(filter flow,$(ECO_ROUTE)),do-5_2_route )$(if $(filter flow held,$(ECO_ROUTE)),do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds,do-6_report do-gds)

# The rounds' key (eco_round.key) and the stage's (eco.key), which adds the
# patch's inputs: a change to the patch alone does the patch again, and
# keeps the rounds
$(STAMPS)/eco_round.key: $(STAMPS)/finish.key $(ECO_ROUND_INPUTS) FORCE
	@(cat $(STAMPS)/finish.key $(ECO_ROUND_INPUTS); echo '$(ECO_SETTINGS)') | sha256sum > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@

$(STAMPS)/eco.key: $(STAMPS)/eco_round.key $(ECO_PATCH_INPUTS) FORCE
	@(cat $(STAMPS)/eco_round.key $(ECO_PATCH_INPUTS); echo '$(ECO_ROUNDS) $(ECO_PATCH_NETS) $(ECO_PATCH_MASTER) $(ECO_PATCH_PINS) $(ECO_PATCH_PIN_MASTER) $(ECO_PATCH_LEAD_MAX) $(ECO_PATCH_SPLIT_LENGTH)') | sha256sum > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@

# The patch on the last round as it stands; eco/results names its result,
# or the last round's when there is nothing to patch
define ECO_PATCH_RECIPE
@rm -rf $(ECO_DIR)/patch; ln -sfn round$(ECO_ROUNDS)/results $(ECO_DIR)/results
$(ECO_SETTINGS) $(ORFS) -f $(PROJECT_ROOT)/flow/common/environment.mk flow-eco-patch \
  RESULTS_DIR=$(ECO_DIR)/round$(ECO_ROUNDS)/results ECO_RESULTS=$(ECO_DIR)/patch/results ECO_SDC=$(ECO_SDC) \
  ECO_PATCH_NETS='$(ECO_PATCH_NETS)' ECO_PATCH_MASTER=$(ECO_PATCH_MASTER) \
  ECO_PATCH_PINS='$(ECO_PATCH_PINS)' ECO_PATCH_PIN_MASTER=$(ECO_PATCH_PIN_MASTER) \
  ECO_PATCH_LEAD_MAX=$(ECO_PATCH_LEAD_MAX) ECO_PATCH_SPLIT_LENGTH=$(ECO_PATCH_SPLIT_LENGTH) ECO_ROUTE_DRC=$(ECO_DIR)/round$(ECO_ROUNDS)/reports/5_route_drc.rpt \
  ECO_CHANGED_CELLS=$(ECO_DIR)/patch/results/7_patch_cells.txt \
  LOG_DIR=$(ECO_DIR)/patch/logs REPORTS_DIR=$(ECO_DIR)/patch/reports && \
  if [ -f $(ECO_DIR)/patch/results/7_patch_none ]; then true; else \
  $(ORFS) RESULTS_DIR=$(ECO_DIR)/patch/results LOG_DIR=$(ECO_DIR)/patch/logs \
  REPORTS_DIR=$(ECO_DIR)/patch/reports OBJECTS_DIR=$(ECO_DIR)/patch/objects \
  do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds && \
  ln -sfn patch/results $(ECO_DIR)/results; fi
@test -f $(ECO_DIR)/results/6_final.gds
endef

# A round that ended with its GDS keeps its folder with the rounds' key in
# round/key: a run that was stopped goes on from the first round that did
# not end, and a round is done again once any of its inputs or an earlier
# round has changed. The patch is always done again; `make eco-patch`
# (flow-eco-patch-only) does it alone on the rounds as they stand.
$(STAMPS)/eco.done: $(STAMPS)/eco.key $(STAMPS)/finish.done $(if $(wildcard $(ECO_DIR)/results/6_final.gds),,FORCE)
	@set -e; mkdir -p $(ECO_DIR); key=$$(cat $(STAMPS)/eco_round.key); redo=0; input=$(RESULTS); \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  out=$(ECO_DIR)/round$$round; \
	  if [ $$redo = 0 ] && [ -f $$out/results/6_final.gds ] && [ "$$(cat $$out/key 2>/dev/null)" = "$$key" ]; then \
	    echo "ECO round $$round: kept, its inputs are unchanged"; input=$$out/results; continue; fi; \
	  redo=1; rm -rf $$out; \
	  $(ECO_SETTINGS) $(ORFS) -f $(PROJECT_ROOT)/flow/common/environment.mk flow-eco RESULTS_DIR=$$input \
	    ECO_RESULTS=$$out/results ECO_SDC=$(ECO_SDC) ECO_TCL=$(PROJECT_ROOT)/flow/common/eco.tcl \
	    LOG_DIR=$$out/logs REPORTS_DIR=$$out/reports; \
	  $(ORFS) RESULTS_DIR=$$out/results LOG_DIR=$$out/logs REPORTS_DIR=$$out/reports \
	    OBJECTS_DIR=$$out/objects $(ECO_STEPS); \
	  test -f $$out/results/6_final.gds; \
	  echo "$$key" > $$out/key; \
	  input=$$out/results; \
	done
	$(ECO_PATCH_RECIPE)
	@touch $@

# The patch alone, on rounds that have ended; no key is checked
.PHONY: flow-eco-patch-only
flow-eco-patch-only:
	@test -f $(ECO_DIR)/round$(ECO_ROUNDS)/results/6_final.gds
	$(ECO_PATCH_RECIPE)

.PHONY: flow-eco
flow-eco: $(STAMPS)/eco.done

# Remove one stage's stamp, so that it and every later stage run again
.PHONY: flow-rerun-%
flow-rerun-%:
	rm -f $(STAMPS)/$*.done

# ----------------------------------------------------------------------------
# Checks and views
# ----------------------------------------------------------------------------

# CI: the flow through placement, then the constraint, macro, supply,
# floorplan and scan rules on the placed database
FLOORPLAN_CHECK = $(OPENROAD) -python -no_init -exit $(PROJECT_ROOT)/scripts/check_floorplan.py \
  $(PROJECT_ROOT)/flow/$(LEVEL)/floorplan_rules.toml $(RESULTS)/3_place.odb $(STAMPS)/orfs.env \
  $(LEVEL_DIR)/reports/scan_chains.txt

.PHONY: ci-place
ci-place: $(STAMPS)/place.done
	$(PYTHON) $(PROJECT_ROOT)/flow/common/ci_checks.py --odb $(RESULTS)/3_place.odb \
	  --environment $(STAMPS)/orfs.env --logs $(LEVEL_DIR)/logs --out $(LEVEL_DIR)/ci
	$(FLOORPLAN_CHECK)

.PHONY: check-floorplan
check-floorplan: $(STAMPS)/place.done
	$(FLOORPLAN_CHECK)

# Sign-off's early checks on the placed database
.PHONY: ci-early
ci-early: $(STAMPS)/place.done
	cd $(PROJECT_ROOT) && signoff run signoff/$(LEVEL).toml --early $(RESULTS)/3_place.odb

# Abstract for the level above: LEF and one Liberty view per corner, each
# written in a session of its own so that corners do not mix
ABSTRACT_SOURCE ?= 3_place
ABSTRACT_DIR    := $(LEVEL_DIR)/$(if $(filter 6_%,$(ABSTRACT_SOURCE)),abstract,abstract_$(ABSTRACT_SOURCE))
ABSTRACT_ODB     = $(if $(filter eco,$(ABSTRACT_SOURCE)),$(LEVEL_DIR)/eco/results/6_final.odb,$(RESULTS)/$(ABSTRACT_SOURCE).odb)

.PHONY: abstract
abstract: $(foreach corner,slow typ fast,$(ABSTRACT_DIR)/$(LEVEL)_$(corner).lib)

ABSTRACT_STAGE  = $(if $(filter eco,$(ABSTRACT_SOURCE)),eco,$(if $(filter 6_%,$(ABSTRACT_SOURCE)),finish,$(if $(filter 4_%,$(ABSTRACT_SOURCE)),cts,place)))

# Routed views are timed on each corner's wires as sign-off times them: the
# extraction with its capacitance scaled as the ECO stage scales it, or with
# ABSTRACT_SPEF_DIR (make handoff) sign-off's own SPEF of the corner
ABSTRACT_CORNER_CAPACITANCE ?= typ:1 $(ECO_CORNER_CAPACITANCE)
ABSTRACT_SPEF_DIR ?=
ABSTRACT_KEY     := $(STAMPS)/abstract_$(ABSTRACT_SOURCE).key
ABSTRACT_INPUTS   = $(PROJECT_ROOT)/flow/common/abstract.tcl \
  $(if $(ABSTRACT_SPEF_DIR),$(sort $(wildcard $(ABSTRACT_SPEF_DIR)/*.spef)))

$(ABSTRACT_KEY): $(STAMPS)/$(ABSTRACT_STAGE).key $(ABSTRACT_INPUTS) FORCE
	@(cat $(STAMPS)/$(ABSTRACT_STAGE).key $(ABSTRACT_INPUTS); \
	  echo '$(ABSTRACT_CORNER_CAPACITANCE) $(ABSTRACT_SPEF_DIR)') | sha256sum > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@

$(ABSTRACT_DIR)/$(LEVEL)_%.lib: $(STAMPS)/$(ABSTRACT_STAGE).done $(ABSTRACT_KEY)
	@mkdir -p $(@D)
	@rm -f $@
	$(ORFS) -f $(PROJECT_ROOT)/flow/common/environment.mk flow-abstract \
	  ABSTRACT_CORNER=$* ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) ABSTRACT_ODB=$(ABSTRACT_ODB) ABSTRACT_DIR=$(ABSTRACT_DIR) \
	  ABSTRACT_CORNER_CAPACITANCE="$(ABSTRACT_CORNER_CAPACITANCE)" ABSTRACT_SPEF_DIR=$(ABSTRACT_SPEF_DIR) \
	  ABSTRACT_TCL=$(PROJECT_ROOT)/flow/common/abstract.tcl
	@test -f $@

# Hand-off constraints of the final layout: each mode at each corner, in a
# session of its own, with the port budgets of that corner's clock arrival
HANDOFF_DIR      ?= $(BUILD_ROOT)/handoff
HANDOFF_SPEF_DIR ?= $(BUILD_ROOT)/signoff/$(LEVEL)/parasitics
HANDOFF_ODB       = $(if $(wildcard $(LEVEL_DIR)/eco/results/6_final.odb),$(LEVEL_DIR)/eco/results/6_final.odb,$(RESULTS)/6_final.odb)

.PHONY: handoff-sdc
handoff-sdc: $(foreach mode,func shift,$(foreach corner,slow typ fast,$(HANDOFF_DIR)/$(LEVEL)_$(mode)_$(corner).sdc))

$(HANDOFF_DIR)/$(LEVEL)_%.sdc: $(HANDOFF_ODB) $(PROJECT_ROOT)/flow/common/handoff_sdc.tcl FORCE
	@mkdir -p $(@D)
	$(ORFS) -f $(PROJECT_ROOT)/flow/common/environment.mk flow-handoff-sdc \
	  HANDOFF_MODE=$(word 1,$(subst _, ,$*)) HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) HANDOFF_ODB=$(HANDOFF_ODB) \
	  HANDOFF_SPEF=$$(ls $(HANDOFF_SPEF_DIR)/$(word 2,$(subst _, ,$*))_*.spef) HANDOFF_OUT=$@

.PHONY: FORCE
FORCE:
