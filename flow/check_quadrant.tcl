# SETTINGS
set settings [dict create]
set channel [open $::env(CHECK_CONFIG)]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*(?:export\s+)?([A-Z_]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $channel

set failures 0
proc verdict {passed item detail} {
  upvar failures failures
  if {$passed} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

# LAYOUT
set layout $::env(CHECK_LAYOUT)
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  set platform $::env(FLOW_HOME)/platforms/[dict get $settings PLATFORM]
  read_lef $platform/lef/sky130_fd_sc_hd.tlef
  read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
  read_def $layout
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc microns {value} {
  return [ord::dbu_to_microns $value]
}

set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# OUTLINE
# Planned 580 by 665 um shape
set aspect_ratio [expr {$die_height / $die_width}]
set planned_ratio [expr {665.0 / 580.0}]
set ratio_setting [dict get $settings CORE_ASPECT_RATIO]
set outline_detail [format "%.2f x %.2f um, height over width %.3f (plan %.2f, at most 1.2)" \
  $die_width $die_height $aspect_ratio $planned_ratio]
if {abs($ratio_setting / $planned_ratio - 1) > 0.05} {
  append outline_detail ", setting CORE_ASPECT_RATIO $ratio_setting"
}
verdict [expr {abs($aspect_ratio / $planned_ratio - 1) <= 0.05 && max($aspect_ratio, 1 / $aspect_ratio) <= 1.2
  && abs($ratio_setting / $planned_ratio - 1) <= 0.05}] outline $outline_detail

# UTILIZATION
# Port buffers and repair may add up to 8 points to the specification's 60%
# start by the end of placement. Taps and fill are left out.
set cell_area 0.0
set taps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "CORE_WELLTAP"} {
    lappend taps $inst
    continue
  }
  if {$type eq "CORE_SPACER" || [regexp {__(fill|decap)_} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / $core_area}]
set planned 60
set utilization_setting [dict get $settings CORE_UTILIZATION]
set utilization_detail [format "%.1f%% of a %.0f um2 core (plan %s%% at the floorplan, %d to %d%% placed)" \
  $utilization $core_area $planned [expr {$planned - 3}] [expr {$planned + 8}]]
if {$utilization_setting != $planned} {
  append utilization_detail ", setting CORE_UTILIZATION $utilization_setting"
}
verdict [expr {$utilization >= $planned - 3 && $utilization <= $planned + 8 && $utilization_setting == $planned}] utilization \
  $utilization_detail

# PINS
# A group with an end and a share must lie within that share of its edge
# from that end. The layer-2 map group keeps to the north quarter, because it
# faces the side of its macro where the read data leaves.
set pin_plan {
  {map1_*}                      north  {}    {}
  {seed_read seed_addr* seed_valid seed_data*} north {} {}
  {event_* seed_count*}         north  {}    {}
  {cfg_*}                       north  east  0.5
  {scan_in* scan_out*}          north  east  0.5
  {map2_*}                      west   north 0.25
  {hist_*}                      south  west  0.5
  {clk rst_n scan_en}           corner {}    {}
}

proc pin_edge {box die_width die_height} {
  set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
  set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
  set distances [list \
    north [expr {$die_height - [microns [$box yMax]]}] \
    south [microns [$box yMin]] \
    west [microns [$box xMin]] \
    east [expr {$die_width - [microns [$box xMax]]}]]
  set edge ""
  set nearest 1e9
  foreach {name distance} $distances {
    if {$distance < $nearest} {
      set edge $name
      set nearest $distance
    }
  }
  return [list $edge $x $y $nearest]
}

set wrong_edge {}
set wrong_layer {}
set unplanned {}
set signal_pins 0
set supply_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend wrong_edge "$name (not placed)"
    continue
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        lappend supply_pins "$name [[$box getTechLayer] getName]"
      }
    }
    continue
  }
  incr signal_pins
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  lassign [pin_edge $box $die_width $die_height] edge x y gap
  set expected ""
  foreach {patterns plan_edge plan_end plan_share} $pin_plan {
    foreach pattern $patterns {
      if {[string match $pattern [regsub {\[[0-9]+\]$} $name ""]]} {
        set expected $plan_edge
        set end $plan_end
        set share $plan_share
        break
      }
    }
    if {$expected ne ""} {
      break
    }
  }
  if {$expected eq ""} {
    lappend unplanned $name
    continue
  }
  if {$gap > 0.01} {
    lappend wrong_edge "$name (off the edge by $gap um)"
  }
  if {$expected eq "corner"} {
    set corner_distance [expr {hypot($die_width - $x, $y)}]
    if {$edge ni {south east} || $corner_distance > 40} {
      lappend wrong_edge [format "%s (%s edge, %.1f um from the south-east corner)" $name $edge $corner_distance]
    }
  } elseif {$edge ne $expected} {
    lappend wrong_edge "$name ($edge, planned $expected)"
  } elseif {$end ne ""} {
    set from_end [dict get [list \
      east [expr {$die_width - $x}] \
      west $x \
      north [expr {$die_height - $y}] \
      south $y] $end]
    set edge_length [expr {$edge in {north south} ? $die_width : $die_height}]
    if {$from_end > $share * $edge_length} {
      lappend wrong_edge [format "%s (%.1f um from the %s end, planned within %.1f um)" \
        $name $from_end $end [expr {$share * $edge_length}]]
    }
  }
  set wanted [expr {$edge in {north south} ? "met2" : "met3"}]
  if {$layer ne $wanted} {
    lappend wrong_layer "$name ($layer)"
  }
}
verdict [expr {[llength $unplanned] == 0}] pin_plan \
  [expr {[llength $unplanned] ? "ports without a planned edge: [join $unplanned {, }]" : "$signal_pins signal ports, each in a planned group"}]
verdict [expr {[llength $wrong_edge] == 0}] pin_edges \
  [expr {[llength $wrong_edge] ? "[llength $wrong_edge] misplaced: [join [lrange $wrong_edge 0 9] {, }]" : "every signal pin on its planned edge"}]
verdict [expr {[llength $wrong_layer] == 0}] pin_layers \
  [expr {[llength $wrong_layer] ? "[join [lrange $wrong_layer 0 9] {, }]" : "met2 on the north and south edges, met3 on the west and east"}]
set supply_layers [lsort -unique [lmap pin $supply_pins {lindex $pin 1}]]
set supply_nets [lsort -unique [lmap pin $supply_pins {lindex $pin 0}]]
verdict [expr {$supply_layers eq "met4" && [llength $supply_nets] == 2}] supply_pins \
  "nets [join $supply_nets {, }] on [join $supply_layers {, }]"

# ROUTING LAYERS
set lowest [dict get $settings MIN_ROUTING_LAYER]
set highest [dict get $settings MAX_ROUTING_LAYER]
set top_level [[$tech findLayer met4] getRoutingLevel]

# Layers of a routed wire
proc wire_layers {wire} {
  set layers {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
      lappend layers [[$decoder getTechVia] getTopLayer]
    } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
      lappend layers [[$decoder getVia] getTopLayer]
    } elseif {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
      lappend layers [$decoder getLayer]
    }
  }
  return [lsort -unique $layers]
}

set above {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} {
        lappend above "[$net getName] [$layer getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach layer [wire_layers $wire] {
      if {[$layer getRoutingLevel] > $top_level} {
        lappend above "[$net getName] [$layer getName]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend above "[$bterm getName] pin [[$box getTechLayer] getName]"
      }
    }
  }
}
set above [lsort -unique $above]
verdict [expr {$lowest eq "met1" && $highest eq "met4" && [llength $above] == 0}] routing_layers \
  [expr {[llength $above] ? "shapes above met4: [join [lrange $above 0 9] {, }]" : "settings $lowest to $highest, nothing above met4"}]

# SCAN CHAINS
# Repeaters in a chain
proc is_buffer {inst} {
  return [regexp {__(buf|bufbuf|clkbuf|clkdlybuf4s[0-9]+|dlybuf4s[0-9]+|dlygate[0-9a-z]*|dlymetal[0-9a-z]*)_[0-9]+$} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {__(clk)?inv_[0-9]+$} [[$inst getMaster] getName]]
}

# Source past buffers
proc scan_source {net} {
  while {1} {
    set ports [$net getBTerms]
    foreach port $ports {
      if {[$port getIoType] eq "INPUT"} {
        return [list port [$port getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list none ""]
    }
    set inst [$driver getInst]
    if {[is_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    return [list pin $driver]
  }
}

# Clock root of a flop
proc clock_root {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm CLK_N]
  }
  set net [$pin getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return "undriven [$net getName]"
    }
    set cell [$driver getInst]
    if {[$cell findITerm GCLK] ne "NULL"} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[is_buffer $cell] || [is_inverter $cell]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return [$cell getName]
    }
  }
  return "unresolved"
}

set plain_flops {}
set scan_flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {__(e?df[a-z]+)_[0-9]+$} $name]} {
    lappend plain_flops [$inst getName]
  } elseif {[$inst findITerm SCD] ne "NULL"} {
    lappend scan_flops $inst
  }
}
verdict [expr {[llength $plain_flops] == 0}] scan_flops \
  [expr {[llength $plain_flops] ? "[llength $plain_flops] flops without scan: [join [lrange $plain_flops 0 4] {, }]" : "[llength $scan_flops] flops, all scan twins"}]

# Chain count and length
set chain_count 6
set chain_first 0
set chain_limit 1000

set next [dict create]
set heads [dict create]
set problems {}
foreach {name wanted} [list SCAN_CHAIN_COUNT $chain_count SCAN_CHAIN_FIRST $chain_first] {
  if {[dict get $settings $name] != $wanted} {
    lappend problems "setting $name [dict get $settings $name], planned $wanted"
  }
}
if {[dict get $settings SCAN_CHAIN_LIMIT] > $chain_limit} {
  lappend problems "setting SCAN_CHAIN_LIMIT [dict get $settings SCAN_CHAIN_LIMIT] over the specification's 1,000"
}
foreach flop $scan_flops {
  set scan_input [[$flop findITerm SCD] getNet]
  if {$scan_input eq "NULL"} {
    lappend problems "[$flop getName] SCD open"
    continue
  }
  lassign [scan_source $scan_input] kind source
  if {$kind eq "port"} {
    dict set heads $source $flop
  } elseif {$kind eq "pin" && [[$source getMTerm] getName] eq "Q" && [[$source getInst] findITerm SCD] ne "NULL"} {
    set previous [[$source getInst] getName]
    if {[dict exists $next $previous]} {
      lappend problems "$previous feeds two scan inputs"
    }
    dict set next $previous $flop
  } else {
    lappend problems "[$flop getName] SCD from $kind"
  }
}

set lengths {}
set covered 0
set traced_order {}
for {set index $chain_first} {$index < $chain_first + $chain_count} {incr index} {
  set input "scan_in\[$index\]"
  if {![dict exists $heads $input]} {
    lappend problems "$input drives no chain"
    continue
  }
  set flop [dict get $heads $input]
  set members {}
  set roots {}
  while {1} {
    lappend members [$flop getName]
    dict set roots [clock_root $flop] 1
    if {[llength $members] > [llength $scan_flops]} {
      lappend problems "chain $index loops"
      break
    }
    if {![dict exists $next [$flop getName]]} {
      break
    }
    set flop [dict get $next [$flop getName]]
  }
  set output [$block findBTerm "scan_out\[$index\]"]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    lappend problems "scan_out\[$index\] missing"
  } else {
    lassign [scan_source [$output getNet]] kind source
    if {$kind ne "pin" || [[$source getInst] getName] ne [lindex $members end]} {
      lappend problems "scan_out\[$index\] is not driven by the chain's last flop"
    }
  }
  if {[dict size $roots] != 1} {
    lappend problems "chain $index mixes clocks [join [dict keys $roots] {, }]"
  }
  if {[llength $members] > $chain_limit} {
    lappend problems "chain $index holds [llength $members] flops, over the specification's 1,000"
  }
  lappend lengths [llength $members]
  incr covered [llength $members]
  foreach member $members {
    lappend traced_order "$index $member"
  }
}
if {$covered != [llength $scan_flops]} {
  lappend problems "chains hold $covered of [llength $scan_flops] scan flops"
}
foreach head [dict keys $heads] {
  if {![regexp {^scan_in\[([0-9]+)\]$} $head -> index] || $index < $chain_first || $index >= $chain_first + $chain_count} {
    lappend problems "chain from $head"
  }
}
verdict [expr {[llength $problems] == 0}] scan_chains \
  [expr {[llength $problems] ? [join [lrange $problems 0 9] {; }] : "$chain_count chains of [join $lengths {, }] flops (limit $chain_limit), one clock each"}]

# Order file against layout
if {[info exists ::env(CHECK_CHAINS)]} {
  set listed {}
  set channel [open $::env(CHECK_CHAINS)]
  foreach line [lrange [split [string trim [read $channel]] \n] 1 end] {
    lassign [split $line \t] index position instance
    lappend listed "$index $instance"
  }
  close $channel
  verdict [expr {$listed eq $traced_order}] chain_file \
    [expr {$listed eq $traced_order ? "[llength $listed] entries in layout order" : "$::env(CHECK_CHAINS) differs from the stitched chains"}]
}

# TAPS
# Every cell centre must lie within 15 um of a tap along both of its wells.
# A tap in its own row serves both wells, and one in the row above or below
# serves one.
set tap_distance 15.0
set taps_by_row [dict create]
foreach tap $taps {
  lassign [$tap getLocation] x y
  dict lappend taps_by_row $y [microns [expr {$x + [[$tap getMaster] getWidth] / 2}]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc nearest {taps_by_row y x} {
  if {![dict exists $taps_by_row $y]} {
    return 1e9
  }
  set best 1e9
  foreach tap [dict get $taps_by_row $y] {
    set best [expr {min($best, abs($tap - $x))}]
  }
  return $best
}
set rows_without 0
foreach row [$block getRows] {
  if {![dict exists $taps_by_row [lindex [$row getOrigin] 1]]} {
    incr rows_without
  }
}
set far {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} {
    continue
  }
  lassign [$inst getLocation] x y
  set center [microns [expr {$x + [[$inst getMaster] getWidth] / 2}]]
  set own [nearest $taps_by_row $y $center]
  set below [nearest $taps_by_row [expr {$y - $row_height}] $center]
  set above_row [nearest $taps_by_row [expr {$y + $row_height}] $center]
  if {min($own, $below) > $tap_distance || min($own, $above_row) > $tap_distance} {
    lappend far [$inst getName]
  }
}
verdict [expr {[llength $taps] > 0 && $rows_without == 0 && [llength $far] == 0}] taps \
  [format "%d taps, %d rows without a tap, %d cells beyond %.0f um" [llength $taps] $rows_without [llength $far] $tap_distance]

if {$failures > 0} {
  puts "$failures checks failed"
  exit 1
}
puts "All checks passed"
