source $::env(PROJECT_ROOT)/flow/quadrant_padding.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# CENTRE TAP
# Each partition's clk pin gets its own clock buffer in the centre rows,
# fed by one trunk down the vertical centre channel. The centre rows get no
# fillers, so each buffer abuts a well tap at the end of a free stretch.
proc well_tap_at {row_bottom x} {
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME) && [$box yMin] == $row_bottom \
      && ([$box xMax] == $x || [$box xMin] == $x)} {
      return 1
    }
  }
  return 0
}

# Free stretch nearest the pin
proc centre_place {inst target_x target_y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] || [$box dx] < $width} {
      continue
    }
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach left [list [$box xMin] [expr {[$box xMax] - $width}]] edge [list [$box xMin] [$box xMax]] {
      if {![well_tap_at [$box yMin] $edge]} {
        continue
      }
      set gap [expr {abs($left + $width / 2 - $target_x) + abs($y - $target_y)}]
      if {$gap > 100 * $dbu} {
        continue
      }
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $blockage $left]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 721 "no free stretch beside a well tap in the centre rows for [$inst getName]"
  }
  lassign $best gap stretch left
  set box [$stretch getBBox]
  set start [$box xMin]
  set end [$box xMax]
  set bottom [$box yMin]
  set top [$box yMax]
  set right [expr {$left + $width}]
  odb::dbBlockage_destroy $stretch
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $bottom} {
      $inst setOrient [$row getOrient]
    }
  }
  $inst setLocation $left $bottom
  $inst setPlacementStatus FIRM
  foreach {from to} [list $start $left $right $end] {
    if {$to > $from} {
      create_blockage -region [list [microns $from] [microns $bottom] [microns $to] [microns $top]]
    }
  }
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Partition taps
set taps {}
set tap_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "vsf_quadrant"} {
    continue
  }
  set pin [$inst findITerm clk]
  lassign [pin_centre $pin] x y
  set tap [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins [get_pins [$inst getName]/clk] \
    -buffer_name clock_tap -net_name clock_tap -location [list [microns $x] [microns $y]]]
  set tap [$block findInst [get_full_name $tap]]
  centre_place $tap $x $y
  lappend taps $tap
  lappend tap_nets [[[$tap findITerm X] getNet] getName]
  lassign [$tap getLocation] tap_x tap_y
  puts [format "Clock tap %s at %.2f %.2f um drives %s/clk" [$tap getName] [microns $tap_x] [microns $tap_y] [$inst getName]]
}

# Root under the clk pin
set port_pin [lindex [[$block findBTerm clk] getBPins] 0]
set port_box [$port_pin getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root_y [[$block getCoreArea] yMax]
set root [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
  -load_pins [get_pins [lmap tap $taps {format %s/A [$tap getName]}]] \
  -buffer_name clock_trunk -net_name clock_trunk -location [list [microns $root_x] [expr {[microns $root_y] - 10.0}]]]
set root [$block findInst [get_full_name $root]]
detailed_placement
$root setPlacementStatus FIRM
set trunk [[$root findITerm X] getNet]

# Trunk held as built
foreach inst [concat $taps [list $root]] {
  $inst setDoNotTouch 1
  [[$inst findITerm X] getNet] setDoNotTouch 1
}
lassign [$root getLocation] x y
puts [format "Clock trunk %s at %.2f %.2f um drives the taps" [$root getName] [microns $x] [microns $y]]

# The tree stops at the root's input, and the builder balances
# with the insertion delay of the trunk, the taps and the
# partitions' own trees from their Liberty.
set_cts_config -skip_nets [concat [list [$trunk getName]] $tap_nets]

# SRAM CLOCK PINS
# The SRAM clock pins leave the net here and join the register tree
# in flow/top_cts.tcl. The tree builder put the macros on a tree of
# their own and clocked the SRAMs 1.5 ns before the registers.
set ::top_sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match sky130_sram_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach name {clk0 clk1} {
    set iterm [$inst findITerm $name]
    if {[$iterm getNet] ne "NULL"} {
      lappend ::top_sram_clock_pins [list [$inst getName] $name [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "[llength $::top_sram_clock_pins] SRAM clock pins wait for the register tree"
