# ROUTED REPAIR
# Release 1.0's rounds of slew repair and the diodes at the partition pins
source $::env(PROJECT_ROOT)/flow/top_route_antenna.tcl

# HISTOGRAM CAPTURE
# The partition may deliver a histogram output up to its own share after
# the mean arrival of clk at its registers (the period less the setup
# uncertainty and the top's 7.3 ns), and the first merge stage adds two
# counts in the top's 7.3 ns. The tree reaches the west merge's clock gate
# early, and flat timing found that stage 66 and 72 ps over its share in
# u_quadrant0 and u_quadrant2 (runs/023), where the path through the
# partition's timing view keeps 0.695 ns of slack. This step measures
# each histogram output's use of the share on the routed and extracted
# layout, and puts delay cells ahead of each clock gate whose registers
# use more than HIST_AIM of it, so that those registers capture later.
# Their own outputs keep more than 4.7 ns of setup at ss. Only the new
# cells move, and only the two clock nets that they split are routed
# again.
set ::hist_block [ord::get_db_block]
set hist_dbu [$::hist_block getDbUnitsPerMicron]
set hist_aim $::env(HIST_AIM)
set hist_hold_margin 0.05

proc hist_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock gate above a register's clock pin, through the tree's buffers
# and inverters
proc hist_clock_gate {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [hist_net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__s?dlclkp_[0-9]+$} $master]} {
      return $inst
    }
    if {![regexp {__clk(buf|inv)_[0-9]+$} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# The registers behind a copy's clock pin stand midway between the slow
# view's earliest and latest clock tree paths.
proc hist_tree_path {library type} {
  set channel [open $library]
  set text [read $channel]
  close $channel
  set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\(\w+\) \{\s*values\("([^"]*)"}]
  if {![regexp $pattern $text - values]} {
    utl::error FLW 727 "no $type in $library"
  }
  return [lindex [split $values ,] 0]
}
set ::hist_latency [expr {([hist_tree_path $::env(HIST_VIEW) min_clock_tree_path] + \
  [hist_tree_path $::env(HIST_VIEW) max_clock_tree_path]) / 2}]
set ::hist_period [get_property [get_clocks clk] period]

# Each output's use of the top's 7.3 ns at ss, as the partition's own
# constraints count it, and the clock gate of the register that its
# worst path ends at
proc hist_uses {} {
  global hist_block hist_latency hist_period
  set uses {}
  foreach pin [get_pins -of_objects [get_cells * -filter "ref_name == vsf_quadrant"]] {
    set name [get_full_name $pin]
    if {![regexp {^([^/]+)/hist_(data\[[0-9]+\]|valid|last)$} $name - copy]} {
      continue
    }
    set end [find_timing_paths -path_delay max -corner slow -through $pin]
    if {[llength $end] == 0} {
      continue
    }
    set required ""
    foreach point [get_property [lindex $end 0] points] {
      if {[get_full_name [get_property $point pin]] eq $name} {
        set required [get_property $point required]
      }
    }
    if {$required eq ""} {
      continue
    }
    set registers [expr {[get_property [get_pins $copy/clk] arrival_max_rise] + $::hist_latency}]
    set use [expr {$::hist_period + $registers - 0.3 - $required}]
    set endpoint [get_full_name [get_property [lindex $end 0] endpoint]]
    set gate ""
    if {[regexp {^(.*)/([^/]+)$} $endpoint - inst_name]} {
      set inst [$::hist_block findInst $inst_name]
      if {$inst ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
        set gate [hist_clock_gate [$inst findITerm CLK]]
      }
    }
    lappend uses [list $name $use $gate]
  }
  return $uses
}

proc hist_worst {uses gate} {
  set worst ""
  foreach entry $uses {
    lassign $entry name use entry_gate
    if {$entry_gate eq $gate && ($worst eq "" || $use > $worst)} {
      set worst $use
    }
  }
  return $worst
}

# Hold at the registers behind a gate, at ff
proc hist_gate_hold {gate} {
  set worst ""
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {__clk(buf|inv)_[0-9]+$} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match *dfxtp* $master]} {
        set end [find_timing_paths -path_delay min -corner fast -to [get_pins [$inst getName]/D]]
        if {[llength $end] > 0} {
          set slack [get_property [lindex $end 0] slack]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
        }
      }
    }
  }
  return $worst
}

# Routed parasitics
extract_parasitics -ext_model_file $::env(RCX_RULES)
set hist_spef $::env(OBJECTS_DIR)/routed_hist.spef
write_spef $hist_spef
foreach corner {slow fast} {
  read_spef -corner $corner $hist_spef
}

set hist_cells [dict create]
foreach inst [$::hist_block getInsts] {
  dict set hist_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

set hist_uses [hist_uses]
set hist_gates {}
foreach entry $hist_uses {
  lassign $entry name use gate
  if {$gate eq ""} {
    puts [format "%s: %.3f ns of 7.3, its register behind no clock gate" $name $use]
  } elseif {[lsearch -exact $hist_gates $gate] < 0} {
    lappend hist_gates $gate
  }
}

set hist_delay_cell sky130_fd_sc_hd__clkbuf_4
set hist_delays {}
set hist_nets {}
foreach gate $hist_gates {
  set start [hist_worst $hist_uses $gate]
  set worst $start
  set hold [hist_gate_hold $gate]
  set added 0
  lassign [$gate getLocation] gate_x gate_y
  while {$worst > $hist_aim && $added < 4} {
    lappend hist_nets [[$gate findITerm CLK] getNet]
    set delay [insert_buffer -buffer_cell $hist_delay_cell -load_pins [get_pins [$gate getName]/CLK] \
      -buffer_name hist_capture_delay -net_name hist_capture_delay \
      -location [list [expr {double($gate_x) / $hist_dbu}] [expr {double($gate_y) / $hist_dbu}]]]
    set delay [$::hist_block findInst [get_full_name $delay]]
    lappend hist_delays $delay
    lappend hist_nets [[$delay findITerm X] getNet]
    incr added
    set hist_uses [hist_uses]
    set worst [hist_worst $hist_uses $gate]
    set hold [hist_gate_hold $gate]
    if {$hold ne "" && $hold < $hist_hold_margin} {
      utl::error FLW 728 [format "%s: hold %.3f ns at ff behind the gate after %d delay cells" [$gate getName] $hold $added]
    }
  }
  puts [format "%s: the top uses up to %.3f ns of its 7.3 ns (%.3f ns before), %d delay cells, hold %.3f ns at ff behind it" \
    [$gate getName] $worst $start $added $hold]
  if {$worst > $hist_aim} {
    utl::error FLW 729 [format "%s: %.3f ns is still over the aim of %.3f ns" [$gate getName] $worst $hist_aim]
  }
}

# Legalise the new cells alone
set hist_locked {}
foreach inst [$::hist_block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $hist_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend hist_locked $inst
  }
}
detailed_placement
foreach inst $hist_locked {
  $inst setPlacementStatus PLACED
}
foreach delay $hist_delays {
  $delay setDoNotTouch 1
}

# Route the split clock nets again
if {[llength $hist_delays] > 0} {
  global_route -start_incremental
  foreach net [lsort -unique $hist_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_hist_drc.rpt -verbose 1
}
puts "[llength $hist_delays] delay cells ahead of the histogram capture gates"
