include = ["signoff/vsf_top.limits.toml", "signoff/vsf_top_common.toml"]
name = "vsf_top_eco1"
design = "designs/vsf_top_eco1.json"

# ECO 1
# The COMMIT hand-over of the patches in eco/, as gates on the frozen top's database after global
# routing, routed again by the flow's own detailed routing stage
[files]
synth = "build/eco/synth/vsf_top/synth.v"
def = "build/flow/vsf_top/results/sky130hd/vsf_top/eco1/6_final.def"
gds = "build/flow/vsf_top/results/sky130hd/vsf_top/eco1/6_final.gds"

# The detailed routing stage repairs slew and antennas on its new routes and legalises again, so
# cells near repaired nets move and placement is not held. The two commit registers take the
# names of the patched RTL.
[frozen]
start = "build/flow/vsf_top/results/sky130hd/vsf_top/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_registers.commit_strobe$_SDFF_PP0_", "u_registers.commit_seen$_SDFF_PP0_", "u_registers.commit_request$_SDFF_PP0_", "u_registers.commit_taken$_SDFF_PP0_"]
reason = "ECO 1 adds four gates to the AXI registers; the ports, pins, outline and clock tree of the signed-off top stay as they were"

# FAULTS
# The COMMIT rule of ECO 1, put back into the patched RTL, fails the testbench run that covers it
# R6, COMMIT accepted during a core reset
[[fault]]
patch = "tests/faults/eco1_commit_in_core_reset.patch"
fails = "bench:run/test=core_reset"

# R6, COMMIT at the start of a core reset lost, later writes not held
[[fault]]
patch = "tests/faults/eco1_commit_lost_at_reset_start.patch"
fails = "bench:run/test=core_reset"
