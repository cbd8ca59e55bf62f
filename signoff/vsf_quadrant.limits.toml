kind = "block"
kit = "sky130hd"
cells = 40000                  # twice the estimate of 20,000 a partition

[[corner]]
name = "ss_100C_1v60"
role = "slow"
[[corner]]
name = "tt_025C_1v80"
role = "typical"
[[corner]]
name = "ff_n40C_1v95"
role = "fast"

# CLOCKS
[[timing.clock]]
name = "clk"                   # core, 104 MHz
modes = ["func"]
period_ns = 9.615
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"                     # scan shift, 20 MHz
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.3]

# LAYERS AND POWER
[routing]
top_layer = "met4"
top_supply_layer = "met4"

[limits]
ir_drop_pct = 1.0              # the partition's share of 3%; the top keeps 2%
