include = "signoff/vsf_quadrant.limits.toml"
design = "designs/vsf_quadrant.json"

[files]
synth = "build/synth/vsf_quadrant/synth.v"
def = "build/flow/vsf_quadrant/results/sky130hd/vsf_quadrant/base/6_final.def"
gds = "build/flow/vsf_quadrant/results/sky130hd/vsf_quadrant/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/vsf_quadrant_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vsf_quadrant_shift.sdc"]

# MACROS
# The memories stand in the top's RTL, around the partition in its bench
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["seed_data[24]", "seed_data[25]", "seed_data[26]", "seed_data[27]", "seed_data[28]", "seed_data[29]", "seed_data[30]", "seed_data[31]", "map1_data[24]", "map1_data[25]", "map1_data[26]", "map1_data[27]", "map1_data[28]", "map1_data[29]", "map1_data[30]", "map1_data[31]", "map2_data[24]", "map2_data[25]", "map2_data[26]", "map2_data[27]", "map2_data[28]", "map2_data[29]", "map2_data[30]", "map2_data[31]"]
reason = "the memories store 0 in bits 31:24 (interface specification, Event flow), so the partition reads only z and phi"

# TIMING
[timing]
max_slew_ns = 0.5

# PORT BUDGETS
# Both sides of every data port end at a register, and the top takes half the core period, also while shifting
[[timing.port]]
name = ["seed_*", "map1_*", "map2_*", "event_*", "hist_ready", "cfg_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# The histogram outputs leave from a register, and the top's first merge stage adds two counts
# in the cycle it captures them
[[timing.port]]
name = ["hist_valid", "hist_last"]
modes = ["func", "shift"]
output_ns = [0.0, 7.3]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "hist_data*"
modes = ["func", "shift"]
output_ns = [0.0, 7.3]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 40

[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 3.0]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 30.0]
output_ns = [0.0, 30.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "scan_en"
modes = ["func", "shift"]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "clk"
modes = ["func", "shift"]
driver = "sky130_fd_sc_hd__clkbuf_8"

# FAULTS
# Each design review finding, put back into the RTL, fails the testbench run that covers it
# S1, engines given whole layer-1 candidates
[[fault]]
patch = "tests/faults/s1_engine_whole_candidates.patch"
fails = "bench:run/test=workload"

# S8, histogram bin gates closed during reset
[[fault]]
patch = "tests/faults/s8_bin_gate_closed_in_reset.patch"
fails = "bench:run/test=core_reset"

# M3, window start cells not clamped
[[fault]]
patch = "tests/faults/m3_window_wraps.patch"
fails = "bench:run/test=overflow"

# M3, beamline z past the histogram kept
[[fault]]
patch = "tests/faults/m3_beamline_bin_wraps.patch"
fails = "bench:run/test=overflow"
