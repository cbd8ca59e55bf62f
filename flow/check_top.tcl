# LAYOUT
set layout $::env(CHECK_LAYOUT)
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $layout
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures 0

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc report {item problems detail} {
  global failures
  if {[llength $problems] == 0} {
    puts "PASS $item: $detail"
  } else {
    incr failures
    foreach problem $problems {
      puts "FAIL $item: $problem"
    }
  }
}

proc box_text {box} {
  return [format "(%.2f %.2f) (%.2f %.2f)" [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]]
}

set partitions [dict create]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  if {[[$inst getMaster] getName] eq "vsf_quadrant"} {
    regexp {(\d+)$} [$inst getName] -> quadrant
    dict set partitions $quadrant $inst
  } else {
    lappend srams $inst
  }
}

# OUTLINE
set width [microns [$die dx]]
set height [microns [$die dy]]
set area [expr {$width * $height / 1e6}]
set aspect [expr {max($width, $height) / min($width, $height)}]
set problems {}
if {$area > 7.0} {
  lappend problems [format "die area %.3f mm2 over the specification's 7.0" $area]
}
if {$aspect > 1.2} {
  lappend problems [format "aspect %.3f over the specification's 1.2" $aspect]
}
report outline $problems [format "%.2f x %.2f um, %.3f mm2, aspect %.3f" $width $height $area $aspect]

# MACRO ORIENTATION
set problems {}
set flips {R0 MX MY R180}
foreach inst [concat $srams [dict values $partitions]] {
  if {[lsearch -exact $flips [$inst getOrient]] < 0} {
    lappend problems "[$inst getName] is turned ([$inst getOrient])"
  }
  if {[lsearch -exact {FIRM LOCKED COVER} [$inst getPlacementStatus]] < 0} {
    lappend problems "[$inst getName] is not fixed"
  }
}
report macro_orientation $problems "[llength $srams] SRAMs and [dict size $partitions] partitions flipped only"

# PARTITIONS
# Each quadrant turns the north and west edges of its own frame outward.
set problems {}
set plan {0 R0 west north 1 MY east north 2 MX west south 3 R180 east south}
if {[dict size $partitions] != 4} {
  lappend problems "found [dict size $partitions] partitions, not 4"
} else {
  set center_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
  set center_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
  foreach {quadrant orient across up} $plan {
    set inst [dict get $partitions $quadrant]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {[$inst getOrient] ne $orient} {
      lappend problems "[$inst getName] is [$inst getOrient], planned $orient"
    }
    if {($across eq "west") != ($x < $center_x) || ($up eq "north") != ($y > $center_y)} {
      lappend problems "[$inst getName] is not in the $up-$across place"
    }
  }
}
report partition_orientation $problems "u_quadrant0 to 3 are R0, MY, MX and R180 in the north-west, north-east, south-west and south-east"

# PLAIN CHANNELS
set problems {}
set gaps {}
if {[dict size $partitions] == 4} {
  foreach {west east} {0 1 2 3} {
    set gap [microns [expr {[[[dict get $partitions $east] getBBox] xMin] - [[[dict get $partitions $west] getBBox] xMax]}]]
    lappend gaps [format "%.2f" $gap]
    if {$gap > 40.0 || $gap <= 0.0} {
      lappend problems [format "channel between u_quadrant%s and u_quadrant%s is %.2f um, outside 0 to the specification's 40 um" $west $east $gap]
    }
  }
  foreach {north south} {0 2 1 3} {
    set gap [microns [expr {[[[dict get $partitions $north] getBBox] yMin] - [[[dict get $partitions $south] getBBox] yMax]}]]
    lappend gaps [format "%.2f" $gap]
    if {$gap > 40.0 || $gap <= 0.0} {
      lappend problems [format "channel between u_quadrant%s and u_quadrant%s is %.2f um, outside 0 to the specification's 40 um" $north $south $gap]
    }
  }
}
report plain_channels $problems "[join $gaps {, }] um, within the specification's 40"

# KEEP-OUTS
# Halos of 4 um
set macro_halo 4
set partition_halo 4
set problems {}
set keepouts {}
foreach inst [concat $srams [dict values $partitions]] {
  if {[[$inst getMaster] getName] eq "vsf_quadrant"} {
    set wanted $partition_halo
  } else {
    set wanted $macro_halo
  }
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    lappend problems "[$inst getName] has no halo"
    continue
  }
  set margins [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  foreach margin $margins {
    if {[microns $margin] < $wanted} {
      lappend problems "[$inst getName] has a halo of [microns $margin] um, under $wanted"
      break
    }
  }
  set box [$inst getBBox]
  lappend keepouts [list $inst [expr {[$box xMin] - [lindex $margins 0]}] [expr {[$box yMin] - [lindex $margins 1]}] \
    [expr {[$box xMax] + [lindex $margins 2]}] [expr {[$box yMax] + [lindex $margins 3]}]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" || [lsearch -exact {NONE UNPLACED} [$inst getPlacementStatus]] >= 0} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout owner left bottom right top
    if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
      incr intruders
      if {$intruders <= 10} {
        lappend problems "[$inst getName] at [box_text $box] lies in the keep-out of [$owner getName]"
      }
      break
    }
  }
}
if {$intruders > 10} {
  lappend problems "[expr {$intruders - 10}] more cells in keep-outs"
}
report keepouts $problems "halos of $macro_halo um (SRAM) and $partition_halo um (partition), no cell inside"

# PINS
proc pin_boxes {pattern} {
  set boxes {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
      set pins [$bterm getBPins]
      if {[llength $pins] == 0} {
        lappend boxes [list [$bterm getName] {}]
      } else {
        lappend boxes [list [$bterm getName] [[lindex $pins 0] getBBox] [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]]
      }
    }
  }
  return $boxes
}

proc on_edge {box edge} {
  set die [[ord::get_db_block] getDieArea]
  switch $edge {
    west { return [expr {[$box xMin] == [$die xMin]}] }
    east { return [expr {[$box xMax] == [$die xMax]}] }
    north { return [expr {[$box yMax] == [$die yMax]}] }
    south { return [expr {[$box yMin] == [$die yMin]}] }
  }
}

set problems {}
set north_seeds {}
foreach sram $srams {
  set box [$sram getBBox]
  if {[[$sram getMaster] getName] eq "sky130_sram_1kbyte_1rw1r_32x256_8" && [$box yMin] > [$die yMax] / 2} {
    lappend north_seeds $box
  }
}
if {[llength $north_seeds] != 2} {
  lappend problems "found [llength $north_seeds] seed lists in the north row, not 2"
  set gap_left [$die xMin]
  set gap_right [$die xMax]
} else {
  lassign [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $north_seeds] west_seed east_seed
  set gap_left [$west_seed xMax]
  set gap_right [$east_seed xMin]
}

set groups [list \
  link0 west {link0_*} link1 west {link1_*} link2 west {link2_*} vertex east {vertex_*} \
  axi north {s_axi_*} clocks north {clk axi_clk rst_n axi_rst_n} scan north {scan_*}]
set spans [dict create]
foreach {group edge patterns} $groups {
  set low {}
  set high {}
  set count 0
  foreach pattern $patterns {
    foreach entry [pin_boxes $pattern] {
      lassign $entry name box layer
      incr count
      if {$box eq ""} {
        lappend problems "$name is not placed"
        continue
      }
      if {![on_edge $box $edge]} {
        lappend problems "$name at [box_text $box] is not on the $edge edge"
      }
      if {$edge eq "north"} {
        set position [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$position < $gap_left || $position > $gap_right} {
          lappend problems "$name at [box_text $box] lies outside the gap between the seed lists"
        }
      } else {
        set position [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set low [expr {$low eq "" ? $position : min($low, $position)}]
      set high [expr {$high eq "" ? $position : max($high, $position)}]
    }
  }
  if {$count == 0} {
    lappend problems "no ports for $group"
  } else {
    dict set spans $group [list $low $high]
  }
}
foreach {upper lower} {link0 link1 link1 link2} {
  if {[dict exists $spans $upper] && [dict exists $spans $lower]} {
    if {[lindex [dict get $spans $upper] 0] <= [lindex [dict get $spans $lower] 1]} {
      lappend problems "$upper pins are not all north of $lower pins"
    }
  }
}
report pin_edges $problems [format "links west from the north in order, vertex east, AXI, clocks, resets and scan north between %.2f and %.2f um" \
  [microns $gap_left] [microns $gap_right]]

# ROUTING LAYERS
set problems {}
if {$::env(MIN_ROUTING_LAYER) ne "met1" || $::env(MAX_ROUTING_LAYER) ne "met5"} {
  lappend problems "flow routes on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), planned met1 to met5"
}
set allowed {met1 met2 met3 met4 met5}
foreach entry [pin_boxes *] {
  lassign $entry name box layer
  if {$box ne "" && [lsearch -exact $allowed $layer] < 0} {
    lappend problems "$name is on $layer"
  }
}
report routing_layers $problems "flow and pins on met1 to met5"

# SCAN CHAINS
# Follow a chain past repeaters
proc is_repeater {inst} {
  return [regexp {__(buf|inv|clkbuf|clkinv|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]]
}

proc next_stops {net} {
  set stops {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
        lappend stops [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend stops [list register [$inst getName]]
      } elseif {[[$inst getMaster] getName] eq "vsf_quadrant"} {
        if {[string match {scan_in*} $pin]} {
          lappend stops [list partition "[$inst getName]/$pin"]
        }
      } elseif {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $stops
}

proc register_output {name} {
  set inst [[ord::get_db_block] findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "Q" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Clock root of a register
proc clock_root {name} {
  set inst [[ord::get_db_block] findInst $name]
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm CLK_N]
  }
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    return "no clock"
  }
  set net [$pin getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "undriven [$net getName]"
    }
    if {[$driver findITerm GCLK] ne "NULL"} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_repeater $driver]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return [$driver getName]
    }
  }
  return "unresolved"
}

# The top's own chains
set first_top 24
set last_top 31
set chain_limit 1000
set problems {}
set lengths {}
foreach {name wanted} [list SCAN_CHAIN_FIRST $first_top SCAN_CHAIN_COUNT [expr {$last_top - $first_top + 1}]] {
  if {$::env($name) != $wanted} {
    lappend problems "setting $name $::env($name), planned $wanted"
  }
}
if {$::env(SCAN_CHAIN_LIMIT) > $chain_limit} {
  lappend problems "setting SCAN_CHAIN_LIMIT $::env(SCAN_CHAIN_LIMIT) over the specification's 1,000"
}
for {set chain 0} {$chain <= $last_top} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend problems "scan_in\[$chain\] is missing or unconnected"
    continue
  }
  set stops [next_stops [$bterm getNet]]
  if {$chain < $first_top} {
    set quadrant [expr {$chain / 6}]
    set expected "u_quadrant$quadrant/scan_in\[[expr {$chain % 6}]\]"
    if {$stops ne [list [list partition $expected]]} {
      lappend problems "scan_in\[$chain\] reaches [join $stops {, }], not $expected"
    }
    set inst [dict get $partitions $quadrant]
    set iterm [$inst findITerm "scan_out\[[expr {$chain % 6}]\]"]
    set back [expr {$iterm eq "NULL" || [$iterm getNet] eq "NULL" ? {} : [next_stops [$iterm getNet]]}]
    if {$back ne [list [list port "scan_out\[$chain\]"]]} {
      lappend problems "u_quadrant$quadrant/scan_out\[[expr {$chain % 6}]\] reaches [join $back {, }], not scan_out\[$chain\]"
    }
    continue
  }
  set length 0
  set visited [dict create]
  set roots [dict create]
  while 1 {
    if {[llength $stops] == 0} {
      lappend problems "chain $chain reaches no scan register or port after $length registers"
      break
    }
    if {[llength $stops] > 1} {
      lappend problems "chain $chain branches after $length registers: [join $stops {, }]"
      break
    }
    lassign [lindex $stops 0] kind target
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$chain\]"} {
        lappend problems "chain $chain ends at $target"
      }
      break
    }
    if {$kind ne "register" || [dict exists $visited $target]} {
      lappend problems "chain $chain reaches $kind $target again or out of place"
      break
    }
    dict set visited $target 1
    dict set roots [clock_root $target] 1
    incr length
    set output [register_output $target]
    if {$output eq ""} {
      lappend problems "chain $chain stops at $target, which drives no Q net"
      break
    }
    set stops [next_stops $output]
  }
  lappend lengths "$length ([join [dict keys $roots] {, }])"
  if {$length > $chain_limit} {
    lappend problems "chain $chain holds $length registers, over the specification's 1,000"
  }
  if {[dict size $roots] > 1} {
    lappend problems "chain $chain mixes clocks [join [dict keys $roots] {, }]"
  }
}
report scan_chains $problems "top chains $first_top to $last_top hold [join $lengths {, }] registers, one clock each; chains 0 to [expr {$first_top - 1}] pass to the partitions"

# POWER FEED
# The met5 straps are fed at their west and east ends, and the points are
# written out for the sign-off power sources.
set problems {}
set feed_counts {}
set sources {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set points {}
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} {
          continue
        }
        if {[$wire xMin] == [$die xMin] && [$wire xMax] == [$die xMax]} {
          lappend points [list [microns [expr {[$wire dy] / 2}]] [microns [expr {([$wire yMin] + [$wire yMax]) / 2}]]]
        }
      }
    }
  }
  if {[llength $points] == 0} {
    lappend problems "no met5 strap of $name runs from the west edge to the east edge"
  }
  set lines {}
  foreach point [lsort -real -index 1 $points] {
    lassign $point half y
    lappend lines [format {  ["met5", %.2f, %.2f], ["met5", %.2f, %.2f],} $half $y [expr {[microns [$die xMax]] - $half}] $y]
  }
  append sources "sources.$name = \[\n[join $lines \n]\n\]\n"
  lappend feed_counts "[llength $points] $name"
}
if {[info exists ::env(TOP_WORK)]} {
  set path $::env(TOP_WORK)/power_sources.toml
  set file [open $path w]
  puts -nonewline $file $sources
  close $file
  puts "Power sources written to $path"
}
report power_feed $problems "met5 straps edge to edge: [join $feed_counts {, }]"

if {$failures > 0} {
  puts "FAIL floorplan check: $failures items"
  exit 1
}
puts "PASS floorplan check"
