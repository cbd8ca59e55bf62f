include = ["signoff/vsf_top.limits.toml", "signoff/vsf_top_b0_common.toml"]
name = "vsf_top_b0"
design = "designs/vsf_top_b0.json"

# MODES
# The AXI master's window of ECO 2 follows each mode's own constraints, from the first run
[[mode]]
name = "func"
sdc = ["constraints/vsf_top_func.sdc", "constraints/vsf_top_b0_axi_window.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vsf_top_shift.sdc", "constraints/vsf_top_b0_axi_window.sdc"]

# REVISION B0
# ECO 1's function, the AXI master's window of ECO 2 and spare cells, placed
# and routed anew in release 1.0's die with its ports, pins and pin order
[files]
synth = "build/b0/synth/vsf_top/synth.v"
def = "build/flow/vsf_top_b0/results/sky130hd/vsf_top/axi_reset/6_final.def"
gds = "build/flow/vsf_top_b0/results/sky130hd/vsf_top/axi_reset/6_final.gds"

[frozen]
start = "build/flow/vsf_top/results/sky130hd/vsf_top/eco2/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "revision B0 keeps release 1.0's die, ports, pins and pin order, so that the chip's floorplan does not change; its placement and clock tree are new"

# FAULTS
# A master clocked earlier than the window misses hold at the AXI inputs
[[fault]]
patch = "tests/faults/b0_axi_master_too_early.patch"
fails = "slack"

# A master clocked after the window, which ends at the cap + 0.32 ns, misses a check at the AXI ports
[[fault]]
patch = "tests/faults/b0_axi_master_too_late.patch"
fails = "slack"

# A COMMIT handshaken at the first edge that samples axi_rst_n low is dropped, as in release 1.1
[[fault]]
patch = "tests/faults/b0_axi_reset_at_handshake.patch"
fails = "bench:run/test=axi_reset"
