# CLOCKS
set core_period 9.615
set axi_period 19.23
create_clock -name clk -period $core_period [get_ports clk]

# axi_clk comes from the same root as clk at half its rate, so
# both clocks are timed together.
create_clock -name axi_clk -period $axi_period -waveform [list 0 [expr {$axi_period / 2}]] [get_ports axi_clk]

# Uncertainty
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Scan enable low
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memories have a typical view only, so their delays take 10%.
set memory_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -early -cell_delay 0.90 $memory_cells
set_timing_derate -late -cell_delay 1.10 $memory_cells

# SLEW LIMIT
# The memories' address and mask pins are held to this limit instead of their
# own 0.04 ns, which no cell meets. The flow reads their Liberty without it.
set_max_transition 0.5 [current_design]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk axi_clk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs -no_clocks]

set_load 0.010 [get_ports {link*_ready vertex_valid vertex_data* vertex_bop vertex_eop}]
set_load 0.020 [get_ports {s_axi_* scan_out*} -filter "direction == output"]

# PORT BUDGETS
# Budgets count from the mean clock arrival at our registers, and the
# AXI master's registers are taken to be clocked at that same arrival.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# NEIGHBOUR CLOCK
# Neighbours built to the 6.8 ns insertion cap, which scales with our
# tree at the other corners, may clock their registers that late, so the
# link and vertex input setup and output hold budgets grow by our gap to
# the cap. Sign-off takes its own corner's gap, and the flow takes the
# slow gap for setup and the fast gap for hold, because the wider gap at
# both corners had hold repair take the setup of link*_ready.
proc neighbour_gap {corner} {
  set cap [dict get {slow 6.8 typical 3.88 fast 2.67} $corner]
  set mean [mean_clock_arrival clk $corner]
  # No gap before the tree
  if {$mean == 0.0} {
    return 0.0
  }
  expr {max(0.0, $cap - $mean)}
}

# Gap per session
if {[info exists ::SIGNOFF_ROLE]} {
  set input_gap [neighbour_gap $::SIGNOFF_ROLE]
  set output_gap $input_gap
} else {
  set input_gap [neighbour_gap slow]
  set output_gap [neighbour_gap fast]
}

# Cluster links
set link_inputs [get_ports {link*_valid link*_data* link*_bop link*_eop}]
set link_outputs [get_ports link*_ready]
set_input_delay {*}$core -max [expr {3.9 + $input_gap}] $link_inputs
set_input_delay {*}$core -min 0.0 $link_inputs
set_output_delay {*}$core -max 3.9 $link_outputs
set_output_delay {*}$core -min [expr {-$output_gap}] $link_outputs

# Vertex output
set vertex_inputs [get_ports vertex_ready]
set vertex_outputs [get_ports {vertex_valid vertex_data* vertex_bop vertex_eop}]
set_input_delay {*}$core -max [expr {3.4 + $input_gap}] $vertex_inputs
set_input_delay {*}$core -min 0.0 $vertex_inputs
set_output_delay {*}$core -max 3.4 $vertex_outputs
set_output_delay {*}$core -min [expr {-$output_gap}] $vertex_outputs

# AXI4-Lite
set axi_inputs [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [get_ports s_axi_* -filter "direction == output"]
set_input_delay {*}$axi -max 10.6 $axi_inputs
set_input_delay {*}$axi -min 0.0 $axi_inputs
set_output_delay {*}$axi -max 10.6 $axi_outputs
set_output_delay {*}$axi -min 0.0 $axi_outputs

# Resets
set_input_delay {*}$core -max [expr {$core_period / 2}] [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]
set_input_delay {*}$axi -max [expr {$axi_period / 2}] [get_ports axi_rst_n]
set_input_delay {*}$axi -min 0.0 [get_ports axi_rst_n]

# Scan ports carry no data in this mode, and the short budget leaves the chains
# of quadrants 2 and 3 the period for their route around the memory ring.
set_input_delay {*}$core -max 0.5 [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max 0.5 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]
