proc pin_path {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# SLEW AFTER ROUTING
# Routed wires put some nets over the specification's 0.5 ns of
# slew, so three rounds extract, repair and route again the nets
# whose cells changed. One round with a 35% margin buffered 680
# nets, whose routes overflowed and missed setup by 1 ns.
define_process_corner -ext_model_index 0 X
set eco_block [ord::get_db_block]
set eco_dbu [$eco_block getDbUnitsPerMicron]
set eco_core [$eco_block getCoreArea]
set eco_middle [expr {([$eco_core yMin] + [$eco_core yMax]) / 2}]
foreach eco_round {1 2 3} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set eco_spef $::env(OBJECTS_DIR)/routed_eco_$eco_round.spef
  write_spef $eco_spef
  foreach corner {slow fast} {
    read_spef -corner $corner $eco_spef
  }
  puts "Before routed repair round $eco_round"
  report_check_types -max_slew -max_capacitance -violators

  # Cells before the round
  set eco_cells [dict create]
  foreach inst [$eco_block getInsts] {
    dict set eco_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }

  # Partition output nets are held, because each round strung more
  # buffers on them. A buffer beside the pin takes any that breaks
  # the slew limit, since 100 um of wire to a repair buffer put
  # 0.52 ns on map2_addr[3] of u_quadrant2.
  set eco_held {}
  foreach inst [$eco_block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend eco_held $net
      }
    }
  }

  # Buffers at partition pins
  with_output_to_variable eco_violators {report_check_types -max_slew -violators}
  foreach line [split $eco_violators \n] {
    if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> inst_name term_name]} {
      continue
    }
    set inst [$eco_block findInst $inst_name]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm $term_name]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set net [$iterm getNet]
    $net setDoNotTouch 0
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [$net getName] -buffer_name partition_pin_buffer \
      -location [list [expr {double($pin_x) / $eco_dbu}] [expr {double($pin_y) / $eco_dbu}]]
    puts "Buffer beside $inst_name/$term_name"
  }

  global_route -start_incremental

  # MEMORY PINS ON THE DIE EDGE
  # Each outer pin of a corner memory gets a buffer halfway along
  # the channel on the memory's inner side, because repair cannot
  # place one over the memory. Sign-off's extraction gave these
  # wires 0.64 ns of slew at ss where this one gave 0.44.
  if {$eco_round == 1} {
    set edge_buffers 0
    foreach inst [$eco_block getInsts] {
      if {![string match sky130_sram_* [[$inst getMaster] getName]]} {
        continue
      }
      set box [$inst getBBox]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || $net eq "NULL" || [string match clk* $pin]} {
          continue
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        set outer [expr {abs($pin_x - [$eco_core xMin]) < 5 * $eco_dbu || abs($pin_x - [$eco_core xMax]) < 5 * $eco_dbu}]
        set wire [$net getWire]
        if {!$outer || $wire eq "NULL" || [$wire getLength] < 600 * $eco_dbu} {
          continue
        }
        set driver ""
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver $other
          }
        }
        if {$driver eq ""} {
          continue
        }
        lassign [[$driver getInst] getLocation] driver_x driver_y
        if {[$box yMin] > $eco_middle} {
          set channel_y [expr {[$box yMin] - 15 * $eco_dbu}]
        } else {
          set channel_y [expr {[$box yMax] + 15 * $eco_dbu}]
        }
        set middle_x [expr {($driver_x + $pin_x) / 2}]
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins [get_pins "[$inst getName]/$pin"] \
          -buffer_name memory_edge -net_name memory_edge \
          -location [list [expr {double($middle_x) / $eco_dbu}] [expr {double($channel_y) / $eco_dbu}]]
        incr edge_buffers
      }
    }
    puts "$edge_buffers buffers on memory pins at the die edge"

  }

  repair_design -slew_margin 20 -cap_margin 10 -verbose
  foreach net $eco_held {
    $net setDoNotTouch 0
  }

  if {$eco_round < 3} {
    # Memory nets with wider margin
    set memory_nets {}
    foreach inst [$eco_block getInsts] {
      if {![string match sky130_sram_* [[$inst getMaster] getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [string match clk* [[$iterm getMTerm] getName]]} {
          continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL" && [$wire getLength] > 600 * [$eco_block getDbUnitsPerMicron]} {
          lappend memory_nets $net
        }
      }
    }
    set memory_nets [lsort -unique $memory_nets]
    set eco_free {}
    foreach net [$eco_block getNets] {
      if {![$net isDoNotTouch] && ![$net isSpecial] && $net ni $memory_nets} {
        $net setDoNotTouch 1
        lappend eco_free $net
      }
    }
    puts "[llength $memory_nets] nets into memory pins over 600 um"
    repair_design -slew_margin 45 -cap_margin 10 -verbose
    foreach net $eco_free {
      $net setDoNotTouch 0
    }

    # Setup on failing paths
    repair_timing -setup -setup_margin 0.1 -sequence {size buffer} -skip_pin_swap {*}$::env(PNR_REPAIR_LOCAL_ARGS) -verbose

    # Hold is repaired without smaller sizes, then slew again for the
    # delay cells. A link input missed hold by 7 ps in sign-off, and
    # hold repair placed before the slew repair was undone by it.
    repair_timing -hold -hold_margin 0.05 -skip_size_down -verbose
    foreach net $eco_held {
      $net setDoNotTouch 1
    }
    repair_design -slew_margin 20 -cap_margin 10 -verbose
    foreach net $eco_held {
      $net setDoNotTouch 0
    }
  }

  # Legalize new and resized cells
  set eco_locked {}
  foreach inst [$eco_block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $eco_cells $name] && [lindex [dict get $eco_cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend eco_locked $inst
    }
  }
  detailed_placement
  foreach inst $eco_locked {
    $inst setPlacementStatus PLACED
  }

  # Unroute changed nets
  set eco_nets [dict create]
  foreach inst [$eco_block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $eco_cells $name] && [dict get $eco_cells $name] eq $state} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set eco_nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $eco_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "[dict size $eco_nets] nets routed again after routed repair round $eco_round"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_${eco_round}_drc.rpt -verbose 1
}

# ANTENNAS AT THE PARTITION PINS
# Each pin that OpenROAD's check names on the routed design gets a diode
# beside it. Sign-off runs that check, which reads a few nets into
# partition pins over the limit where the router's own check passes them,
# because their met3 inside the partition is already near the ratio.
set check_dir $::env(OBJECTS_DIR)/antenna
file mkdir $check_dir
set ::env(ANTENNA_CHECK_DEF) $check_dir/routed.def
set ::env(ANTENNA_CHECK_REPORT) $check_dir/antenna.rpt
write_def $::env(ANTENNA_CHECK_DEF)
exec $::env(ANTENNA_CHECK_EXE) -exit -no_init -no_splash $::env(PROJECT_ROOT)/flow/top_antenna_check.tcl \
  > $check_dir/check.log 2>@1

# Pins in the report
proc violating_pins {report} {
  set pins {}
  set net ""
  set pin ""
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match *VIOLATED* $line] && $pin ne ""} {
      lappend pins [list $net $pin]
      set pin ""
    }
  }
  close $channel
  return [lsort -unique $pins]
}

# Diodes beside the pins
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set diodes {}
foreach entry [violating_pins $::env(ANTENNA_CHECK_REPORT)] {
  lassign $entry net_name pin_name
  set net [$block findNet $net_name]
  regexp {^(.*)/([^/]+)$} $pin_name -> inst_name mterm_name
  set iterm [[$block findInst $inst_name] findITerm $mterm_name]
  set box [$iterm getBBox]
  set diode [odb::dbInst_create $block $diode_master partition_diode_[llength $diodes]]
  [$diode findITerm DIODE] connect $net
  $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $diode setPlacementStatus PLACED
  lappend diodes $diode
  puts "Diode [$diode getName] on $net_name beside $pin_name"
}
puts "[llength $diodes] diodes at pins that OpenROAD's check reads over the antenna rule"

# Place and route the diodes
if {[llength $diodes] > 0} {
  global_connect
  detailed_placement
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
}
