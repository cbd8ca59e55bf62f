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

proc level_of {name} {
  if {[regexp {^(u_quadrant[0-9]+)/} $name -> partition]} {
    return $partition
  }
  return top
}

# NETLIST SINKS
# Counted by cell type, apart from the clock pins that the timer traces below
set kinds {
  flops sky130_fd_sc_hd__*df* 1
  latches {sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr*} 1
  gates sky130_fd_sc_hd__*dlclkp* 1
  "SRAM pins" sky130_sram_* 2
}
set netlist_sinks [dict create]
set kind_of [dict create]
foreach {kind patterns pins} $kinds {
  foreach pattern $patterns {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ $pattern" *] {
      set name [get_full_name $cell]
      dict incr netlist_sinks "[level_of $name] $kind" $pins
      dict set kind_of $name $kind
    }
  }
}

# MEASURED SINKS
# Every flop's, gate's and SRAM's clock pin, grouped by level
proc sink_group {pin} {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match sky130_sram_* $cell]} {
    return "top SRAMs"
  }
  return "[level_of [get_full_name $pin]] flops"
}

set arrivals [dict create]
set measured [dict create]
set unclocked {}
set clock_pins [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk0] [get_pins -hierarchical */clk1]]
foreach pin $clock_pins {
  set name [get_full_name $pin]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    lappend unclocked $name
    continue
  }
  dict incr measured [level_of $name]
  set clock [get_full_name [lindex $clocks 0]]
  set arrival [get_property $pin arrival_max_rise]
  dict lappend arrivals "$clock [sink_group $pin]" [list $arrival $name]
}

# SINK COUNTS
set failures {}
puts [format "%-12s %7s %7s %7s %9s %8s %8s" level flops latches gates "SRAM pins" netlist measured]
foreach level [concat top [lsort $partitions]] {
  set row {}
  set total 0
  foreach {kind patterns pins} $kinds {
    set count [expr {[dict exists $netlist_sinks "$level $kind"] ? [dict get $netlist_sinks "$level $kind"] : 0}]
    lappend row $count
    incr total $count
  }
  set found [expr {[dict exists $measured $level] ? [dict get $measured $level] : 0}]
  puts [format "%-12s %7d %7d %7d %9d %8d %8d" $level {*}$row $total $found]
  if {$found != $total} {
    lappend failures "$level has $total clock sinks in its netlist and $found measured"
  }
}
foreach name [lrange $unclocked 0 9] {
  puts "Clock pin without exactly one clock: $name"
}
if {[dict size $measured] == 0} {
  lappend failures "no clock sinks measured"
}

# INSERTION DELAY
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
if {[lindex $latest 0] > $::env(INSERTION_LIMIT)} {
  lappend failures [format "insertion delay %.3f ns at %s over the limit of %.1f ns" {*}$latest $::env(INSERTION_LIMIT)]
}

# PARTITION CLOCK PINS
# The arrival at a partition's clk pin is read at the output of the tap
# that drives it, a few tens of microns away. The plan's figure for it was
# an estimate for the partition's budgets and is printed, not held.
foreach partition [lsort $partitions] {
  set net [get_nets -of_objects [get_pins $partition/clk]]
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_hierarchical]} {
      puts [format "%s/clk at %.3f ns from %s (plan estimate %.1f ns)" $partition [get_property $pin arrival_max_rise] \
        [get_full_name $pin] $::env(PARTITION_PIN_ESTIMATE)]
    }
  }
}

# PORT REGISTERS
# The registers one step from each group of ports, against the mean arrival
# of their clock at the top's own flops, where the port budgets count from.
# Scan enable is left out because it reaches every flop.
set port_groups {
  links {link0_* link1_* link2_*}
  vertex {vertex_*}
  axi {s_axi_*}
  rst_n rst_n
  axi_rst_n axi_rst_n
  scan {scan_in* scan_out*}
}
set grouped [get_ports {clk axi_clk scan_en}]
foreach {group patterns} $port_groups {
  set grouped [concat $grouped [get_ports $patterns]]
}
set grouped [lmap port $grouped {get_full_name $port}]
foreach port [get_ports *] {
  if {[get_full_name $port] ni $grouped} {
    lappend failures "port [get_full_name $port] is in no port group"
  }
}

set means [dict create]
foreach key [dict keys $arrivals] {
  lassign $key clock level
  if {$level ne "top" || [lindex $key 2] ne "flops"} {
    continue
  }
  foreach entry [dict get $arrivals $key] {
    if {[dict get $kind_of [regsub {/CLK$} [lindex $entry 1] ""]] eq "flops"} {
      dict lappend means $clock [lindex $entry 0]
    }
  }
}
dict for {clock values} $means {
  dict set means $clock [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set port_skew [dict create]
foreach {group patterns} $port_groups {
  set inputs [get_ports -quiet $patterns -filter "direction == input"]
  set outputs [get_ports -quiet $patterns -filter "direction == output"]
  set registers {}
  if {[llength $inputs]} {
    set registers [get_fanout -from $inputs -endpoints_only -only_cells -flat]
  }
  if {[llength $outputs]} {
    set registers [concat $registers [get_fanin -to $outputs -startpoints_only -only_cells -flat]]
  }
  set group_arrivals [dict create]
  foreach register [lsort -unique [lmap cell $registers {get_full_name $cell}]] {
    set pin [get_pins -quiet $register/CLK]
    if {[llength $pin] != 1 || [llength [get_property $pin clocks]] != 1} {
      continue
    }
    dict lappend group_arrivals [get_full_name [lindex [get_property $pin clocks] 0]] \
      [list [get_property $pin arrival_max_rise] $register]
  }
  if {[dict size $group_arrivals] == 0} {
    lappend failures "no registers found on the $group ports"
    continue
  }
  dict for {clock entries} $group_arrivals {
    set entries [lsort -real -index 0 $entries]
    set mean [dict get $means $clock]
    set early [lindex $entries 0]
    set late [lindex $entries end]
    set worst [expr {[lindex $late 0] - $mean >= $mean - [lindex $early 0] ? $late : $early}]
    set distance [expr {abs([lindex $worst 0] - $mean)}]
    puts [format "Port registers of %s on %s: %d, arrival %.3f to %.3f ns, at most %.3f ns from the mean %.3f ns at %s" \
      $group $clock [llength $entries] [lindex $early 0] [lindex $late 0] $distance $mean [lindex $worst 1]]
    if {![dict exists $port_skew $clock] || $distance > [lindex [dict get $port_skew $clock] 0]} {
      dict set port_skew $clock [list $distance [lindex $worst 1] $group]
    }
  }
}
# The locked limits give no port skew limit, so it is reported alone.
dict for {clock worst} $port_skew {
  puts [format "Port skew on %s: %.3f ns at %s (%s ports), reported without a limit" $clock {*}$worst]
}

# VERDICT
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  exit 1
}
puts "PASS: clock sinks match the netlists, insertion delay within the limit"
