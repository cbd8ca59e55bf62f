lassign $argv top out_dir sdc threads
set sources [lrange $argv 4 end]

set kit $::env(PDK_ROOT)/sky130A/libs.ref

# LIBRARIES
# The slow corner comes first and sets the units. The memories have a typical view only.
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef

# Scan flops are swapped in after the floorplan, so synthesis maps to their plain twins only
set_dont_use {
  sky130_fd_sc_hd__probe_*
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__sdf*
  sky130_fd_sc_hd__sedf*
  sky130_fd_sc_hd__dl*
  sky130_fd_sc_hd__ebufn_*
  sky130_fd_sc_hd__einvn_*
  sky130_fd_sc_hd__einvp_*
}

# SETTINGS
set_thread_count $threads

# Registers keep their names and are never merged or inverted, so that the checks against the RTL pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
if {$top eq "vsf_top"} {
  set_reset_inputs {rst_n axi_rst_n}
  read_rtl -top $top -blackbox vsf_quadrant {*}$sources
} else {
  set_reset_inputs rst_n
  read_rtl -top $top {*}$sources
}
link_design $top

# Instantiated clock gates stay as written
set clock_gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*" *]
set_dont_touch $clock_gates

read_sdc -read_dir /opt/signoff $sdc

# SYNTHESIS
# The inner stages guide the equivalence check of the laid-out netlist
synthesize -stages $out_dir/stages

# REPORTS
report_results
report_cell_usage
report_wns
report_tns
report_checks -path_count 5

set latches [get_cells -filter "ref_name =~ sky130_fd_sc_hd__dl*" *]
if {[llength $latches] > 0} {
  error "synthesis made [llength $latches] latches"
}

set flops [get_cells -filter "ref_name =~ sky130_fd_sc_hd__*df*" *]
set memories [get_cells -filter "ref_name =~ sky130_sram_*" *]
set gates [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*" *]
puts "SUMMARY $top cells [llength [get_cells *]] flops [llength $flops] clock_gates [llength $gates] memories [llength $memories] worst_slack [worst_slack -max]"

write_netlist $out_dir/synth.v
