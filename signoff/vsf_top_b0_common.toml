related_clocks = [["clk", "axi_clk"]]
patience = 3

# MACROS
# The layout reads copies of the memories' LEF with antenna gate areas on the input pins
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/vsf_top_b0/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/vsf_top_b0/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "vsf_quadrant"
lef = "build/flow/vsf_quadrant_b0/results/sky130hd/vsf_quadrant/base/views/vsf_quadrant.lef"
gds = "build/flow/vsf_quadrant_b0/results/sky130hd/vsf_quadrant/base/6_final.gds"
lib = { slow = "build/flow/vsf_quadrant_b0/results/sky130hd/vsf_quadrant/base/views/vsf_quadrant_slow.lib", typical = "build/flow/vsf_quadrant_b0/results/sky130hd/vsf_quadrant/base/views/vsf_quadrant_typical.lib", fast = "build/flow/vsf_quadrant_b0/results/sky130hd/vsf_quadrant/base/views/vsf_quadrant_fast.lib" }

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

# FROZEN OUTLINE
# The die fixed at the freeze (doc/plan.rst, RTL freeze)
[[goal]]
figure = "die_width_um"
min = 2759.08
max = 2759.08

[[goal]]
figure = "die_height_um"
min = 2437.12
max = 2437.12

# POWER
# The chip feeds the grid at both ends of every met5 strap, on the west and east edges.
# make power-sources writes the points from the routed DEF.
[power]
sources.VDD = [
  ["met5", 0.80, 59.84], ["met5", 2758.28, 59.84],
  ["met5", 0.80, 87.04], ["met5", 2758.28, 87.04],
  ["met5", 0.80, 114.24], ["met5", 2758.28, 114.24],
  ["met5", 0.80, 141.44], ["met5", 2758.28, 141.44],
  ["met5", 0.80, 168.64], ["met5", 2758.28, 168.64],
  ["met5", 0.80, 195.84], ["met5", 2758.28, 195.84],
  ["met5", 0.80, 223.04], ["met5", 2758.28, 223.04],
  ["met5", 0.80, 250.24], ["met5", 2758.28, 250.24],
  ["met5", 0.80, 277.44], ["met5", 2758.28, 277.44],
  ["met5", 0.80, 304.64], ["met5", 2758.28, 304.64],
  ["met5", 0.80, 331.84], ["met5", 2758.28, 331.84],
  ["met5", 0.80, 359.04], ["met5", 2758.28, 359.04],
  ["met5", 0.80, 386.24], ["met5", 2758.28, 386.24],
  ["met5", 0.80, 413.44], ["met5", 2758.28, 413.44],
  ["met5", 0.80, 440.64], ["met5", 2758.28, 440.64],
  ["met5", 0.80, 467.84], ["met5", 2758.28, 467.84],
  ["met5", 0.80, 495.04], ["met5", 2758.28, 495.04],
  ["met5", 0.80, 522.24], ["met5", 2758.28, 522.24],
  ["met5", 0.80, 549.44], ["met5", 2758.28, 549.44],
  ["met5", 0.80, 576.64], ["met5", 2758.28, 576.64],
  ["met5", 0.80, 603.84], ["met5", 2758.28, 603.84],
  ["met5", 0.80, 631.04], ["met5", 2758.28, 631.04],
  ["met5", 0.80, 658.24], ["met5", 2758.28, 658.24],
  ["met5", 0.80, 685.44], ["met5", 2758.28, 685.44],
  ["met5", 0.80, 712.64], ["met5", 2758.28, 712.64],
  ["met5", 0.80, 739.84], ["met5", 2758.28, 739.84],
  ["met5", 0.80, 767.04], ["met5", 2758.28, 767.04],
  ["met5", 0.80, 794.24], ["met5", 2758.28, 794.24],
  ["met5", 0.80, 821.44], ["met5", 2758.28, 821.44],
  ["met5", 0.80, 848.64], ["met5", 2758.28, 848.64],
  ["met5", 0.80, 875.84], ["met5", 2758.28, 875.84],
  ["met5", 0.80, 903.04], ["met5", 2758.28, 903.04],
  ["met5", 0.80, 930.24], ["met5", 2758.28, 930.24],
  ["met5", 0.80, 957.44], ["met5", 2758.28, 957.44],
  ["met5", 0.80, 984.64], ["met5", 2758.28, 984.64],
  ["met5", 0.80, 1011.84], ["met5", 2758.28, 1011.84],
  ["met5", 0.80, 1039.04], ["met5", 2758.28, 1039.04],
  ["met5", 0.80, 1066.24], ["met5", 2758.28, 1066.24],
  ["met5", 0.80, 1093.44], ["met5", 2758.28, 1093.44],
  ["met5", 0.80, 1120.64], ["met5", 2758.28, 1120.64],
  ["met5", 0.80, 1147.84], ["met5", 2758.28, 1147.84],
  ["met5", 0.80, 1175.04], ["met5", 2758.28, 1175.04],
  ["met5", 0.80, 1202.24], ["met5", 2758.28, 1202.24],
  ["met5", 0.80, 1229.44], ["met5", 2758.28, 1229.44],
  ["met5", 0.80, 1256.64], ["met5", 2758.28, 1256.64],
  ["met5", 0.80, 1283.84], ["met5", 2758.28, 1283.84],
  ["met5", 0.80, 1311.04], ["met5", 2758.28, 1311.04],
  ["met5", 0.80, 1338.24], ["met5", 2758.28, 1338.24],
  ["met5", 0.80, 1365.44], ["met5", 2758.28, 1365.44],
  ["met5", 0.80, 1392.64], ["met5", 2758.28, 1392.64],
  ["met5", 0.80, 1419.84], ["met5", 2758.28, 1419.84],
  ["met5", 0.80, 1447.04], ["met5", 2758.28, 1447.04],
  ["met5", 0.80, 1474.24], ["met5", 2758.28, 1474.24],
  ["met5", 0.80, 1501.44], ["met5", 2758.28, 1501.44],
  ["met5", 0.80, 1528.64], ["met5", 2758.28, 1528.64],
  ["met5", 0.80, 1555.84], ["met5", 2758.28, 1555.84],
  ["met5", 0.80, 1583.04], ["met5", 2758.28, 1583.04],
  ["met5", 0.80, 1610.24], ["met5", 2758.28, 1610.24],
  ["met5", 0.80, 1637.44], ["met5", 2758.28, 1637.44],
  ["met5", 0.80, 1664.64], ["met5", 2758.28, 1664.64],
  ["met5", 0.80, 1691.84], ["met5", 2758.28, 1691.84],
  ["met5", 0.80, 1719.04], ["met5", 2758.28, 1719.04],
  ["met5", 0.80, 1746.24], ["met5", 2758.28, 1746.24],
  ["met5", 0.80, 1773.44], ["met5", 2758.28, 1773.44],
  ["met5", 0.80, 1800.64], ["met5", 2758.28, 1800.64],
  ["met5", 0.80, 1827.84], ["met5", 2758.28, 1827.84],
  ["met5", 0.80, 1855.04], ["met5", 2758.28, 1855.04],
  ["met5", 0.80, 1882.24], ["met5", 2758.28, 1882.24],
  ["met5", 0.80, 1909.44], ["met5", 2758.28, 1909.44],
  ["met5", 0.80, 1936.64], ["met5", 2758.28, 1936.64],
  ["met5", 0.80, 1963.84], ["met5", 2758.28, 1963.84],
  ["met5", 0.80, 1991.04], ["met5", 2758.28, 1991.04],
  ["met5", 0.80, 2018.24], ["met5", 2758.28, 2018.24],
  ["met5", 0.80, 2045.44], ["met5", 2758.28, 2045.44],
  ["met5", 0.80, 2072.64], ["met5", 2758.28, 2072.64],
  ["met5", 0.80, 2099.84], ["met5", 2758.28, 2099.84],
  ["met5", 0.80, 2127.04], ["met5", 2758.28, 2127.04],
  ["met5", 0.80, 2154.24], ["met5", 2758.28, 2154.24],
  ["met5", 0.80, 2181.44], ["met5", 2758.28, 2181.44],
  ["met5", 0.80, 2208.64], ["met5", 2758.28, 2208.64],
  ["met5", 0.80, 2235.84], ["met5", 2758.28, 2235.84],
  ["met5", 0.80, 2263.04], ["met5", 2758.28, 2263.04],
  ["met5", 0.80, 2290.24], ["met5", 2758.28, 2290.24],
  ["met5", 0.80, 2317.44], ["met5", 2758.28, 2317.44],
  ["met5", 0.80, 2344.64], ["met5", 2758.28, 2344.64],
  ["met5", 0.80, 2371.84], ["met5", 2758.28, 2371.84],
  ["met5", 0.80, 2399.04], ["met5", 2758.28, 2399.04],
]
sources.VSS = [
  ["met5", 0.80, 46.24], ["met5", 2758.28, 46.24],
  ["met5", 0.80, 73.44], ["met5", 2758.28, 73.44],
  ["met5", 0.80, 100.64], ["met5", 2758.28, 100.64],
  ["met5", 0.80, 127.84], ["met5", 2758.28, 127.84],
  ["met5", 0.80, 155.04], ["met5", 2758.28, 155.04],
  ["met5", 0.80, 182.24], ["met5", 2758.28, 182.24],
  ["met5", 0.80, 209.44], ["met5", 2758.28, 209.44],
  ["met5", 0.80, 236.64], ["met5", 2758.28, 236.64],
  ["met5", 0.80, 263.84], ["met5", 2758.28, 263.84],
  ["met5", 0.80, 291.04], ["met5", 2758.28, 291.04],
  ["met5", 0.80, 318.24], ["met5", 2758.28, 318.24],
  ["met5", 0.80, 345.44], ["met5", 2758.28, 345.44],
  ["met5", 0.80, 372.64], ["met5", 2758.28, 372.64],
  ["met5", 0.80, 399.84], ["met5", 2758.28, 399.84],
  ["met5", 0.80, 427.04], ["met5", 2758.28, 427.04],
  ["met5", 0.80, 454.24], ["met5", 2758.28, 454.24],
  ["met5", 0.80, 481.44], ["met5", 2758.28, 481.44],
  ["met5", 0.80, 508.64], ["met5", 2758.28, 508.64],
  ["met5", 0.80, 535.84], ["met5", 2758.28, 535.84],
  ["met5", 0.80, 563.04], ["met5", 2758.28, 563.04],
  ["met5", 0.80, 590.24], ["met5", 2758.28, 590.24],
  ["met5", 0.80, 617.44], ["met5", 2758.28, 617.44],
  ["met5", 0.80, 644.64], ["met5", 2758.28, 644.64],
  ["met5", 0.80, 671.84], ["met5", 2758.28, 671.84],
  ["met5", 0.80, 699.04], ["met5", 2758.28, 699.04],
  ["met5", 0.80, 726.24], ["met5", 2758.28, 726.24],
  ["met5", 0.80, 753.44], ["met5", 2758.28, 753.44],
  ["met5", 0.80, 780.64], ["met5", 2758.28, 780.64],
  ["met5", 0.80, 807.84], ["met5", 2758.28, 807.84],
  ["met5", 0.80, 835.04], ["met5", 2758.28, 835.04],
  ["met5", 0.80, 862.24], ["met5", 2758.28, 862.24],
  ["met5", 0.80, 889.44], ["met5", 2758.28, 889.44],
  ["met5", 0.80, 916.64], ["met5", 2758.28, 916.64],
  ["met5", 0.80, 943.84], ["met5", 2758.28, 943.84],
  ["met5", 0.80, 971.04], ["met5", 2758.28, 971.04],
  ["met5", 0.80, 998.24], ["met5", 2758.28, 998.24],
  ["met5", 0.80, 1025.44], ["met5", 2758.28, 1025.44],
  ["met5", 0.80, 1052.64], ["met5", 2758.28, 1052.64],
  ["met5", 0.80, 1079.84], ["met5", 2758.28, 1079.84],
  ["met5", 0.80, 1107.04], ["met5", 2758.28, 1107.04],
  ["met5", 0.80, 1134.24], ["met5", 2758.28, 1134.24],
  ["met5", 0.80, 1161.44], ["met5", 2758.28, 1161.44],
  ["met5", 0.80, 1188.64], ["met5", 2758.28, 1188.64],
  ["met5", 0.80, 1215.84], ["met5", 2758.28, 1215.84],
  ["met5", 0.80, 1243.04], ["met5", 2758.28, 1243.04],
  ["met5", 0.80, 1270.24], ["met5", 2758.28, 1270.24],
  ["met5", 0.80, 1297.44], ["met5", 2758.28, 1297.44],
  ["met5", 0.80, 1324.64], ["met5", 2758.28, 1324.64],
  ["met5", 0.80, 1351.84], ["met5", 2758.28, 1351.84],
  ["met5", 0.80, 1379.04], ["met5", 2758.28, 1379.04],
  ["met5", 0.80, 1406.24], ["met5", 2758.28, 1406.24],
  ["met5", 0.80, 1433.44], ["met5", 2758.28, 1433.44],
  ["met5", 0.80, 1460.64], ["met5", 2758.28, 1460.64],
  ["met5", 0.80, 1487.84], ["met5", 2758.28, 1487.84],
  ["met5", 0.80, 1515.04], ["met5", 2758.28, 1515.04],
  ["met5", 0.80, 1542.24], ["met5", 2758.28, 1542.24],
  ["met5", 0.80, 1569.44], ["met5", 2758.28, 1569.44],
  ["met5", 0.80, 1596.64], ["met5", 2758.28, 1596.64],
  ["met5", 0.80, 1623.84], ["met5", 2758.28, 1623.84],
  ["met5", 0.80, 1651.04], ["met5", 2758.28, 1651.04],
  ["met5", 0.80, 1678.24], ["met5", 2758.28, 1678.24],
  ["met5", 0.80, 1705.44], ["met5", 2758.28, 1705.44],
  ["met5", 0.80, 1732.64], ["met5", 2758.28, 1732.64],
  ["met5", 0.80, 1759.84], ["met5", 2758.28, 1759.84],
  ["met5", 0.80, 1787.04], ["met5", 2758.28, 1787.04],
  ["met5", 0.80, 1814.24], ["met5", 2758.28, 1814.24],
  ["met5", 0.80, 1841.44], ["met5", 2758.28, 1841.44],
  ["met5", 0.80, 1868.64], ["met5", 2758.28, 1868.64],
  ["met5", 0.80, 1895.84], ["met5", 2758.28, 1895.84],
  ["met5", 0.80, 1923.04], ["met5", 2758.28, 1923.04],
  ["met5", 0.80, 1950.24], ["met5", 2758.28, 1950.24],
  ["met5", 0.80, 1977.44], ["met5", 2758.28, 1977.44],
  ["met5", 0.80, 2004.64], ["met5", 2758.28, 2004.64],
  ["met5", 0.80, 2031.84], ["met5", 2758.28, 2031.84],
  ["met5", 0.80, 2059.04], ["met5", 2758.28, 2059.04],
  ["met5", 0.80, 2086.24], ["met5", 2758.28, 2086.24],
  ["met5", 0.80, 2113.44], ["met5", 2758.28, 2113.44],
  ["met5", 0.80, 2140.64], ["met5", 2758.28, 2140.64],
  ["met5", 0.80, 2167.84], ["met5", 2758.28, 2167.84],
  ["met5", 0.80, 2195.04], ["met5", 2758.28, 2195.04],
  ["met5", 0.80, 2222.24], ["met5", 2758.28, 2222.24],
  ["met5", 0.80, 2249.44], ["met5", 2758.28, 2249.44],
  ["met5", 0.80, 2276.64], ["met5", 2758.28, 2276.64],
  ["met5", 0.80, 2303.84], ["met5", 2758.28, 2303.84],
  ["met5", 0.80, 2331.04], ["met5", 2758.28, 2331.04],
  ["met5", 0.80, 2358.24], ["met5", 2758.28, 2358.24],
  ["met5", 0.80, 2385.44], ["met5", 2758.28, 2385.44],
]
