include = "signoff/vsf_top.limits.toml"
design = "designs/vsf_top.json"
related_clocks = [["clk", "axi_clk"]]
patience = 3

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

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every response is OKAY (interface specification, AXI4-Lite slave)"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_arprot", "s_axi_awprot", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "address bits 1:0 and the protection fields are ignored, and no register holds write-data bits 31:26 (interface specification, AXI4-Lite slave and Registers)"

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
  ["met5", 0.80, 59.84], ["met5", 2765.64, 59.84],
  ["met5", 0.80, 87.04], ["met5", 2765.64, 87.04],
  ["met5", 0.80, 114.24], ["met5", 2765.64, 114.24],
  ["met5", 0.80, 141.44], ["met5", 2765.64, 141.44],
  ["met5", 0.80, 168.64], ["met5", 2765.64, 168.64],
  ["met5", 0.80, 195.84], ["met5", 2765.64, 195.84],
  ["met5", 0.80, 223.04], ["met5", 2765.64, 223.04],
  ["met5", 0.80, 250.24], ["met5", 2765.64, 250.24],
  ["met5", 0.80, 277.44], ["met5", 2765.64, 277.44],
  ["met5", 0.80, 304.64], ["met5", 2765.64, 304.64],
  ["met5", 0.80, 331.84], ["met5", 2765.64, 331.84],
  ["met5", 0.80, 359.04], ["met5", 2765.64, 359.04],
  ["met5", 0.80, 386.24], ["met5", 2765.64, 386.24],
  ["met5", 0.80, 413.44], ["met5", 2765.64, 413.44],
  ["met5", 0.80, 440.64], ["met5", 2765.64, 440.64],
  ["met5", 0.80, 467.84], ["met5", 2765.64, 467.84],
  ["met5", 0.80, 495.04], ["met5", 2765.64, 495.04],
  ["met5", 0.80, 522.24], ["met5", 2765.64, 522.24],
  ["met5", 0.80, 549.44], ["met5", 2765.64, 549.44],
  ["met5", 0.80, 576.64], ["met5", 2765.64, 576.64],
  ["met5", 0.80, 603.84], ["met5", 2765.64, 603.84],
  ["met5", 0.80, 631.04], ["met5", 2765.64, 631.04],
  ["met5", 0.80, 658.24], ["met5", 2765.64, 658.24],
  ["met5", 0.80, 685.44], ["met5", 2765.64, 685.44],
  ["met5", 0.80, 712.64], ["met5", 2765.64, 712.64],
  ["met5", 0.80, 739.84], ["met5", 2765.64, 739.84],
  ["met5", 0.80, 767.04], ["met5", 2765.64, 767.04],
  ["met5", 0.80, 794.24], ["met5", 2765.64, 794.24],
  ["met5", 0.80, 821.44], ["met5", 2765.64, 821.44],
  ["met5", 0.80, 848.64], ["met5", 2765.64, 848.64],
  ["met5", 0.80, 875.84], ["met5", 2765.64, 875.84],
  ["met5", 0.80, 903.04], ["met5", 2765.64, 903.04],
  ["met5", 0.80, 930.24], ["met5", 2765.64, 930.24],
  ["met5", 0.80, 957.44], ["met5", 2765.64, 957.44],
  ["met5", 0.80, 984.64], ["met5", 2765.64, 984.64],
  ["met5", 0.80, 1011.84], ["met5", 2765.64, 1011.84],
  ["met5", 0.80, 1039.04], ["met5", 2765.64, 1039.04],
  ["met5", 0.80, 1066.24], ["met5", 2765.64, 1066.24],
  ["met5", 0.80, 1093.44], ["met5", 2765.64, 1093.44],
  ["met5", 0.80, 1120.64], ["met5", 2765.64, 1120.64],
  ["met5", 0.80, 1147.84], ["met5", 2765.64, 1147.84],
  ["met5", 0.80, 1175.04], ["met5", 2765.64, 1175.04],
  ["met5", 0.80, 1202.24], ["met5", 2765.64, 1202.24],
  ["met5", 0.80, 1229.44], ["met5", 2765.64, 1229.44],
  ["met5", 0.80, 1256.64], ["met5", 2765.64, 1256.64],
  ["met5", 0.80, 1283.84], ["met5", 2765.64, 1283.84],
  ["met5", 0.80, 1311.04], ["met5", 2765.64, 1311.04],
  ["met5", 0.80, 1338.24], ["met5", 2765.64, 1338.24],
  ["met5", 0.80, 1365.44], ["met5", 2765.64, 1365.44],
  ["met5", 0.80, 1392.64], ["met5", 2765.64, 1392.64],
  ["met5", 0.80, 1419.84], ["met5", 2765.64, 1419.84],
  ["met5", 0.80, 1447.04], ["met5", 2765.64, 1447.04],
  ["met5", 0.80, 1474.24], ["met5", 2765.64, 1474.24],
  ["met5", 0.80, 1501.44], ["met5", 2765.64, 1501.44],
  ["met5", 0.80, 1528.64], ["met5", 2765.64, 1528.64],
  ["met5", 0.80, 1555.84], ["met5", 2765.64, 1555.84],
  ["met5", 0.80, 1583.04], ["met5", 2765.64, 1583.04],
  ["met5", 0.80, 1610.24], ["met5", 2765.64, 1610.24],
  ["met5", 0.80, 1637.44], ["met5", 2765.64, 1637.44],
  ["met5", 0.80, 1664.64], ["met5", 2765.64, 1664.64],
  ["met5", 0.80, 1691.84], ["met5", 2765.64, 1691.84],
  ["met5", 0.80, 1719.04], ["met5", 2765.64, 1719.04],
  ["met5", 0.80, 1746.24], ["met5", 2765.64, 1746.24],
  ["met5", 0.80, 1773.44], ["met5", 2765.64, 1773.44],
  ["met5", 0.80, 1800.64], ["met5", 2765.64, 1800.64],
  ["met5", 0.80, 1827.84], ["met5", 2765.64, 1827.84],
  ["met5", 0.80, 1855.04], ["met5", 2765.64, 1855.04],
  ["met5", 0.80, 1882.24], ["met5", 2765.64, 1882.24],
  ["met5", 0.80, 1909.44], ["met5", 2765.64, 1909.44],
  ["met5", 0.80, 1936.64], ["met5", 2765.64, 1936.64],
  ["met5", 0.80, 1963.84], ["met5", 2765.64, 1963.84],
  ["met5", 0.80, 1991.04], ["met5", 2765.64, 1991.04],
  ["met5", 0.80, 2018.24], ["met5", 2765.64, 2018.24],
  ["met5", 0.80, 2045.44], ["met5", 2765.64, 2045.44],
  ["met5", 0.80, 2072.64], ["met5", 2765.64, 2072.64],
  ["met5", 0.80, 2099.84], ["met5", 2765.64, 2099.84],
  ["met5", 0.80, 2127.04], ["met5", 2765.64, 2127.04],
  ["met5", 0.80, 2154.24], ["met5", 2765.64, 2154.24],
  ["met5", 0.80, 2181.44], ["met5", 2765.64, 2181.44],
  ["met5", 0.80, 2208.64], ["met5", 2765.64, 2208.64],
  ["met5", 0.80, 2235.84], ["met5", 2765.64, 2235.84],
  ["met5", 0.80, 2263.04], ["met5", 2765.64, 2263.04],
  ["met5", 0.80, 2290.24], ["met5", 2765.64, 2290.24],
  ["met5", 0.80, 2317.44], ["met5", 2765.64, 2317.44],
  ["met5", 0.80, 2344.64], ["met5", 2765.64, 2344.64],
  ["met5", 0.80, 2371.84], ["met5", 2765.64, 2371.84],
  ["met5", 0.80, 2399.04], ["met5", 2765.64, 2399.04],
]
sources.VSS = [
  ["met5", 0.80, 46.24], ["met5", 2765.64, 46.24],
  ["met5", 0.80, 73.44], ["met5", 2765.64, 73.44],
  ["met5", 0.80, 100.64], ["met5", 2765.64, 100.64],
  ["met5", 0.80, 127.84], ["met5", 2765.64, 127.84],
  ["met5", 0.80, 155.04], ["met5", 2765.64, 155.04],
  ["met5", 0.80, 182.24], ["met5", 2765.64, 182.24],
  ["met5", 0.80, 209.44], ["met5", 2765.64, 209.44],
  ["met5", 0.80, 236.64], ["met5", 2765.64, 236.64],
  ["met5", 0.80, 263.84], ["met5", 2765.64, 263.84],
  ["met5", 0.80, 291.04], ["met5", 2765.64, 291.04],
  ["met5", 0.80, 318.24], ["met5", 2765.64, 318.24],
  ["met5", 0.80, 345.44], ["met5", 2765.64, 345.44],
  ["met5", 0.80, 372.64], ["met5", 2765.64, 372.64],
  ["met5", 0.80, 399.84], ["met5", 2765.64, 399.84],
  ["met5", 0.80, 427.04], ["met5", 2765.64, 427.04],
  ["met5", 0.80, 454.24], ["met5", 2765.64, 454.24],
  ["met5", 0.80, 481.44], ["met5", 2765.64, 481.44],
  ["met5", 0.80, 508.64], ["met5", 2765.64, 508.64],
  ["met5", 0.80, 535.84], ["met5", 2765.64, 535.84],
  ["met5", 0.80, 563.04], ["met5", 2765.64, 563.04],
  ["met5", 0.80, 590.24], ["met5", 2765.64, 590.24],
  ["met5", 0.80, 617.44], ["met5", 2765.64, 617.44],
  ["met5", 0.80, 644.64], ["met5", 2765.64, 644.64],
  ["met5", 0.80, 671.84], ["met5", 2765.64, 671.84],
  ["met5", 0.80, 699.04], ["met5", 2765.64, 699.04],
  ["met5", 0.80, 726.24], ["met5", 2765.64, 726.24],
  ["met5", 0.80, 753.44], ["met5", 2765.64, 753.44],
  ["met5", 0.80, 780.64], ["met5", 2765.64, 780.64],
  ["met5", 0.80, 807.84], ["met5", 2765.64, 807.84],
  ["met5", 0.80, 835.04], ["met5", 2765.64, 835.04],
  ["met5", 0.80, 862.24], ["met5", 2765.64, 862.24],
  ["met5", 0.80, 889.44], ["met5", 2765.64, 889.44],
  ["met5", 0.80, 916.64], ["met5", 2765.64, 916.64],
  ["met5", 0.80, 943.84], ["met5", 2765.64, 943.84],
  ["met5", 0.80, 971.04], ["met5", 2765.64, 971.04],
  ["met5", 0.80, 998.24], ["met5", 2765.64, 998.24],
  ["met5", 0.80, 1025.44], ["met5", 2765.64, 1025.44],
  ["met5", 0.80, 1052.64], ["met5", 2765.64, 1052.64],
  ["met5", 0.80, 1079.84], ["met5", 2765.64, 1079.84],
  ["met5", 0.80, 1107.04], ["met5", 2765.64, 1107.04],
  ["met5", 0.80, 1134.24], ["met5", 2765.64, 1134.24],
  ["met5", 0.80, 1161.44], ["met5", 2765.64, 1161.44],
  ["met5", 0.80, 1188.64], ["met5", 2765.64, 1188.64],
  ["met5", 0.80, 1215.84], ["met5", 2765.64, 1215.84],
  ["met5", 0.80, 1243.04], ["met5", 2765.64, 1243.04],
  ["met5", 0.80, 1270.24], ["met5", 2765.64, 1270.24],
  ["met5", 0.80, 1297.44], ["met5", 2765.64, 1297.44],
  ["met5", 0.80, 1324.64], ["met5", 2765.64, 1324.64],
  ["met5", 0.80, 1351.84], ["met5", 2765.64, 1351.84],
  ["met5", 0.80, 1379.04], ["met5", 2765.64, 1379.04],
  ["met5", 0.80, 1406.24], ["met5", 2765.64, 1406.24],
  ["met5", 0.80, 1433.44], ["met5", 2765.64, 1433.44],
  ["met5", 0.80, 1460.64], ["met5", 2765.64, 1460.64],
  ["met5", 0.80, 1487.84], ["met5", 2765.64, 1487.84],
  ["met5", 0.80, 1515.04], ["met5", 2765.64, 1515.04],
  ["met5", 0.80, 1542.24], ["met5", 2765.64, 1542.24],
  ["met5", 0.80, 1569.44], ["met5", 2765.64, 1569.44],
  ["met5", 0.80, 1596.64], ["met5", 2765.64, 1596.64],
  ["met5", 0.80, 1623.84], ["met5", 2765.64, 1623.84],
  ["met5", 0.80, 1651.04], ["met5", 2765.64, 1651.04],
  ["met5", 0.80, 1678.24], ["met5", 2765.64, 1678.24],
  ["met5", 0.80, 1705.44], ["met5", 2765.64, 1705.44],
  ["met5", 0.80, 1732.64], ["met5", 2765.64, 1732.64],
  ["met5", 0.80, 1759.84], ["met5", 2765.64, 1759.84],
  ["met5", 0.80, 1787.04], ["met5", 2765.64, 1787.04],
  ["met5", 0.80, 1814.24], ["met5", 2765.64, 1814.24],
  ["met5", 0.80, 1841.44], ["met5", 2765.64, 1841.44],
  ["met5", 0.80, 1868.64], ["met5", 2765.64, 1868.64],
  ["met5", 0.80, 1895.84], ["met5", 2765.64, 1895.84],
  ["met5", 0.80, 1923.04], ["met5", 2765.64, 1923.04],
  ["met5", 0.80, 1950.24], ["met5", 2765.64, 1950.24],
  ["met5", 0.80, 1977.44], ["met5", 2765.64, 1977.44],
  ["met5", 0.80, 2004.64], ["met5", 2765.64, 2004.64],
  ["met5", 0.80, 2031.84], ["met5", 2765.64, 2031.84],
  ["met5", 0.80, 2059.04], ["met5", 2765.64, 2059.04],
  ["met5", 0.80, 2086.24], ["met5", 2765.64, 2086.24],
  ["met5", 0.80, 2113.44], ["met5", 2765.64, 2113.44],
  ["met5", 0.80, 2140.64], ["met5", 2765.64, 2140.64],
  ["met5", 0.80, 2167.84], ["met5", 2765.64, 2167.84],
  ["met5", 0.80, 2195.04], ["met5", 2765.64, 2195.04],
  ["met5", 0.80, 2222.24], ["met5", 2765.64, 2222.24],
  ["met5", 0.80, 2249.44], ["met5", 2765.64, 2249.44],
  ["met5", 0.80, 2276.64], ["met5", 2765.64, 2276.64],
  ["met5", 0.80, 2303.84], ["met5", 2765.64, 2303.84],
  ["met5", 0.80, 2331.04], ["met5", 2765.64, 2331.04],
  ["met5", 0.80, 2358.24], ["met5", 2765.64, 2358.24],
  ["met5", 0.80, 2385.44], ["met5", 2765.64, 2385.44],
]
