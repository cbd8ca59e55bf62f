# DESIGN
# The routed top with the routed partition's netlist in place of its
# abstract, so that the clock is traced to the partitions' own flops.
read_liberty $::env(SLOW_LIBERTY)
foreach lib $::env(SRAM_LIBS) {
  read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(PARTITION_NETLIST)
link_design -hier vsf_top

# PARASITICS
# The top's own extraction, and the partition's for each copy by its path
read_spef $::env(TOP_SPEF)
set partitions {}
foreach inst [get_cells -filter "ref_name == vsf_quadrant" *] {
  lappend partitions [get_full_name $inst]
}
foreach partition [lsort $partitions] {
  read_spef -path $partition $::env(PARTITION_SPEF)
}

# CLOCKS
# Insertion delay alone: no derates and no uncertainty, with the clock ports
# driven as the constraints drive them.
create_clock -name clk -period 9.615 [get_ports clk]
create_clock -name axi_clk -period 19.23 [get_ports axi_clk]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk axi_clk}]
set_propagated_clock [all_clocks]

# SINKS
# Every flop's clock pin and every SRAM clock pin, grouped by level
proc sink_group {pin} {
  set name [get_full_name $pin]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match sky130_sram_* $cell]} {
    return "top SRAMs"
  }
  if {[regexp {^(u_quadrant[0-9]+)/} $name -> partition]} {
    return "$partition flops"
  }
  return "top flops"
}

set arrivals [dict create]
set clock_pins [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk0] [get_pins -hierarchical */clk1]]
foreach pin $clock_pins {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    continue
  }
  set clock [get_full_name [lindex $clocks 0]]
  set arrival [get_property $pin arrival_max_rise]
  dict lappend arrivals "$clock [sink_group $pin]" [list $arrival [get_full_name $pin]]
}

# REPORT
puts [format "%-8s %-18s %6s %8s %8s %8s  %s" clock sinks count min mean max "latest sink"]
set latest {0 ""}
foreach key [lsort [dict keys $arrivals]] {
  set entries [lsort -real -index 0 [dict get $arrivals $key]]
  set total 0.0
  foreach entry $entries {
    set total [expr {$total + [lindex $entry 0]}]
  }
  lassign [lindex $entries end] high high_pin
  puts [format "%-8s %-18s %6d %8.3f %8.3f %8.3f  %s" [lindex $key 0] [lrange $key 1 end] [llength $entries] \
    [lindex $entries 0 0] [expr {$total / [llength $entries]}] $high $high_pin]
  if {$high > [lindex $latest 0]} {
    set latest [list $high $high_pin]
  }
}
puts [format "Largest insertion delay %.3f ns at %s (limit %.1f ns)" {*}$latest $::env(INSERTION_LIMIT)]

# The arrival at a partition's clk pin is read at the output of the tap
# that drives it, a few tens of microns away.
foreach partition [lsort $partitions] {
  set net [get_nets -of_objects [get_pins $partition/clk]]
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_hierarchical]} {
      puts [format "%s/clk at %.3f ns from %s (budget %.1f ns)" $partition [get_property $pin arrival_max_rise] \
        [get_full_name $pin] $::env(PARTITION_PIN_BUDGET)]
    }
  }
}

# PORT REGISTERS
# The registers that the top's data ports reach in one step, and their
# spread about the mean arrival of their clock
set inputs [get_ports {link*_valid link*_data* link*_bop link*_eop vertex_ready s_axi_*} -filter "direction == input"]
set outputs [get_ports {link*_ready vertex_valid vertex_data* vertex_bop vertex_eop s_axi_*} -filter "direction == output"]
set registers [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
  [get_fanin -to $outputs -startpoints_only -only_cells -flat]]
set port_arrivals [dict create]
foreach register [lsort -unique [lmap cell $registers {get_full_name $cell}]] {
  set pin [get_pins -quiet $register/CLK]
  if {[llength $pin] != 1 || [llength [get_property $pin clocks]] != 1} {
    continue
  }
  dict lappend port_arrivals [get_full_name [lindex [get_property $pin clocks] 0]] [get_property $pin arrival_max_rise]
}
foreach clock [lsort [dict keys $port_arrivals]] {
  set values [lsort -real [dict get $port_arrivals $clock]]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "Port registers on %s: %d, arrival %.3f to %.3f ns, skew %.3f ns, at most %.3f ns from the mean" \
    $clock [llength $values] [lindex $values 0] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}] \
    [expr {max($mean - [lindex $values 0], [lindex $values end] - $mean)}]]
}

# VERDICT
if {[lindex $latest 0] > $::env(INSERTION_LIMIT)} {
  puts "FAIL: insertion delay over the limit"
  exit 1
}
puts "PASS: insertion delay within the limit"
