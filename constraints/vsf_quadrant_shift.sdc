# CLOCKS
# 20 MHz shift clock
set shift_period 50.0
set core_period 9.615
create_clock -name clk -period $shift_period [get_ports clk]

# Uncertainty
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Scan enable high
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# SLEW LIMIT
set_max_transition 0.5 [current_design]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]
# The histogram data outputs carry four times the load, because the top's first buffer on them stands about 150 um away past the channel mouth.
set_load 0.040 [get_ports hist_data*]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# The top takes 30 ns on the scan ports, its own 20 ns budget and the route around the memory ring to quadrants 2 and 3.
set_input_delay {*}$core -max 30.0 [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max 30.0 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

# The functional ports keep their budgets so that none is left untimed while shifting.
set top_share [expr {$core_period / 2}]
set data_inputs [get_ports {seed_data* seed_valid map1_data* map1_valid map2_data* map2_valid event_start seed_count* hist_ready cfg_*}]
set data_outputs [get_ports {seed_read seed_addr* map1_read map1_addr* map2_read map2_addr* event_done}]
set_input_delay {*}$core -max $top_share $data_inputs
set_input_delay {*}$core -min 0.0 $data_inputs
set_output_delay {*}$core -max $top_share $data_outputs
set_output_delay {*}$core -min 0.0 $data_outputs

# Histogram outputs
set hist_outputs [get_ports {hist_valid hist_last hist_data*}]
set_output_delay {*}$core -max 7.3 $hist_outputs
set_output_delay {*}$core -min 0.0 $hist_outputs

# Reset
set_input_delay {*}$core -max 3.0 [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]
