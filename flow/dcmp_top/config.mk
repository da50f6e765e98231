# ============================================================================
# config.mk : ORFS settings of the dcmp_top level
# ============================================================================

export PROJECT_ROOT    ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export TECH_HOME       ?= $(PROJECT_ROOT)/build/tech
export DESIGN_NAME      = dcmp_top
export DESIGN_NICKNAME  = dcmp_top
export PLATFORM         = ihp-sg13g2
export PLATFORM_DIR     = $(TECH_HOME)/ihp-sg13g2
export LAYER_RC_TCL     = $(PLATFORM_DIR)/layer_rc_$(DESIGN_NAME).tcl
export SUPPLY_LAYERS    = $(SUPPLY_LAYERS_top)

TOP_DIR                 = $(PROJECT_ROOT)/flow/dcmp_top
COMMON_DIR              = $(PROJECT_ROOT)/flow/common
SRAM_HOME               = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS                   = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

# Abstract of the engine partition from its own flow
export ENGINE_VIEWS    ?= $(PROJECT_ROOT)/build/dcmp_engine/abstract

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The engine is a hardened block here: its Liberty view stands for its sources
TOP_RTL                ?= $(filter-out %/dcmp_pkg.sv %/dcmp_engine.sv %/dcmp_engine_%.sv %/dcmp_sram_2p_256x32.sv, \
                            $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export VERILOG_FILES    = $(PROJECT_ROOT)/rtl/dcmp_pkg.sv $(TOP_RTL)
export SYNTH_HDL_FRONTEND     = slang
export SDC_FILE               = $(TOP_DIR)/dcmp_top.sdc
export DCMP_TOP_SDC           = $(TOP_DIR)/dcmp_top.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8510
export ABC_AREA               = 1
export REMOVE_ABC_BUFFERS     = 1
export SYNTH_HIERARCHICAL     = 0

# Macros. The ORFS platform's copy of the 512x64 Liberty gives its outputs a
# max_capacitance of 6.4e-14 pF, which stops the resizer (RSZ-0169), so every
# SRAM view comes from the PDK.
export ADDITIONAL_LEFS      = $(foreach sram,$(SRAMS),$(SRAM_HOME)/lef/$(sram).lef) \
                              $(ENGINE_VIEWS)/dcmp_engine.lef
export ADDITIONAL_GDS       = $(foreach sram,$(SRAMS),$(SRAM_HOME)/gds/$(sram).gds) \
                              $(PROJECT_ROOT)/build/dcmp_engine/results/6_final.gds
export ADDITIONAL_TYP_LIBS  = $(foreach sram,$(SRAMS),$(SRAM_HOME)/lib/$(sram)_typ_1p20V_25C.lib) \
                              $(ENGINE_VIEWS)/dcmp_engine_typ.lib
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_HOME)/lib/$(sram)_slow_1p08V_125C.lib) \
                              $(ENGINE_VIEWS)/dcmp_engine_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_HOME)/lib/$(sram)_fast_1p32V_m55C.lib) \
                              $(ENGINE_VIEWS)/dcmp_engine_fast.lib
export ADDITIONAL_LIBS      = $(ADDITIONAL_TYP_LIBS)
export CORNERS              = slow fast

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# 1.60:1 outline from the engine abstract (1344.96 x 808.92 um), the history
# banks, 396 um channels and a 550 um west column; the derivation is in the
# specification. The core lies on the 0.48 um site and 3.78 um row grid.
export DIE_AREA             = 0 0 4586.40 2861.46
export CORE_AREA            = 10.08 11.34 4576.32 2850.12
export MACRO_PLACE_HALO     = 10 10
export POST_FLOORPLAN_TCL   = $(TOP_DIR)/floorplan.tcl
export IO_CONSTRAINTS       = $(TOP_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL  = $(TOP_DIR)/macros.tcl
export TAPCELL_TCL          = $(TOP_DIR)/rows.tcl
export PDN_TCL              = $(TOP_DIR)/pdn.tcl
export POST_PDN_TCL         = $(TOP_DIR)/pdn_cleanup.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY         = 0.60

# Timing-driven placement keeps the buffers of its repair; those on the nets
# of the far-strip registers and of the engine buses are taken out before
# the registers move and the buses split (far_registers.tcl). Keeping none
# (GPL_KEEP_OVERFLOW = 0) made each virtual repair run single-threaded for
# over 20 minutes, and without timing weights the placed top missed by
# 7.33 ns (dispatcher go registers), against 3.32 ns with them
# (top-place-9).
export TNS_END_PERCENT       = 100
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/post_global_place.tcl
export CLUSTER_TCL           = $(TOP_DIR)/cluster.tcl
export FAR_REGISTERS_TCL     = $(TOP_DIR)/far_registers.tcl
# The dispatcher's commit path in the west column (far_registers.tcl). With
# the taller channels, global placement put the commit registers east of the
# cluster and the flow table in the west column, and the tree's repair ended
# at -1.304 ns on u_dispatch.update_length (top-route-17's first placement)
export DISPATCH_TO_COLUMN    = 1
# A buffer at each scan input and chains to far clock loads (post_cts.tcl):
# written for the findings of top-route-5 and off, since the runs that took
# them (top-route-7 and 8) did not clear global routing's overflow
export SCAN_PORT_BUFFERS     = 0
export CLOCK_REACH_UM        = 0
# Rebuffer cells in series closer than this to the buffer that drives them
# come out before the repair after the tree (post_cts.tcl)
export REBUFFER_STRING_UM    = 100
export DETOURS_TCL           = $(TOP_DIR)/detours.tcl
export SCAN_STITCH_TCL       = $(COMMON_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_DIR)/post_place.tcl
export SCAN_CHAINS           = clk_core:scan_in[8]:scan_out[8] clk_core:scan_in[9]:scan_out[9] \
                               clk_egress:scan_in[10]:scan_out[10]
# Global-route layer capacities (pre_global_route.tcl), layer:adjustment
export GRT_LAYER_ADJUSTMENTS = Metal2:0.5 Metal3:0.15 Metal4:0.1 Metal5:0.1
export STAGE_VARIABLES       = place:SCAN_CHAINS place:CLUSTER_TCL place:FAR_REGISTERS_TCL place:DETOURS_TCL place:SCAN_STITCH_TCL place:DISPATCH_TO_COLUMN cts:DCMP_TOP_SDC cts:SRAM_CLOCK_TCL cts:SRAM_OUTPUTS_TCL cts:CLOCK_TRUNK_TCL cts:SCAN_PORT_BUFFERS cts:CLOCK_REACH_UM cts:REBUFFER_STRING_UM route:GRT_LAYER_ADJUSTMENTS

# Every synchronizer stage but the last stays out of the chains. A middle
# stage in a chain fed its chain neighbour besides its next stage, and chain
# 2 of top-route-4 ended on one, which the crossings check failed.
export SCAN_EXCLUDE          = u_egress_fifo.g_pointer_sync*stage??[012]??$$* \
                               u_egress_fifo.*reset_copy.stage??0??$$*

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The trunk around the engine cluster is the project's own (clock_trunk.tcl);
# the tree builder builds below its taps, inside one channel each, with
# buffers every 200 um
export CTS_BUF_DISTANCE       = 200
export CLOCK_TRUNK_TCL        = $(TOP_DIR)/clock_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SRAM_CLOCK_TCL         = $(COMMON_DIR)/sram_clock.tcl
export SRAM_OUTPUTS_TCL       = $(COMMON_DIR)/sram_outputs.tcl
export PRE_CTS_TCL            = $(TOP_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(TOP_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 0.05

# Repair of slew and capacitance with margins of 30% and 20%. With none,
# the repair after global routing left 91 pins over the 0.75 ns limit, the
# routed database 506 and sign-off's extraction 1,019, most on the long
# nets to the corner buffers and engine inputs (top-route-4). With 30%,
# sign-off's extraction still found 96 at the slow corner (top-route-5).
# 50% added 23,371 placement buffers against 14,344 in top-route-7, whose
# global routing did not converge; that run also had the dispatcher move,
# which alone keeps global routing from converging (top-route-9), so 50%
# was not judged by itself. 30% stays, as in the last routed run.
export SLEW_MARGIN            = 30
export CAP_MARGIN             = 20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL   = $(TOP_DIR)/pre_global_route.tcl

# The first global routes overflowed where nets crossed the engines (runs
# top-route-1 and top-route-2); those nets now run in the channels. Thirty
# extra passes are allowed, and an overflow is let through so that its
# congestion map is written, but the incremental routes of the repair after
# global routing stop on any overflow.
export GLOBAL_ROUTE_ARGS      = -congestion_iterations 30 -congestion_report_iter_step 10 -allow_congestion -verbose
