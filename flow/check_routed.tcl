# LAYOUT
set layout $::env(CHECK_LAYOUT)
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $layout
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Verdicts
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

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc listed {items} {
  return [join [lrange $items 0 9] {, }][expr {[llength $items] > 10 ? " and [expr {[llength $items] - 10}] more" : ""}]
}

# PLACEMENT
# The legality and grid checks stop with an error and list their faults in
# the log above it.
set placed 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    incr placed
  }
}
set unplaced [expr {[llength [$block getInsts]] - $placed}]
if {[catch {check_placement -verbose}]} {
  verdict 0 placement "check_placement found faults, listed above ($placed instances placed, $unplaced not)"
} else {
  verdict [expr {$unplaced == 0}] placement "$placed instances placed legally, $unplaced not placed"
}

# MACROS
# Rows are cut around macros and partitions, so their height is not held to
# the row grid.
set grid [$tech getManufacturingGrid]
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_x [lindex [[lindex $rows 0] getOrigin] 0]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
set problems {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is not fixed"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid || [$box xMax] % $grid || [$box yMax] % $grid} {
    lappend problems [format "%s at (%.3f %.3f) is off the %.3f um grid" $name [microns [$box xMin]] [microns [$box yMin]] [microns $grid]]
  }
  if {([$box xMin] - $row_x) % $site_width} {
    lappend problems [format "%s at x %.3f is off the %.2f um sites" $name [microns [$box xMin]] [microns $site_width]]
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend problems "$name leaves the die"
  }
}
# Overlaps
for {set first 0} {$first < [llength $macros]} {incr first} {
  set one [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set other [[lindex $macros $second] getBBox]
    if {[$one xMax] > [$other xMin] && [$other xMax] > [$one xMin] && [$one yMax] > [$other yMin] && [$other yMax] > [$one yMin]} {
      lappend problems "[[lindex $macros $first] getName] overlaps [[lindex $macros $second] getName]"
    }
  }
}
verdict [expr {[llength $problems] == 0}] macros \
  [expr {[llength $problems] ? [listed $problems] : [llength $macros] ? "[llength $macros] macros and partitions fixed, on the grid and apart" : "no macros or partitions"}]

# SIGNAL NETS
set routed 0
set single 0
set open_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins < 2} {
    incr single
  } elseif {[$net getWire] eq "NULL" && [llength [$net getSWires]] == 0} {
    lappend open_nets [$net getName]
  } else {
    incr routed
  }
}
verdict [expr {[llength $open_nets] == 0}] signal_routing \
  [expr {[llength $open_nets] ? "[llength $open_nets] nets without wires: [listed $open_nets]" : "$routed nets of two or more pins routed, $single with one pin"}]

# SUPPLY PINS
set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [$net isSpecial]} {
    lappend supplies $net
  }
}
set connected 0
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [lsearch -exact $supplies $net] < 0 || [$net getSigType] ne $kind} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    } else {
      incr connected
    }
  }
}
verdict [expr {[llength $loose] == 0 && [llength $supplies] >= 2}] supply_pins \
  [expr {[llength $loose] ? "[llength $loose] supply pins off their nets: [listed $loose]" : "$connected pins on [join [lmap net $supplies {$net getName}] {, }]"}]

# POWER GRID
foreach net $supplies {
  if {[catch {check_power_grid -net [$net getName]}]} {
    verdict 0 power_grid "[$net getName] has shapes or pins apart from its grid, listed above"
  } else {
    verdict 1 power_grid "[$net getName] is one connected grid"
  }
}

# UTILIZATION
# The bound, where a level has one, applies to the figure with taps. Fill
# and decap cells are left out.
set core [$block getCoreArea]
set free_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set type [$master getType]
  if {$type eq "BLOCK"} {
    set box [$inst getBBox]
    set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    if {$width > 0 && $height > 0} {
      set free_area [expr {$free_area - [microns $width] * [microns $height]}]
    }
  } elseif {$type eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {$type ne "CORE_SPACER" && ![regexp {__(fill|decap)_} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set without_taps [expr {100.0 * $cell_area / $free_area}]
set with_taps [expr {100.0 * ($cell_area + $tap_area) / $free_area}]
set figures [format "%.1f%% with taps, %.1f%% without, of %.0f um2 free core" $with_taps $without_taps $free_area]
if {[info exists ::env(ROUTED_UTILIZATION_LIMIT)]} {
  set limit $::env(ROUTED_UTILIZATION_LIMIT)
  verdict [expr {$with_taps <= $limit}] utilization "$figures (at most $limit% with taps)"
} else {
  puts "INFO utilization: $figures (no bound for this level)"
}

# Result
if {$failures > 0} {
  puts "$failures checks failed"
  exit 1
}
puts "All checks passed"
