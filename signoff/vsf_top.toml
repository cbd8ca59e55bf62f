include = "signoff/vsf_top.limits.toml"
design = "designs/vsf_top.json"
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/synth/vsf_top/synth.v"
def = "build/flow/vsf_top/results/sky130hd/vsf_top/base/6_final.def"
gds = "build/flow/vsf_top/results/sky130hd/vsf_top/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/vsf_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vsf_top_shift.sdc"]

# MACROS
# The layout reads copies of the memories' LEF with antenna gate areas on the input pins
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/vsf_top/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/vsf_top/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "vsf_quadrant"
lef = "build/flow/vsf_quadrant/results/sky130hd/vsf_quadrant/base/views/vsf_quadrant.lef"
gds = "build/flow/vsf_quadrant/results/sky130hd/vsf_quadrant/base/6_final.gds"
lib = { slow = "build/flow/vsf_quadrant/results/sky130hd/vsf_quadrant/base/views/vsf_quadrant_slow.lib", typical = "build/flow/vsf_quadrant/results/sky130hd/vsf_quadrant/base/views/vsf_quadrant_typical.lib", fast = "build/flow/vsf_quadrant/results/sky130hd/vsf_quadrant/base/views/vsf_quadrant_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# TIMING
[timing]
max_slew_ns = 0.5

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the memories' Liberty limits these pins to 0.04 ns, which no cell meets; the constraints hold them to 0.5 ns"

# PORT BUDGETS
# Scan ports carry no data in functional mode, and their short budget leaves the period to the chains' route around the memory ring
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Functional ports keep their functional budgets while shifting
[[timing.port]]
name = ["link0_*", "link1_*", "link2_*"]
modes = ["shift"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "vertex_*"
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 10.6]
output_ns = [0.0, 10.6]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = ["rst_n", "axi_rst_n"]
modes = ["shift"]
input_ns = [0.0, 25.0]
driver = "sky130_fd_sc_hd__buf_4"

# POWER
# The chip feeds the grid at both ends of every met5 strap, on the west and east edges
[power]
sources.VDD = [
  ["met5", 1.00, 59.84], ["met5", 2725.88, 59.84],
  ["met5", 1.00, 87.04], ["met5", 2725.88, 87.04],
  ["met5", 1.00, 114.24], ["met5", 2725.88, 114.24],
  ["met5", 1.00, 141.44], ["met5", 2725.88, 141.44],
  ["met5", 1.00, 168.64], ["met5", 2725.88, 168.64],
  ["met5", 1.00, 195.84], ["met5", 2725.88, 195.84],
  ["met5", 1.00, 223.04], ["met5", 2725.88, 223.04],
  ["met5", 1.00, 250.24], ["met5", 2725.88, 250.24],
  ["met5", 1.00, 277.44], ["met5", 2725.88, 277.44],
  ["met5", 1.00, 304.64], ["met5", 2725.88, 304.64],
  ["met5", 1.00, 331.84], ["met5", 2725.88, 331.84],
  ["met5", 1.00, 359.04], ["met5", 2725.88, 359.04],
  ["met5", 1.00, 386.24], ["met5", 2725.88, 386.24],
  ["met5", 1.00, 413.44], ["met5", 2725.88, 413.44],
  ["met5", 1.00, 440.64], ["met5", 2725.88, 440.64],
  ["met5", 1.00, 467.84], ["met5", 2725.88, 467.84],
  ["met5", 1.00, 495.04], ["met5", 2725.88, 495.04],
  ["met5", 1.00, 522.24], ["met5", 2725.88, 522.24],
  ["met5", 1.00, 549.44], ["met5", 2725.88, 549.44],
  ["met5", 1.00, 576.64], ["met5", 2725.88, 576.64],
  ["met5", 1.00, 603.84], ["met5", 2725.88, 603.84],
  ["met5", 1.00, 631.04], ["met5", 2725.88, 631.04],
  ["met5", 1.00, 658.24], ["met5", 2725.88, 658.24],
  ["met5", 1.00, 685.44], ["met5", 2725.88, 685.44],
  ["met5", 1.00, 712.64], ["met5", 2725.88, 712.64],
  ["met5", 1.00, 739.84], ["met5", 2725.88, 739.84],
  ["met5", 1.00, 767.04], ["met5", 2725.88, 767.04],
  ["met5", 1.00, 794.24], ["met5", 2725.88, 794.24],
  ["met5", 1.00, 821.44], ["met5", 2725.88, 821.44],
  ["met5", 1.00, 848.64], ["met5", 2725.88, 848.64],
  ["met5", 1.00, 875.84], ["met5", 2725.88, 875.84],
  ["met5", 1.00, 903.04], ["met5", 2725.88, 903.04],
  ["met5", 1.00, 930.24], ["met5", 2725.88, 930.24],
  ["met5", 1.00, 957.44], ["met5", 2725.88, 957.44],
  ["met5", 1.00, 984.64], ["met5", 2725.88, 984.64],
  ["met5", 1.00, 1011.84], ["met5", 2725.88, 1011.84],
  ["met5", 1.00, 1039.04], ["met5", 2725.88, 1039.04],
  ["met5", 1.00, 1066.24], ["met5", 2725.88, 1066.24],
  ["met5", 1.00, 1093.44], ["met5", 2725.88, 1093.44],
  ["met5", 1.00, 1120.64], ["met5", 2725.88, 1120.64],
  ["met5", 1.00, 1147.84], ["met5", 2725.88, 1147.84],
  ["met5", 1.00, 1175.04], ["met5", 2725.88, 1175.04],
  ["met5", 1.00, 1202.24], ["met5", 2725.88, 1202.24],
  ["met5", 1.00, 1229.44], ["met5", 2725.88, 1229.44],
  ["met5", 1.00, 1256.64], ["met5", 2725.88, 1256.64],
  ["met5", 1.00, 1283.84], ["met5", 2725.88, 1283.84],
  ["met5", 1.00, 1311.04], ["met5", 2725.88, 1311.04],
  ["met5", 1.00, 1338.24], ["met5", 2725.88, 1338.24],
  ["met5", 1.00, 1365.44], ["met5", 2725.88, 1365.44],
  ["met5", 1.00, 1392.64], ["met5", 2725.88, 1392.64],
  ["met5", 1.00, 1419.84], ["met5", 2725.88, 1419.84],
  ["met5", 1.00, 1447.04], ["met5", 2725.88, 1447.04],
  ["met5", 1.00, 1474.24], ["met5", 2725.88, 1474.24],
  ["met5", 1.00, 1501.44], ["met5", 2725.88, 1501.44],
  ["met5", 1.00, 1528.64], ["met5", 2725.88, 1528.64],
  ["met5", 1.00, 1555.84], ["met5", 2725.88, 1555.84],
  ["met5", 1.00, 1583.04], ["met5", 2725.88, 1583.04],
  ["met5", 1.00, 1610.24], ["met5", 2725.88, 1610.24],
  ["met5", 1.00, 1637.44], ["met5", 2725.88, 1637.44],
  ["met5", 1.00, 1664.64], ["met5", 2725.88, 1664.64],
  ["met5", 1.00, 1691.84], ["met5", 2725.88, 1691.84],
  ["met5", 1.00, 1719.04], ["met5", 2725.88, 1719.04],
  ["met5", 1.00, 1746.24], ["met5", 2725.88, 1746.24],
  ["met5", 1.00, 1773.44], ["met5", 2725.88, 1773.44],
  ["met5", 1.00, 1800.64], ["met5", 2725.88, 1800.64],
  ["met5", 1.00, 1827.84], ["met5", 2725.88, 1827.84],
  ["met5", 1.00, 1855.04], ["met5", 2725.88, 1855.04],
  ["met5", 1.00, 1882.24], ["met5", 2725.88, 1882.24],
  ["met5", 1.00, 1909.44], ["met5", 2725.88, 1909.44],
  ["met5", 1.00, 1936.64], ["met5", 2725.88, 1936.64],
  ["met5", 1.00, 1963.84], ["met5", 2725.88, 1963.84],
  ["met5", 1.00, 1991.04], ["met5", 2725.88, 1991.04],
  ["met5", 1.00, 2018.24], ["met5", 2725.88, 2018.24],
  ["met5", 1.00, 2045.44], ["met5", 2725.88, 2045.44],
  ["met5", 1.00, 2072.64], ["met5", 2725.88, 2072.64],
  ["met5", 1.00, 2099.84], ["met5", 2725.88, 2099.84],
  ["met5", 1.00, 2127.04], ["met5", 2725.88, 2127.04],
  ["met5", 1.00, 2154.24], ["met5", 2725.88, 2154.24],
  ["met5", 1.00, 2181.44], ["met5", 2725.88, 2181.44],
  ["met5", 1.00, 2208.64], ["met5", 2725.88, 2208.64],
  ["met5", 1.00, 2235.84], ["met5", 2725.88, 2235.84],
  ["met5", 1.00, 2263.04], ["met5", 2725.88, 2263.04],
  ["met5", 1.00, 2290.24], ["met5", 2725.88, 2290.24],
  ["met5", 1.00, 2317.44], ["met5", 2725.88, 2317.44],
  ["met5", 1.00, 2344.64], ["met5", 2725.88, 2344.64],
]
sources.VSS = [
  ["met5", 1.00, 46.24], ["met5", 2725.88, 46.24],
  ["met5", 1.00, 73.44], ["met5", 2725.88, 73.44],
  ["met5", 1.00, 100.64], ["met5", 2725.88, 100.64],
  ["met5", 1.00, 127.84], ["met5", 2725.88, 127.84],
  ["met5", 1.00, 155.04], ["met5", 2725.88, 155.04],
  ["met5", 1.00, 182.24], ["met5", 2725.88, 182.24],
  ["met5", 1.00, 209.44], ["met5", 2725.88, 209.44],
  ["met5", 1.00, 236.64], ["met5", 2725.88, 236.64],
  ["met5", 1.00, 263.84], ["met5", 2725.88, 263.84],
  ["met5", 1.00, 291.04], ["met5", 2725.88, 291.04],
  ["met5", 1.00, 318.24], ["met5", 2725.88, 318.24],
  ["met5", 1.00, 345.44], ["met5", 2725.88, 345.44],
  ["met5", 1.00, 372.64], ["met5", 2725.88, 372.64],
  ["met5", 1.00, 399.84], ["met5", 2725.88, 399.84],
  ["met5", 1.00, 427.04], ["met5", 2725.88, 427.04],
  ["met5", 1.00, 454.24], ["met5", 2725.88, 454.24],
  ["met5", 1.00, 481.44], ["met5", 2725.88, 481.44],
  ["met5", 1.00, 508.64], ["met5", 2725.88, 508.64],
  ["met5", 1.00, 535.84], ["met5", 2725.88, 535.84],
  ["met5", 1.00, 563.04], ["met5", 2725.88, 563.04],
  ["met5", 1.00, 590.24], ["met5", 2725.88, 590.24],
  ["met5", 1.00, 617.44], ["met5", 2725.88, 617.44],
  ["met5", 1.00, 644.64], ["met5", 2725.88, 644.64],
  ["met5", 1.00, 671.84], ["met5", 2725.88, 671.84],
  ["met5", 1.00, 699.04], ["met5", 2725.88, 699.04],
  ["met5", 1.00, 726.24], ["met5", 2725.88, 726.24],
  ["met5", 1.00, 753.44], ["met5", 2725.88, 753.44],
  ["met5", 1.00, 780.64], ["met5", 2725.88, 780.64],
  ["met5", 1.00, 807.84], ["met5", 2725.88, 807.84],
  ["met5", 1.00, 835.04], ["met5", 2725.88, 835.04],
  ["met5", 1.00, 862.24], ["met5", 2725.88, 862.24],
  ["met5", 1.00, 889.44], ["met5", 2725.88, 889.44],
  ["met5", 1.00, 916.64], ["met5", 2725.88, 916.64],
  ["met5", 1.00, 943.84], ["met5", 2725.88, 943.84],
  ["met5", 1.00, 971.04], ["met5", 2725.88, 971.04],
  ["met5", 1.00, 998.24], ["met5", 2725.88, 998.24],
  ["met5", 1.00, 1025.44], ["met5", 2725.88, 1025.44],
  ["met5", 1.00, 1052.64], ["met5", 2725.88, 1052.64],
  ["met5", 1.00, 1079.84], ["met5", 2725.88, 1079.84],
  ["met5", 1.00, 1107.04], ["met5", 2725.88, 1107.04],
  ["met5", 1.00, 1134.24], ["met5", 2725.88, 1134.24],
  ["met5", 1.00, 1161.44], ["met5", 2725.88, 1161.44],
  ["met5", 1.00, 1188.64], ["met5", 2725.88, 1188.64],
  ["met5", 1.00, 1215.84], ["met5", 2725.88, 1215.84],
  ["met5", 1.00, 1243.04], ["met5", 2725.88, 1243.04],
  ["met5", 1.00, 1270.24], ["met5", 2725.88, 1270.24],
  ["met5", 1.00, 1297.44], ["met5", 2725.88, 1297.44],
  ["met5", 1.00, 1324.64], ["met5", 2725.88, 1324.64],
  ["met5", 1.00, 1351.84], ["met5", 2725.88, 1351.84],
  ["met5", 1.00, 1379.04], ["met5", 2725.88, 1379.04],
  ["met5", 1.00, 1406.24], ["met5", 2725.88, 1406.24],
  ["met5", 1.00, 1433.44], ["met5", 2725.88, 1433.44],
  ["met5", 1.00, 1460.64], ["met5", 2725.88, 1460.64],
  ["met5", 1.00, 1487.84], ["met5", 2725.88, 1487.84],
  ["met5", 1.00, 1515.04], ["met5", 2725.88, 1515.04],
  ["met5", 1.00, 1542.24], ["met5", 2725.88, 1542.24],
  ["met5", 1.00, 1569.44], ["met5", 2725.88, 1569.44],
  ["met5", 1.00, 1596.64], ["met5", 2725.88, 1596.64],
  ["met5", 1.00, 1623.84], ["met5", 2725.88, 1623.84],
  ["met5", 1.00, 1651.04], ["met5", 2725.88, 1651.04],
  ["met5", 1.00, 1678.24], ["met5", 2725.88, 1678.24],
  ["met5", 1.00, 1705.44], ["met5", 2725.88, 1705.44],
  ["met5", 1.00, 1732.64], ["met5", 2725.88, 1732.64],
  ["met5", 1.00, 1759.84], ["met5", 2725.88, 1759.84],
  ["met5", 1.00, 1787.04], ["met5", 2725.88, 1787.04],
  ["met5", 1.00, 1814.24], ["met5", 2725.88, 1814.24],
  ["met5", 1.00, 1841.44], ["met5", 2725.88, 1841.44],
  ["met5", 1.00, 1868.64], ["met5", 2725.88, 1868.64],
  ["met5", 1.00, 1895.84], ["met5", 2725.88, 1895.84],
  ["met5", 1.00, 1923.04], ["met5", 2725.88, 1923.04],
  ["met5", 1.00, 1950.24], ["met5", 2725.88, 1950.24],
  ["met5", 1.00, 1977.44], ["met5", 2725.88, 1977.44],
  ["met5", 1.00, 2004.64], ["met5", 2725.88, 2004.64],
  ["met5", 1.00, 2031.84], ["met5", 2725.88, 2031.84],
  ["met5", 1.00, 2059.04], ["met5", 2725.88, 2059.04],
  ["met5", 1.00, 2086.24], ["met5", 2725.88, 2086.24],
  ["met5", 1.00, 2113.44], ["met5", 2725.88, 2113.44],
  ["met5", 1.00, 2140.64], ["met5", 2725.88, 2140.64],
  ["met5", 1.00, 2167.84], ["met5", 2725.88, 2167.84],
  ["met5", 1.00, 2195.04], ["met5", 2725.88, 2195.04],
  ["met5", 1.00, 2222.24], ["met5", 2725.88, 2222.24],
  ["met5", 1.00, 2249.44], ["met5", 2725.88, 2249.44],
  ["met5", 1.00, 2276.64], ["met5", 2725.88, 2276.64],
  ["met5", 1.00, 2303.84], ["met5", 2725.88, 2303.84],
  ["met5", 1.00, 2331.04], ["met5", 2725.88, 2331.04],
  ["met5", 1.00, 2358.24], ["met5", 2725.88, 2358.24],
]
