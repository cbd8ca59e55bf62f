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
# Budgets from the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# Scan enable is left free while the flow repairs, so that the shift paths get
# their hold repaired too. Sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement

# REGISTER TREE
# Leaves with register clock pins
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
# A clock pin far from its driver moves to a nearby net of the tree with the
# same polarity and the nearest arrival. The builder grouped clock gates from
# both ends of the closed horizontal channel, and such a net ran over 4 mm.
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

# Move far pins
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
# Each SRAM clock pin gets its own buffer beside the nearest leaf
# cell, so that the long way to a port-0 corner loads no leaf.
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

# LONG LEAVES
# The far pins of a long leaf move behind a buffer of their own, shared by pins
# within 250 um of each other. Such leaves had edges of 330 ps at tt against
# the specification's 150, and upsizing the driver reached only 283 ps.
proc clock_sink_nets {root} {
  set found {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {__clk(buf|inv)_[0-9]+$|__dlclkp_[0-9]+$|__sdlclkp_[0-9]+$} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0} {
    return 0
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# PORT BUFFER
# A buffer under the clk pin takes the wire to the first inverters,
# which reached 0.6 ns at ss behind the SDC's driving cell.
set port_net [[$block findBTerm clk] getNet]
set port_loads {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && ![[$iterm getInst] isDoNotTouch]} {
    lappend port_loads [pin_name $iterm]
  }
}
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [expr {[microns [[$block getCoreArea] yMax]] - 10.0}]
set port_buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins [get_pins $port_loads] \
  -buffer_name clock_port -net_name clock_port -location [list $port_x $port_y]]
set port_buffer [$block findInst [get_full_name $port_buffer]]
puts "[llength $port_loads] loads of the clk port behind [$port_buffer getName]"

# TRUNK DRIVERS
# Inverters that drive other inverters over more than 600 um take the
# largest size, because such wires reached 0.75 ns at ss. Upsizing every
# trunk inverter missed setup on the partitions' histogram paths by 1 ns.
set trunk_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16]
set upsized 0
foreach net [clock_sink_nets $port_net] {
  set driver [net_driver $net]
  if {$driver eq "" || [[$driver getInst] isDoNotTouch] || ![regexp {__clkinv_(4|8)$} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set trunk 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {__clk(buf|inv)_[0-9]+$} [[[$iterm getInst] getMaster] getName]]} {
      set trunk 1
    }
  }
  if {$trunk && [net_span $net] > 600 * $dbu} {
    [$driver getInst] swapMaster $trunk_master
    incr upsized
  }
}
puts "$upsized trunk inverters upsized"

# SPLIT TRUNKS
# A trunk inverter of the largest size that drives several inverters over
# more than 1 mm reached 0.54 ns at ss in sign-off. Each of its loads but
# the nearest gets a copy of the driver, beside it and on the same input,
# so that every branch keeps the same cells and delay.
set split 0
foreach net [clock_sink_nets $port_net] {
  set driver [net_driver $net]
  if {$driver eq "" || [[$driver getInst] isDoNotTouch] || [[$driver getInst] getMaster] ne $trunk_master} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] < 2 || [net_span $net] <= 1000 * $dbu} {
    continue
  }
  set source [$driver getInst]
  lassign [$source getLocation] sx sy
  set keyed {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend keyed [list [expr {abs($x - $sx) + abs($y - $sy)}] $iterm]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set input_net [[$source findITerm A] getNet]
  foreach item [lrange $keyed 1 end] {
    set iterm [lindex $item 1]
    set copy [odb::dbInst_create $block $trunk_master "[$source getName]_split$split"]
    $copy setLocation $sx $sy
    $copy setOrient [$source getOrient]
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect $input_net
    set branch [odb::dbNet_create $block "[$net getName]_split$split"]
    [$copy findITerm Y] connect $branch
    $iterm disconnect
    $iterm connect $branch
    incr split
  }
}
puts "$split trunk branches split"
detailed_placement
estimate_parasitics -placement

set leaf_reach [expr {250 * $dbu}]

# GATED ROOTS
# Gates that drive a tree over more than 200 um take size 4,
# because a size 1 gate reached 0.64 ns at ss. A buffer beside the
# gate takes the wire to a root beyond reach.
set gate_buffers {}
set gates_upsized 0
foreach net [clock_sink_nets $port_net] {
  set driver [net_driver $net]
  if {$driver eq "" || ![regexp {__s?dlclkp_[0-9]+$} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set gate_master [[[$driver getInst] getMaster] getName]
  set drives_tree 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {__clk(buf|inv)_[0-9]+$} [[[$iterm getInst] getMaster] getName]]} {
      set drives_tree 1
    }
  }
  if {$drives_tree && [regexp {_[12]$} $gate_master] && [net_span $net] > 200 * $dbu} {
    [$driver getInst] swapMaster [[ord::get_db] findMaster [regsub {_[12]$} $gate_master _4]]
    incr gates_upsized
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set loads {}
  set farthest 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set farthest [expr {max($farthest, abs($x - $driver_x) + abs($y - $driver_y))}]
    lappend loads [pin_name $iterm]
  }
  if {$farthest <= $leaf_reach} {
    continue
  }
  set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins [get_pins $loads] \
    -buffer_name gate_drive -net_name gate_drive -location [list [microns $driver_x] [microns $driver_y]]]
  set buffer [$block findInst [get_full_name $buffer]]
  lappend gate_buffers $buffer
  puts [format "%s: %d loads up to %.0f um away behind %s" [$net getName] [llength $loads] [microns $farthest] [$buffer getName]]
}
puts "$gates_upsized clock gates upsized"

# Leaf splits
set split_buffers {}
set split_nets {}
foreach clock_port {clk axi_clk} {
  lappend split_nets {*}[clock_sink_nets [[$block findBTerm $clock_port] getNet]]
}
while {[llength $split_nets] > 0} {
  set net [lindex $split_nets 0]
  set split_nets [lrange $split_nets 1 end]
  set driver [net_driver $net]
  if {$driver eq "" || [[$driver getInst] isDoNotTouch]} {
    continue
  }

  # Far standard cell pins
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [regexp {__clk(buf|inv)_[0-9]+$} $master]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > $leaf_reach} {
      lappend far [list $iterm $x $y $distance]
    }
  }

  # Group linked far pins
  while {[llength $far] > 0} {
    set group [list [lindex $far 0]]
    set far [lrange $far 1 end]
    set grown 1
    while {$grown} {
      set grown 0
      set rest {}
      foreach candidate $far {
        lassign $candidate - x y
        set linked 0
        foreach member $group {
          lassign $member - member_x member_y
          if {abs($x - $member_x) + abs($y - $member_y) <= $leaf_reach} {
            set linked 1
            break
          }
        }
        if {$linked} {
          lappend group $candidate
          set grown 1
        } else {
          lappend rest $candidate
        }
      }
      set far $rest
    }

    # Buffer at the nearest pin
    set group [lsort -integer -index 3 $group]
    lassign [lindex $group 0] - near_x near_y
    set pins [lmap member $group {pin_name [lindex $member 0]}]
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins [get_pins $pins] \
      -buffer_name leaf_split -net_name leaf_split -location [list [microns $near_x] [microns $near_y]]]
    set buffer [$block findInst [get_full_name $buffer]]
    lappend split_buffers $buffer

    # A buffer for the centre register takes a free stretch of the centre
    # rows, which are closed to the legalizer
    set centre_group 0
    foreach member $group {
      if {[[[lindex $member 0] getInst] getPlacementStatus] eq "FIRM"} {
        set centre_group 1
      }
    }
    if {$centre_group && [catch {centre_place $buffer $near_x $near_y} message]} {
      puts "No centre stretch for [$buffer getName]: $message"
    }
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    puts [format "%s: %d far clock pins behind %s, the nearest %.0f um from the driver" [$net getName] \
      [llength $group] [$buffer getName] [microns [lindex $group 0 3]]]
    lappend split_nets [$output getNet]
  }
}
detailed_placement
foreach buffer [concat $split_buffers $gate_buffers [list $port_buffer]] {
  $buffer setDoNotTouch 1
}
puts "[llength $split_buffers] buffers split long clock leaves"
estimate_parasitics -placement

# CLK ROOT DELAY
# Delay cells under the clk port bring the mean arrival of clk back to that
# of release 1.0's tree. An earlier arrival would take the same amount off
# the AXI inputs' setup, because the AXI master may be clocked up to the
# 6.8 ns cap.
proc clock_mean_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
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
    utl::error FLW 725 "no $clock registers"
  }
  return [expr {$total / $count}]
}

set root_start [clock_mean_arrival clk]
set root_target $::env(CLOCK_MEAN_ARRIVAL)
set root_cells {sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1}
set root_choice 0
set root_delays {}
set root_gap [expr {$root_target - $root_start}]
while {$root_gap > 0.05 && [llength $root_delays] < 16} {
  set delay [insert_buffer -buffer_cell [lindex $root_cells $root_choice] -net [get_nets -of_objects [get_ports clk]] \
    -buffer_name clock_root_delay -net_name clock_root_delay -location [list $port_x $port_y]]
  set delay [$block findInst [get_full_name $delay]]
  lappend root_delays $delay
  estimate_parasitics -placement
  set root_gap [expr {$root_target - [clock_mean_arrival clk]}]
  while {$root_gap < -0.05 && $root_choice < [llength $root_cells] - 1} {
    incr root_choice
    $delay swapMaster [[ord::get_db] findMaster [lindex $root_cells $root_choice]]
    estimate_parasitics -placement
    set root_gap [expr {$root_target - [clock_mean_arrival clk]}]
  }
}
foreach delay $root_delays {
  $delay setDoNotTouch 1
}
puts [format "clk: %d root delay cells, mean arrival %.3f ns from %.3f ns, aim %.3f ns" \
  [llength $root_delays] [clock_mean_arrival clk] $root_start $root_target]

# AXI CLOCK
# Balance against the clk arrival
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
# Delay cells at the root
set xs {}
set ys {}
foreach iterm [[[$block findBTerm axi_clk] getNet] getITerms] {
  lassign [[$iterm getInst] getLocation] x y
  lappend xs $x
  lappend ys $y
}
set location [list [microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] [microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]]
# Smaller cell on overshoot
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

# CONSTRAINTS AGAIN
# Port budgets and the AXI master's gap to the cap follow the delayed tree
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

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
