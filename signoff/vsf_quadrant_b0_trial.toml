include = "signoff/vsf_quadrant.limits.toml"
name = "vsf_quadrant_b0_trial"
design = "designs/vsf_quadrant_b0.json"

# REVISION B0, METAL-ONLY TRIAL
# B0's routed partition with one spare inverter pair put in series on one
# net, by a change on the metal and via layers alone

[files]
synth = "build/synth/vsf_quadrant/synth.v"
def = "build/flow/vsf_quadrant_b0/results/sky130hd/vsf_quadrant/trial/6_final.def"
gds = "build/flow/vsf_quadrant_b0/results/sky130hd/vsf_quadrant/trial/6_final.gds"

# Against B0's routed partition
[frozen]
start = "build/flow/vsf_quadrant_b0/results/sky130hd/vsf_quadrant/base/6_final.def"
keep = ["base_layers", "logic", "ports", "pins", "pin_order", "outline"]
layers = ["via3", "met4"]
reason = "the metal-only trial puts one spare inverter pair of revision B0's partition in series on one net and routes only the nets whose pins changed, on met1 to met3; cells, fill, every other wire and the layers above met3 stay as in B0"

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

# POWER
# The partition is fed where the top's met5 straps cross its met4 straps, at
# the vias of one copy. make quadrant-power-sources writes the points from the
# routed top.
[power]
sources.VPWR = [
  ["met4", 44.16, 20.40], ["met4", 99.36, 20.40], ["met4", 154.56, 20.40], ["met4", 209.76, 20.40],
  ["met4", 264.96, 20.40], ["met4", 320.16, 20.40], ["met4", 375.36, 20.40], ["met4", 430.56, 20.40],
  ["met4", 485.76, 20.40], ["met4", 540.96, 20.40], ["met4", 44.16, 47.60], ["met4", 99.36, 47.60],
  ["met4", 154.56, 47.60], ["met4", 209.76, 47.60], ["met4", 264.96, 47.60], ["met4", 320.16, 47.60],
  ["met4", 375.36, 47.60], ["met4", 430.56, 47.60], ["met4", 485.76, 47.60], ["met4", 540.96, 47.60],
  ["met4", 44.16, 74.80], ["met4", 99.36, 74.80], ["met4", 154.56, 74.80], ["met4", 209.76, 74.80],
  ["met4", 264.96, 74.80], ["met4", 320.16, 74.80], ["met4", 375.36, 74.80], ["met4", 430.56, 74.80],
  ["met4", 485.76, 74.80], ["met4", 540.96, 74.80], ["met4", 44.16, 102.00], ["met4", 99.36, 102.00],
  ["met4", 154.56, 102.00], ["met4", 209.76, 102.00], ["met4", 264.96, 102.00], ["met4", 320.16, 102.00],
  ["met4", 375.36, 102.00], ["met4", 430.56, 102.00], ["met4", 485.76, 102.00], ["met4", 540.96, 102.00],
  ["met4", 44.16, 129.20], ["met4", 99.36, 129.20], ["met4", 154.56, 129.20], ["met4", 209.76, 129.20],
  ["met4", 264.96, 129.20], ["met4", 320.16, 129.20], ["met4", 375.36, 129.20], ["met4", 430.56, 129.20],
  ["met4", 485.76, 129.20], ["met4", 540.96, 129.20], ["met4", 44.16, 156.40], ["met4", 99.36, 156.40],
  ["met4", 154.56, 156.40], ["met4", 209.76, 156.40], ["met4", 264.96, 156.40], ["met4", 320.16, 156.40],
  ["met4", 375.36, 156.40], ["met4", 430.56, 156.40], ["met4", 485.76, 156.40], ["met4", 540.96, 156.40],
  ["met4", 44.16, 183.60], ["met4", 99.36, 183.60], ["met4", 154.56, 183.60], ["met4", 209.76, 183.60],
  ["met4", 264.96, 183.60], ["met4", 320.16, 183.60], ["met4", 375.36, 183.60], ["met4", 430.56, 183.60],
  ["met4", 485.76, 183.60], ["met4", 540.96, 183.60], ["met4", 44.16, 210.80], ["met4", 99.36, 210.80],
  ["met4", 154.56, 210.80], ["met4", 209.76, 210.80], ["met4", 264.96, 210.80], ["met4", 320.16, 210.80],
  ["met4", 375.36, 210.80], ["met4", 430.56, 210.80], ["met4", 485.76, 210.80], ["met4", 540.96, 210.80],
  ["met4", 44.16, 238.00], ["met4", 99.36, 238.00], ["met4", 154.56, 238.00], ["met4", 209.76, 238.00],
  ["met4", 264.96, 238.00], ["met4", 320.16, 238.00], ["met4", 375.36, 238.00], ["met4", 430.56, 238.00],
  ["met4", 485.76, 238.00], ["met4", 540.96, 238.00], ["met4", 44.16, 265.20], ["met4", 99.36, 265.20],
  ["met4", 154.56, 265.20], ["met4", 209.76, 265.20], ["met4", 264.96, 265.20], ["met4", 320.16, 265.20],
  ["met4", 375.36, 265.20], ["met4", 430.56, 265.20], ["met4", 485.76, 265.20], ["met4", 540.96, 265.20],
  ["met4", 44.16, 292.40], ["met4", 99.36, 292.40], ["met4", 154.56, 292.40], ["met4", 209.76, 292.40],
  ["met4", 264.96, 292.40], ["met4", 320.16, 292.40], ["met4", 375.36, 292.40], ["met4", 430.56, 292.40],
  ["met4", 485.76, 292.40], ["met4", 540.96, 292.40], ["met4", 44.16, 319.60], ["met4", 99.36, 319.60],
  ["met4", 154.56, 319.60], ["met4", 209.76, 319.60], ["met4", 264.96, 319.60], ["met4", 320.16, 319.60],
  ["met4", 375.36, 319.60], ["met4", 430.56, 319.60], ["met4", 485.76, 319.60], ["met4", 540.96, 319.60],
  ["met4", 44.16, 346.80], ["met4", 99.36, 346.80], ["met4", 154.56, 346.80], ["met4", 209.76, 346.80],
  ["met4", 264.96, 346.80], ["met4", 320.16, 346.80], ["met4", 375.36, 346.80], ["met4", 430.56, 346.80],
  ["met4", 485.76, 346.80], ["met4", 540.96, 346.80], ["met4", 44.16, 374.00], ["met4", 99.36, 374.00],
  ["met4", 154.56, 374.00], ["met4", 209.76, 374.00], ["met4", 264.96, 374.00], ["met4", 320.16, 374.00],
  ["met4", 375.36, 374.00], ["met4", 430.56, 374.00], ["met4", 485.76, 374.00], ["met4", 540.96, 374.00],
  ["met4", 44.16, 401.20], ["met4", 99.36, 401.20], ["met4", 154.56, 401.20], ["met4", 209.76, 401.20],
  ["met4", 264.96, 401.20], ["met4", 320.16, 401.20], ["met4", 375.36, 401.20], ["met4", 430.56, 401.20],
  ["met4", 485.76, 401.20], ["met4", 540.96, 401.20], ["met4", 44.16, 428.40], ["met4", 99.36, 428.40],
  ["met4", 154.56, 428.40], ["met4", 209.76, 428.40], ["met4", 264.96, 428.40], ["met4", 320.16, 428.40],
  ["met4", 375.36, 428.40], ["met4", 430.56, 428.40], ["met4", 485.76, 428.40], ["met4", 540.96, 428.40],
  ["met4", 44.16, 455.60], ["met4", 99.36, 455.60], ["met4", 154.56, 455.60], ["met4", 209.76, 455.60],
  ["met4", 264.96, 455.60], ["met4", 320.16, 455.60], ["met4", 375.36, 455.60], ["met4", 430.56, 455.60],
  ["met4", 485.76, 455.60], ["met4", 540.96, 455.60], ["met4", 44.16, 482.80], ["met4", 99.36, 482.80],
  ["met4", 154.56, 482.80], ["met4", 209.76, 482.80], ["met4", 264.96, 482.80], ["met4", 320.16, 482.80],
  ["met4", 375.36, 482.80], ["met4", 430.56, 482.80], ["met4", 485.76, 482.80], ["met4", 540.96, 482.80],
  ["met4", 44.16, 510.00], ["met4", 99.36, 510.00], ["met4", 154.56, 510.00], ["met4", 209.76, 510.00],
  ["met4", 264.96, 510.00], ["met4", 320.16, 510.00], ["met4", 375.36, 510.00], ["met4", 430.56, 510.00],
  ["met4", 485.76, 510.00], ["met4", 540.96, 510.00], ["met4", 44.16, 537.20], ["met4", 99.36, 537.20],
  ["met4", 154.56, 537.20], ["met4", 209.76, 537.20], ["met4", 264.96, 537.20], ["met4", 320.16, 537.20],
  ["met4", 375.36, 537.20], ["met4", 430.56, 537.20], ["met4", 485.76, 537.20], ["met4", 540.96, 537.20],
  ["met4", 44.16, 564.40], ["met4", 99.36, 564.40], ["met4", 154.56, 564.40], ["met4", 209.76, 564.40],
  ["met4", 264.96, 564.40], ["met4", 320.16, 564.40], ["met4", 375.36, 564.40], ["met4", 430.56, 564.40],
  ["met4", 485.76, 564.40], ["met4", 540.96, 564.40], ["met4", 44.16, 591.60], ["met4", 99.36, 591.60],
  ["met4", 154.56, 591.60], ["met4", 209.76, 591.60], ["met4", 264.96, 591.60], ["met4", 320.16, 591.60],
  ["met4", 375.36, 591.60], ["met4", 430.56, 591.60], ["met4", 485.76, 591.60], ["met4", 540.96, 591.60],
  ["met4", 44.16, 618.80], ["met4", 99.36, 618.80], ["met4", 154.56, 618.80], ["met4", 209.76, 618.80],
  ["met4", 264.96, 618.80], ["met4", 320.16, 618.80], ["met4", 375.36, 618.80], ["met4", 430.56, 618.80],
  ["met4", 485.76, 618.80], ["met4", 540.96, 618.80], ["met4", 44.16, 646.00], ["met4", 99.36, 646.00],
  ["met4", 154.56, 646.00], ["met4", 209.76, 646.00], ["met4", 264.96, 646.00], ["met4", 320.16, 646.00],
  ["met4", 375.36, 646.00], ["met4", 430.56, 646.00], ["met4", 485.76, 646.00], ["met4", 540.96, 646.00],
  ["met4", 44.16, 673.20], ["met4", 99.36, 673.20], ["met4", 154.56, 673.20], ["met4", 209.76, 673.20],
  ["met4", 264.96, 673.20], ["met4", 320.16, 673.20], ["met4", 375.36, 673.20], ["met4", 430.56, 673.20],
  ["met4", 485.76, 673.20], ["met4", 540.96, 673.20],
]
sources.VGND = [
  ["met4", 16.56, 6.80], ["met4", 71.76, 6.80], ["met4", 126.96, 6.80], ["met4", 182.16, 6.80],
  ["met4", 237.36, 6.80], ["met4", 292.56, 6.80], ["met4", 347.76, 6.80], ["met4", 402.96, 6.80],
  ["met4", 458.16, 6.80], ["met4", 513.36, 6.80], ["met4", 568.56, 6.80], ["met4", 16.56, 34.00],
  ["met4", 71.76, 34.00], ["met4", 126.96, 34.00], ["met4", 182.16, 34.00], ["met4", 237.36, 34.00],
  ["met4", 292.56, 34.00], ["met4", 347.76, 34.00], ["met4", 402.96, 34.00], ["met4", 458.16, 34.00],
  ["met4", 513.36, 34.00], ["met4", 568.56, 34.00], ["met4", 16.56, 61.20], ["met4", 71.76, 61.20],
  ["met4", 126.96, 61.20], ["met4", 182.16, 61.20], ["met4", 237.36, 61.20], ["met4", 292.56, 61.20],
  ["met4", 347.76, 61.20], ["met4", 402.96, 61.20], ["met4", 458.16, 61.20], ["met4", 513.36, 61.20],
  ["met4", 568.56, 61.20], ["met4", 16.56, 88.40], ["met4", 71.76, 88.40], ["met4", 126.96, 88.40],
  ["met4", 182.16, 88.40], ["met4", 237.36, 88.40], ["met4", 292.56, 88.40], ["met4", 347.76, 88.40],
  ["met4", 402.96, 88.40], ["met4", 458.16, 88.40], ["met4", 513.36, 88.40], ["met4", 568.56, 88.40],
  ["met4", 16.56, 115.60], ["met4", 71.76, 115.60], ["met4", 126.96, 115.60], ["met4", 182.16, 115.60],
  ["met4", 237.36, 115.60], ["met4", 292.56, 115.60], ["met4", 347.76, 115.60], ["met4", 402.96, 115.60],
  ["met4", 458.16, 115.60], ["met4", 513.36, 115.60], ["met4", 568.56, 115.60], ["met4", 16.56, 142.80],
  ["met4", 71.76, 142.80], ["met4", 126.96, 142.80], ["met4", 182.16, 142.80], ["met4", 237.36, 142.80],
  ["met4", 292.56, 142.80], ["met4", 347.76, 142.80], ["met4", 402.96, 142.80], ["met4", 458.16, 142.80],
  ["met4", 513.36, 142.80], ["met4", 568.56, 142.80], ["met4", 16.56, 170.00], ["met4", 71.76, 170.00],
  ["met4", 126.96, 170.00], ["met4", 182.16, 170.00], ["met4", 237.36, 170.00], ["met4", 292.56, 170.00],
  ["met4", 347.76, 170.00], ["met4", 402.96, 170.00], ["met4", 458.16, 170.00], ["met4", 513.36, 170.00],
  ["met4", 568.56, 170.00], ["met4", 16.56, 197.20], ["met4", 71.76, 197.20], ["met4", 126.96, 197.20],
  ["met4", 182.16, 197.20], ["met4", 237.36, 197.20], ["met4", 292.56, 197.20], ["met4", 347.76, 197.20],
  ["met4", 402.96, 197.20], ["met4", 458.16, 197.20], ["met4", 513.36, 197.20], ["met4", 568.56, 197.20],
  ["met4", 16.56, 224.40], ["met4", 71.76, 224.40], ["met4", 126.96, 224.40], ["met4", 182.16, 224.40],
  ["met4", 237.36, 224.40], ["met4", 292.56, 224.40], ["met4", 347.76, 224.40], ["met4", 402.96, 224.40],
  ["met4", 458.16, 224.40], ["met4", 513.36, 224.40], ["met4", 568.56, 224.40], ["met4", 16.56, 251.60],
  ["met4", 71.76, 251.60], ["met4", 126.96, 251.60], ["met4", 182.16, 251.60], ["met4", 237.36, 251.60],
  ["met4", 292.56, 251.60], ["met4", 347.76, 251.60], ["met4", 402.96, 251.60], ["met4", 458.16, 251.60],
  ["met4", 513.36, 251.60], ["met4", 568.56, 251.60], ["met4", 16.56, 278.80], ["met4", 71.76, 278.80],
  ["met4", 126.96, 278.80], ["met4", 182.16, 278.80], ["met4", 237.36, 278.80], ["met4", 292.56, 278.80],
  ["met4", 347.76, 278.80], ["met4", 402.96, 278.80], ["met4", 458.16, 278.80], ["met4", 513.36, 278.80],
  ["met4", 568.56, 278.80], ["met4", 16.56, 306.00], ["met4", 71.76, 306.00], ["met4", 126.96, 306.00],
  ["met4", 182.16, 306.00], ["met4", 237.36, 306.00], ["met4", 292.56, 306.00], ["met4", 347.76, 306.00],
  ["met4", 402.96, 306.00], ["met4", 458.16, 306.00], ["met4", 513.36, 306.00], ["met4", 568.56, 306.00],
  ["met4", 16.56, 333.20], ["met4", 71.76, 333.20], ["met4", 126.96, 333.20], ["met4", 182.16, 333.20],
  ["met4", 237.36, 333.20], ["met4", 292.56, 333.20], ["met4", 347.76, 333.20], ["met4", 402.96, 333.20],
  ["met4", 458.16, 333.20], ["met4", 513.36, 333.20], ["met4", 568.56, 333.20], ["met4", 16.56, 360.40],
  ["met4", 71.76, 360.40], ["met4", 126.96, 360.40], ["met4", 182.16, 360.40], ["met4", 237.36, 360.40],
  ["met4", 292.56, 360.40], ["met4", 347.76, 360.40], ["met4", 402.96, 360.40], ["met4", 458.16, 360.40],
  ["met4", 513.36, 360.40], ["met4", 568.56, 360.40], ["met4", 16.56, 387.60], ["met4", 71.76, 387.60],
  ["met4", 126.96, 387.60], ["met4", 182.16, 387.60], ["met4", 237.36, 387.60], ["met4", 292.56, 387.60],
  ["met4", 347.76, 387.60], ["met4", 402.96, 387.60], ["met4", 458.16, 387.60], ["met4", 513.36, 387.60],
  ["met4", 568.56, 387.60], ["met4", 16.56, 414.80], ["met4", 71.76, 414.80], ["met4", 126.96, 414.80],
  ["met4", 182.16, 414.80], ["met4", 237.36, 414.80], ["met4", 292.56, 414.80], ["met4", 347.76, 414.80],
  ["met4", 402.96, 414.80], ["met4", 458.16, 414.80], ["met4", 513.36, 414.80], ["met4", 568.56, 414.80],
  ["met4", 16.56, 442.00], ["met4", 71.76, 442.00], ["met4", 126.96, 442.00], ["met4", 182.16, 442.00],
  ["met4", 237.36, 442.00], ["met4", 292.56, 442.00], ["met4", 347.76, 442.00], ["met4", 402.96, 442.00],
  ["met4", 458.16, 442.00], ["met4", 513.36, 442.00], ["met4", 568.56, 442.00], ["met4", 16.56, 469.20],
  ["met4", 71.76, 469.20], ["met4", 126.96, 469.20], ["met4", 182.16, 469.20], ["met4", 237.36, 469.20],
  ["met4", 292.56, 469.20], ["met4", 347.76, 469.20], ["met4", 402.96, 469.20], ["met4", 458.16, 469.20],
  ["met4", 513.36, 469.20], ["met4", 568.56, 469.20], ["met4", 16.56, 496.40], ["met4", 71.76, 496.40],
  ["met4", 126.96, 496.40], ["met4", 182.16, 496.40], ["met4", 237.36, 496.40], ["met4", 292.56, 496.40],
  ["met4", 347.76, 496.40], ["met4", 402.96, 496.40], ["met4", 458.16, 496.40], ["met4", 513.36, 496.40],
  ["met4", 568.56, 496.40], ["met4", 16.56, 523.60], ["met4", 71.76, 523.60], ["met4", 126.96, 523.60],
  ["met4", 182.16, 523.60], ["met4", 237.36, 523.60], ["met4", 292.56, 523.60], ["met4", 347.76, 523.60],
  ["met4", 402.96, 523.60], ["met4", 458.16, 523.60], ["met4", 513.36, 523.60], ["met4", 568.56, 523.60],
  ["met4", 16.56, 550.80], ["met4", 71.76, 550.80], ["met4", 126.96, 550.80], ["met4", 182.16, 550.80],
  ["met4", 237.36, 550.80], ["met4", 292.56, 550.80], ["met4", 347.76, 550.80], ["met4", 402.96, 550.80],
  ["met4", 458.16, 550.80], ["met4", 513.36, 550.80], ["met4", 568.56, 550.80], ["met4", 16.56, 578.00],
  ["met4", 71.76, 578.00], ["met4", 126.96, 578.00], ["met4", 182.16, 578.00], ["met4", 237.36, 578.00],
  ["met4", 292.56, 578.00], ["met4", 347.76, 578.00], ["met4", 402.96, 578.00], ["met4", 458.16, 578.00],
  ["met4", 513.36, 578.00], ["met4", 568.56, 578.00], ["met4", 16.56, 605.20], ["met4", 71.76, 605.20],
  ["met4", 126.96, 605.20], ["met4", 182.16, 605.20], ["met4", 237.36, 605.20], ["met4", 292.56, 605.20],
  ["met4", 347.76, 605.20], ["met4", 402.96, 605.20], ["met4", 458.16, 605.20], ["met4", 513.36, 605.20],
  ["met4", 568.56, 605.20], ["met4", 16.56, 632.40], ["met4", 71.76, 632.40], ["met4", 126.96, 632.40],
  ["met4", 182.16, 632.40], ["met4", 237.36, 632.40], ["met4", 292.56, 632.40], ["met4", 347.76, 632.40],
  ["met4", 402.96, 632.40], ["met4", 458.16, 632.40], ["met4", 513.36, 632.40], ["met4", 568.56, 632.40],
  ["met4", 16.56, 659.60], ["met4", 71.76, 659.60], ["met4", 126.96, 659.60], ["met4", 182.16, 659.60],
  ["met4", 237.36, 659.60], ["met4", 292.56, 659.60], ["met4", 347.76, 659.60], ["met4", 402.96, 659.60],
  ["met4", 458.16, 659.60], ["met4", 513.36, 659.60], ["met4", 568.56, 659.60],
]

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
