# ============================================================================
# dcmp_top.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/dcmp_top.limits.toml"
design  = "design.json"
patience = 4

# Files
[files]
synth = "build/dcmp_top/results/1_2_yosys.v"
odb   = "build/dcmp_top/results/6_final.odb"
gds   = "build/dcmp_top/results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["flow/dcmp_top/dcmp_top.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["flow/dcmp_top/dcmp_top.sdc"]
vars = { SDC_MODE = "shift" }

# Macros
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "dcmp_engine"
lef  = "build/dcmp_engine/abstract/dcmp_engine.lef"
gds  = "build/dcmp_engine/results/6_final.gds"
lib  = { slow = "build/dcmp_engine/abstract/dcmp_engine_slow.lib", typical = "build/dcmp_engine/abstract/dcmp_engine_typ.lib", fast = "build/dcmp_engine/abstract/dcmp_engine_fast.lib" }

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
