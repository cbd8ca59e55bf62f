set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# CONSTRAINTS
# The port budgets count from the mean arrival of the built tree, so the
# constraints are read again now that the tree exists.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# Scan enable is left free while the flow repairs, so that the shift paths
# between neighbouring flops get their hold repaired too. Sign-off holds it
# by case analysis in each mode.
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement

# REGISTER TREE
# The leaves of the register tree are the nets from clk through tree buffers
# and inverters alone, with register clock pins on them; nets behind clock
# gates and the centre tap are left out.
proc register_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match *dfxtp* $master]} {
        incr registers
      } elseif {[regexp {__clk(buf|inv)_[0-9]+$|__(buf|inv)_[0-9]+$} $master] && ![$inst isDoNotTouch]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
    if {$registers > 0 && [net_driver $net] ne ""} {
      lappend leaves $net
    }
  }
  return $leaves
}

set leaves [register_leaves [[$block findBTerm clk] getNet]]
if {[llength $leaves] == 0} {
  utl::error FLW 722 "the clk tree has no leaf with registers"
}

# FAR CLOCK PINS
# The builder groups clock gates of like insertion delay under one driver,
# also from both ends of the horizontal channel, whose middle is closed to
# horizontal wires; such a net goes round the cluster, over 4 mm, and its
# edge crawls. A clock pin far from its driver moves to the net of the tree
# nearby, of the same polarity, whose arrival comes nearest its own.
proc clock_nets {root} {
  set found {}
  set nets [list [list $root 0]]
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net polarity
    set nets [lrange $nets 1 end]
    lappend found [list $net $polarity]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {__clk(buf|inv)_[0-9]+$} $master] && ![$inst isDoNotTouch]} {
        set next [expr {[string match *clkinv* $master] ? !$polarity : $polarity}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [list [$output getNet] $next]
          }
        }
      }
    }
  }
  return $found
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set tree [clock_nets [[$block findBTerm clk] getNet]]
set far_reach [expr {600 * $dbu}]
set near_reach [expr {200 * $dbu}]
set moved 0
foreach entry $tree {
  lassign $entry net polarity
  set driver [net_driver $net]
  if {$driver eq ""} {
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) < $far_reach} {
      continue
    }
    set arrival [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
    set best ""
    set difference 0
    foreach candidate $tree {
      lassign $candidate other other_polarity
      set other_driver [net_driver $other]
      if {$other eq $net || $other_polarity != $polarity || $other_driver eq ""} {
        continue
      }
      lassign [[$other_driver getInst] getLocation] other_x other_y
      if {abs($x - $other_x) + abs($y - $other_y) > $near_reach} {
        continue
      }
      set gap [expr {abs([get_property [get_pins [pin_name $other_driver]] arrival_max_rise] - $arrival)}]
      if {$best eq "" || $gap < $difference} {
        set best $other
        set difference $gap
      }
    }
    if {$best ne ""} {
      $iterm disconnect
      $iterm connect $best
      incr moved
      puts [format "%s from %s to %s, arrival %.3f ns within %.3f ns" [pin_name $iterm] [$net getName] [$best getName] $arrival $difference]
    }
  }
}
puts "$moved far clock pins moved"

# SRAM CLOCK PINS
# Each SRAM clock pin gets a buffer of its own beside the nearest cell of a
# leaf, so that the long way to a port-0 corner, where only gated registers
# lie, loads no leaf.
set sram_buffers {}
foreach entry $::top_sram_clock_pins {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set distance 0
  foreach net $leaves {
    foreach load [$net getITerms] {
      lassign [[$load getInst] getLocation] x y
      set gap [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $gap < $distance} {
        set best $net
        set distance $gap
        set near [list $x $y]
      }
    }
  }
  $iterm connect $best
  set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins [get_pins $inst_name/$pin_name] \
    -buffer_name sram_clock -net_name sram_clock -location [lmap value $near {microns $value}]]
  lappend sram_buffers [$block findInst [get_full_name $buffer]]
  puts [format "%s/%s behind %s on %s, %.1f um from its nearest cell" $inst_name $pin_name \
    [get_full_name $buffer] [$best getName] [microns $distance]]
}
detailed_placement
foreach buffer $sram_buffers {
  $buffer setDoNotTouch 1
}

# AXI CLOCK
# The axi_clk tree is local to the north gap and far smaller than the clk
# tree, which waits for the partitions' own trees. Delay cells at its root
# bring its registers to the mean arrival of the clk registers of the AXI
# block, where the two clocks meet.
proc mean_arrival {clock pattern} {
  set total 0.0
  set count 0
  foreach pin [get_pins -hierarchical $pattern] {
    if {![get_property $pin is_register_clock]} {
      continue
    }
    foreach pin_clock [get_property $pin clocks] {
      if {[get_full_name $pin_clock] eq $clock} {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
      }
    }
  }
  if {$count == 0} {
    utl::error FLW 723 "no $clock registers match $pattern"
  }
  return [expr {$total / $count}]
}

set crossing_pattern u_registers.*/CLK
set target [mean_arrival clk $crossing_pattern]
# The delay cells sit beside the root of the axi_clk tree, which they drive.
set xs {}
set ys {}
foreach iterm [[[$block findBTerm axi_clk] getNet] getITerms] {
  lassign [[$iterm getInst] getLocation] x y
  lappend xs $x
  lappend ys $y
}
set location [list [microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] [microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]]
# Each delay cell that overshoots is swapped for the next smaller one.
set delay_cells {sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1}
set tolerance 0.05
set choice 0
set delays {}
set gap [expr {$target - [mean_arrival axi_clk $crossing_pattern]}]
while {$gap > $tolerance && [llength $delays] < 12} {
  set delay [insert_buffer -buffer_cell [lindex $delay_cells $choice] -net [get_nets -of_objects [get_ports axi_clk]] \
    -buffer_name axi_clock_delay -net_name axi_clock_delay -location $location]
  set delay [$block findInst [get_full_name $delay]]
  lappend delays $delay
  estimate_parasitics -placement
  set gap [expr {$target - [mean_arrival axi_clk $crossing_pattern]}]
  while {$gap < -$tolerance && $choice < [llength $delay_cells] - 1} {
    incr choice
    $delay swapMaster [[ord::get_db] findMaster [lindex $delay_cells $choice]]
    estimate_parasitics -placement
    set gap [expr {$target - [mean_arrival axi_clk $crossing_pattern]}]
  }
}
foreach delay $delays {
  $delay setDoNotTouch 1
}
puts [format "axi_clk: %d delay cells, mean arrival %.3f ns against %.3f ns of clk in the AXI block" \
  [llength $delays] [mean_arrival axi_clk $crossing_pattern] $target]

puts "Tree as built"
report_clock_latency -digits 3
report_clock_latency -include_internal_latency -digits 3

# REPAIR
repair_timing_helper -setup
repair_timing_helper -hold

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORT
puts "Tree after repair"
foreach corner {slow fast} {
  report_clock_latency -corner $corner -digits 3
  report_clock_latency -corner $corner -include_internal_latency -digits 3
  report_clock_skew -corner $corner -digits 3
}
report_tns -digits 3
report_check_types -max_delay -corner slow -digits 3
report_check_types -min_delay -corner fast -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
