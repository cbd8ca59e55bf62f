include = ["signoff/vsf_top.limits.toml", "signoff/vsf_top_b0_common.toml"]
name = "vsf_top_b0_trial"
design = "designs/vsf_top_b0.json"

# MODES
# The AXI master's window of ECO 2 follows each mode's own constraints, from the first run
[[mode]]
name = "func"
sdc = ["constraints/vsf_top_func.sdc", "constraints/vsf_top_b0_axi_window.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vsf_top_shift.sdc", "constraints/vsf_top_b0_axi_window.sdc"]

# REVISION B0, METAL-ONLY TRIAL
# B0's routed top with one spare inverter pair put in series on one net, by
# a change on the metal and via layers alone
[files]
synth = "build/b0/synth/vsf_top/synth.v"
def = "build/flow/vsf_top_b0/results/sky130hd/vsf_top/trial/6_final.def"
gds = "build/flow/vsf_top_b0/results/sky130hd/vsf_top/trial/6_final.gds"

# Against B0's routed top
[frozen]
start = "build/flow/vsf_top_b0/results/sky130hd/vsf_top/axi_reset/6_final.def"
keep = ["base_layers", "logic", "ports", "pins", "pin_order", "outline"]
layers = ["via3", "met4", "via4", "met5"]
reason = "the metal-only trial puts one spare inverter pair of revision B0's top in series on one net and routes only the nets whose pins changed, on met1 to met3; cells, fill, every other wire and the layers above met3 stay as in B0"

# FAULTS
# A master clocked earlier than the window misses hold at the AXI inputs
[[fault]]
patch = "tests/faults/b0_axi_master_too_early.patch"
fails = "slack"

# A master clocked after the window, which ends at the cap + 0.32 ns, misses a check at the AXI ports
[[fault]]
patch = "tests/faults/b0_axi_master_too_late.patch"
fails = "slack"
