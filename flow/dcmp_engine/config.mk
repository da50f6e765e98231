# ============================================================================
# config.mk : ORFS settings of the engine partition
# ============================================================================

export PROJECT_ROOT    ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export TECH_HOME       ?= $(PROJECT_ROOT)/build/tech
export DESIGN_NAME      = dcmp_engine
export DESIGN_NICKNAME  = dcmp_engine
export PLATFORM         = ihp-sg13g2
export PLATFORM_DIR     = $(TECH_HOME)/ihp-sg13g2
export LAYER_RC_TCL     = $(PLATFORM_DIR)/layer_rc_$(DESIGN_NAME).tcl
export SUPPLY_LAYERS    = $(SUPPLY_LAYERS_engine)

ENGINE_DIR              = $(PROJECT_ROOT)/flow/dcmp_engine
COMMON_DIR              = $(PROJECT_ROOT)/flow/common
SRAM_HOME               = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS                   = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

ENGINE_RTL             ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/dcmp_engine*.sv))
export VERILOG_FILES    = $(PROJECT_ROOT)/rtl/dcmp_pkg.sv \
                          $(ENGINE_RTL) \
                          $(PROJECT_ROOT)/rtl/dcmp_sram_2p_512x32.sv \
                          $(PROJECT_ROOT)/rtl/dcmp_sram_2p_256x32.sv \
                          $(PROJECT_ROOT)/rtl/dcmp_clock_gate.sv \
                          $(PROJECT_ROOT)/rtl/dcmp_sync.sv \
                          $(PROJECT_ROOT)/rtl/dcmp_reset_sync.sv
export SYNTH_HDL_FRONTEND     = slang
export SDC_FILE               = $(ENGINE_DIR)/dcmp_engine.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8510
export ABC_AREA               = 1
export REMOVE_ABC_BUFFERS     = 1
export SYNTH_HIERARCHICAL     = 0

# Macros: the platform folder lacks the two-port SRAMs, so take them from the PDK
export ADDITIONAL_LEFS      = $(foreach sram,$(SRAMS),$(SRAM_HOME)/lef/$(sram).lef)
export ADDITIONAL_GDS       = $(foreach sram,$(SRAMS),$(SRAM_HOME)/gds/$(sram).gds)
export ADDITIONAL_TYP_LIBS  = $(foreach sram,$(SRAMS),$(SRAM_HOME)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_HOME)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_HOME)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_LIBS      = $(ADDITIONAL_TYP_LIBS)
export CORNERS              = slow fast

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The core (1335.36 x 801.36 um, 5:3) holds the synthesized cells without ABC
# buffers and both SRAMs, 583,000 um2, at 54%. It is fixed so that the top can
# plan around it; check_floorplan.py flags a synthesis that drifts by 3 points.
export DIE_AREA             = 0 0 1344.96 808.92
export CORE_AREA            = 4.80 3.78 1340.16 805.14
export MACRO_PLACE_HALO     = 10 10
export PORT_WEST_SPAN       = 160
export PORT_LAYER           = Metal4
export POST_FLOORPLAN_TCL   = $(COMMON_DIR)/scan_swap.tcl
export IO_CONSTRAINTS       = $(ENGINE_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL  = $(ENGINE_DIR)/macros.tcl
export TAPCELL_TCL          = $(COMMON_DIR)/rows.tcl
export PDN_TCL              = $(ENGINE_DIR)/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY         = 0.60
# Size-4 port buffers: with the stock size 1, port paths followed their wire
# load so closely that estimates and extraction differed by up to 23%
export BUFFER_PORTS_ARGS     = -buffer_cell sg13g2_buf_4
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/post_place.tcl
export SCAN_CHAINS           = clk_core:scan_in[0]:scan_out[0] clk_core:scan_in[1]:scan_out[1]
export STAGE_VARIABLES       = place:SCAN_CHAINS cts:DCMP_ENGINE_SDC cts:SRAM_CLOCK_TCL cts:SRAM_OUTPUTS_TCL cts:SRAM_INPUTS_TCL

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export CTS_BUF_DISTANCE      = 100
export SKIP_CTS_REPAIR_TIMING = 1
export DCMP_ENGINE_SDC        = $(ENGINE_DIR)/dcmp_engine.sdc
export SRAM_CLOCK_TCL         = $(COMMON_DIR)/sram_clock.tcl
export SRAM_OUTPUTS_TCL       = $(COMMON_DIR)/sram_outputs.tcl
export SRAM_INPUTS_TCL        = $(COMMON_DIR)/sram_inputs.tcl
export PRE_CTS_TCL            = $(ENGINE_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(ENGINE_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 0.05

# Slew and capacitance repair with a margin at placement and global route
# too, as after the tree. Without it, the routed engine of the copy-rate
# RTL missed sign-off's slew limit of 0.5952 ns at three SRAM inputs (worst
# u_fifo A_ADDR[1], 0.653 ns: a buf_2 across 430 um at the slow corner's
# 1.12 times the extracted capacitance).
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 20

# Setup repair aims 0.25 ns over zero: the flow's final report read +0.22 ns
# where sign-off, with 1.12 times the extracted capacitance, read -0.014 ns
# (run engine-route-7)
export SETUP_SLACK_MARGIN     = 0.25
