# Kohat-DCMP engine partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 34000                  # ceiling: twice the 17,000-cell estimate

[limits]
ir_drop_pct = 1.5              # the engine's share of the 3% per-rail budget

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.51               # 117.5 MHz
uncertainty_ns = [0.05, 0.256] # hold 50 ps, setup 3% of the period

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "*"                     # every port in every mode; the delay budgets are the partition's own
driver = "sg13g2_buf_4"
load_ff = 20
