# ============================================================================
# dcmp_engine.toml : sign-off configuration of the engine partition
# ============================================================================

include = "signoff/dcmp_engine.limits.toml"
design  = "designs/dcmp_engine.json"

# Files
[files]
synth = "build/dcmp_engine/results/1_2_yosys.v"
odb   = "build/dcmp_engine/results/6_final.odb"
gds   = "build/dcmp_engine/results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["flow/dcmp_engine/dcmp_engine.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["flow/dcmp_engine/dcmp_engine.sdc"]
vars = { SDC_MODE = "shift" }

# Port budgets of the partition: 55% of the period outside, 45% inside
[[timing.port]]
name = "disp_*"
input_pct  = [0, 55]
output_pct = [0, 55]

[[timing.port]]
name = "h*"
input_pct  = [0, 55]
output_pct = [0, 55]

[[timing.port]]
name = "rob_*"
input_pct  = [0, 55]
output_pct = [0, 55]

[[timing.port]]
name = "scan_*"
input_pct  = [0, 55]
output_pct = [0, 55]

# Macros
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# History banks of the top, which the engine's bench runs around it
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Scan
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are stitched after placement"

# Crossings
[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
modes  = ["func"]
reason = "asynchronous reset port into the engine's own reset synchronizer"
