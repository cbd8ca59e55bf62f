include = ["signoff/vsf_top.limits.toml", "signoff/vsf_top_b0_common.toml"]
name = "vsf_top_b0"
design = "designs/vsf_top_b0.json"

# MODES
# The AXI master's window of ECO 2 follows each mode's own constraints, from the first run
[[mode]]
name = "func"
sdc = ["constraints/vsf_top_func.sdc", "constraints/vsf_top_axi_window.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vsf_top_shift.sdc", "constraints/vsf_top_axi_window.sdc"]

# REVISION B0
# ECO 1's function, the AXI master's window of ECO 2 and spare cells, placed
# and routed anew in release 1.0's die with its ports, pins and pin order
[files]
synth = "build/eco/synth/vsf_top/synth.v"
def = "build/flow/vsf_top_b0/results/sky130hd/vsf_top/base/6_final.def"
gds = "build/flow/vsf_top_b0/results/sky130hd/vsf_top/base/6_final.gds"

[frozen]
start = "build/flow/vsf_top/results/sky130hd/vsf_top/eco2/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "revision B0 keeps release 1.0's die, ports, pins and pin order, so that the chip's floorplan does not change; its placement and clock tree are new"

# FAULTS
# A master clocked earlier than the window misses hold at the AXI inputs
[[fault]]
patch = "tests/faults/eco2_axi_master_too_early.patch"
fails = "slack"
