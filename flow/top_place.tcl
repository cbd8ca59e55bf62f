# CENTRE REGISTER
# The repair buffers on the centre register's output are removed, and one buffer
# beside the register takes the scan load alone. Repair had buffered the whole
# net toward its far scan successor and left the rst_n pins behind long wires.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set register ""
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] getType] eq "CORE" && [$inst findITerm CLK] ne "NULL"} {
    set register $inst
  }
}
if {$register eq ""} {
  utl::error FLW 715 "no register is fixed at the centre"
}

proc buffers_behind {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {__(clk)?buf_[0-9]+$} [[$inst getMaster] getName]]} {
      lappend found [$inst getName]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[buffers_behind [$output getNet]]
        }
      }
    }
  }
  return $found
}

# Repair buffers
set output [[$register findITerm Q] getNet]
set buffers [buffers_behind $output]
if {[llength $buffers] > 0} {
  remove_buffers {*}$buffers
}

# Partition and scan loads
set output [[$register findITerm Q] getNet]
set far_loads {}
set partition_pins 0
foreach iterm [$output getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  if {[[[$iterm getInst] getMaster] getName] eq "vsf_quadrant"} {
    incr partition_pins
  } else {
    lappend far_loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
if {$partition_pins != 4} {
  utl::warn FLW 714 "[$register getName] drives $partition_pins partition pins directly, not 4"
}

# Scan buffer
if {[llength $far_loads] > 0} {
  set cell [$register getBBox]
  set buffer_cell [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
  set stretch ""
  set distance 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] || [$box yMin] != [$cell yMin] || [$box dx] < [$buffer_cell getWidth]} {
      continue
    }
    set gap [expr {max([$box xMin] - [$cell xMax], [$cell xMin] - [$box xMax])}]
    if {$stretch eq "" || $gap < $distance} {
      set stretch $blockage
      set distance $gap
    }
  }
  if {$stretch eq ""} {
    utl::error FLW 713 "no room beside [$register getName] for its scan buffer"
  }
  set box [$stretch getBBox]
  set start [$box xMin]
  set end [$box xMax]
  set bottom [$box yMin]
  set top [$box yMax]
  odb::dbBlockage_destroy $stretch
  set left [expr {$start >= [$cell xMax] ? $start : $end - [$buffer_cell getWidth]}]
  set right [expr {$left + [$buffer_cell getWidth]}]
  set buffer [insert_buffer -buffer_cell [$buffer_cell getName] -load_pins [get_pins $far_loads] \
    -buffer_name centre_scan_buffer -net_name centre_scan \
    -location [list [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}]]]
  set buffer [$block findInst [get_full_name $buffer]]
  $buffer setOrient [$register getOrient]
  $buffer setLocation $left $bottom
  $buffer setPlacementStatus FIRM
  $buffer setDoNotTouch 1
  foreach {from to} [list $start $left $right $end] {
    if {$to > $from} {
      create_blockage -region [list [expr {$from / double($dbu)}] [expr {$bottom / double($dbu)}] \
        [expr {$to / double($dbu)}] [expr {$top / double($dbu)}]]
    }
  }
  puts "[$register getName]: [llength $buffers] buffers removed, scan load [join $far_loads {, }] behind [$buffer getName]"
}

# SETUP REPAIR
# The long crossings of the top get setup repair on the placed wires,
# because the flow repairs only slew and load before the clock tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
