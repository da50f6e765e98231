# Kohat-DCMP top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 28000                  # ceiling: twice the 14,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 1.5              # the top's share of the 3% per-rail budget

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.51               # 117.5 MHz
uncertainty_ns = [0.05, 0.256] # hold 50 ps, setup 3% of the period

[[timing.clock]]
name = "clk_egress"
modes = ["func"]
period_ns = 8.0                # 125 MHz, asynchronous to clk_core
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "ingress_*"
modes = ["func"]
input_ns = [0.0, 3.4]          # the decrypt block is adjacent
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "egress_*"
modes = ["func"]
input_ns = [0.0, 4.0]          # the fabric buffer is across the die
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"                     # clocks, resets and scan in every mode, and all ports in shift
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_egress_bytes_per_kcycle"
min = 6000                     # six output bytes per clk_core cycle at COPY_LANES = 4
