# ============================================================================
# dcmp_top.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/dcmp_top.limits.toml"
design  = "design.json"
patience = 4

# Files: the routed top as its ECO stage repaired it (flow/common/eco.tcl)
[files]
synth = "build/dcmp_top/results/1_2_yosys.v"
odb   = "build/dcmp_top/eco/results/6_final.odb"
gds   = "build/dcmp_top/eco/results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["flow/dcmp_top/dcmp_top.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["flow/dcmp_top/dcmp_top.sdc"]
vars = { SDC_MODE = "shift" }

# DRC decks: the kit's main rules. The extra rules, which a release of
# over 10,000 cells leaves out as well, ran over 2 h 45 min on two of their
# parts without ending on the top's GDS (run top-route-4)
[decks]
extra_rules = false

# Macros
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The flow platform's Liberty of this macro gives its outputs a 0.064 fF
# capacitance limit, which stops the resizer, so every view comes from the PDK
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"
gds  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "dcmp_engine"
lef  = "build/dcmp_engine/abstract/dcmp_engine.lef"
gds  = "build/dcmp_engine/results/6_final.gds"
lib  = { slow = "build/dcmp_engine/abstract/dcmp_engine_slow.lib", typical = "build/dcmp_engine/abstract/dcmp_engine_typ.lib", fast = "build/dcmp_engine/abstract/dcmp_engine_fast.lib" }

# Port budgets that the specification leaves to the implementation: scan in
# the func mode, and every port in the shift mode
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "ingress_*"
modes     = ["shift"]
input_ns  = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "egress_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

# Scan
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are stitched after placement"

# Crossings
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_egress_n"]
modes  = ["func"]
reason = "asynchronous reset ports into the reset synchronizers of their own domains"

[[crossing]]
scheme = "synchroniser"
from   = ["u_egress_fifo.write_gray", "u_egress_fifo.read_gray", "u_egress_fifo.read_bin[4]"]
stages = 4
reason = "Gray pointers of the egress FIFO, four stages each way; read_bin[4] is the register that synthesis shares with read_gray[4], which equals it"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.stage[1]", "u_egress_reset.stage[1]"]
reason = "each domain's synchronized reset into its two-stage reset copy in the other domain, which blocks FIFO access until it is released"

[[crossing]]
scheme = "qualified"
from   = ["u_egress_fifo.g_entry[*].value"]
to     = ["u_egress.egress_tdata", "u_egress.egress_tkeep", "u_egress.egress_tlast", "u_egress.egress_tuser"]
reason = "FIFO words, read only once the synchronized write pointer shows them written, and held until the read pointer passes them"
