# SIZE
set block [ord::get_db_block]
set db [ord::get_db]
set site [[lindex [$block getRows] 0] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# Area with scan twins
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(.*__)(e?df[a-z]+_[0-9]+)$} [$master getName] -> prefix kind]} {
    set master [$db findMaster "${prefix}s$kind"]
    incr flop_count
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect_ratio $::env(CORE_ASPECT_RATIO)
set core_target [expr {$cell_area / $utilization}]

# Widths go in steps of two sites so that every track stays in place when the top mirrors the partition.
set width_step [expr {2 * $site_width}]
set core_width [expr {ceil(sqrt($core_target / $aspect_ratio) / $width_step) * $width_step}]
set core_height [expr {ceil($core_target / $core_width / $row_height) * $row_height}]

# Frozen core size
if {[info exists ::env(FROZEN_CORE_SIZE)]} {
  lassign $::env(FROZEN_CORE_SIZE) core_width core_height
}
set margin_x [expr {ceil($::env(CORE_MARGIN) / $width_step) * $width_step}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]] \
  -site [$site getName]

puts [format "Partition %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]
puts [format "Scan-mapped cells %.0f um2 with %d flops, %.1f%% of the core" \
  $cell_area $flop_count [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

# TRACKS
make_tracks

# TAPS
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME)

# PINS
# Pin groups by edge
set pin_groups {
  north map1  {map1_read map1_addr map1_valid map1_data}
  north seed  {seed_read seed_addr seed_valid seed_data}
  north event {event_start seed_count event_done}
  north cfg   {cfg_beam_z cfg_ratio1 cfg_ratio2 cfg_extrap cfg_back cfg_tol_z cfg_tol_phi}
  north scan  {scan_in scan_out}
  west  map2  {map2_read map2_addr map2_valid map2_data}
  south hist  {hist_valid hist_last hist_ready hist_data}
  east  clock {scan_en rst_n clk}
}

# Pin layers and spacing
set horizontal_layer [[ord::get_db_tech] findLayer met3]
set vertical_layer [[ord::get_db_tech] findLayer met2]
set pin_step 4

# Bus bits in order
proc bus_bits {block name} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      lappend bits [list 0 $port]
    } elseif {[regexp {^(.*)\[([0-9]+)\]$} $port -> base bit] && $base eq $name} {
      lappend bits [list $bit $port]
    }
  }
  if {[llength $bits] == 0} {
    error "Port $name is missing from the netlist"
  }
  set ports {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend ports [lindex $bit 1]
  }
  return $ports
}

set group_ports [dict create]
foreach {edge group bases} $pin_groups {
  set ports {}
  foreach base $bases {
    lappend ports {*}[bus_bits $block $base]
  }
  dict set group_ports $group $ports
}

# Ungrouped ports
set grouped [concat {*}[dict values $group_ports]]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $grouped [$bterm getName]] < 0} {
    error "Port [$bterm getName] has no place in the pin plan"
  }
}

# The layer-2 map group starts one corner gap from the north-west corner,
# because its memory's read data leaves the macro on the side that lines up
# with the partition's north edge.
set vertical_pitch [expr {$pin_step * [ord::dbu_to_microns [$vertical_layer getPitchX]]}]
set horizontal_pitch [expr {$pin_step * [ord::dbu_to_microns [$horizontal_layer getPitchY]]}]
set group_gap 4
set corner_gap 12.0
set east_span [expr {([llength [dict get $group_ports event]] + [llength [dict get $group_ports cfg]] \
  + [llength [dict get $group_ports scan]] + 2 * $group_gap) * $vertical_pitch}]
set event_start [expr {0.97 * $die_width - $east_span}]
set cfg_start [expr {$event_start + ([llength [dict get $group_ports event]] + $group_gap) * $vertical_pitch}]
set scan_start [expr {$cfg_start + ([llength [dict get $group_ports cfg]] + $group_gap) * $vertical_pitch}]
set clock_span [expr {[llength [dict get $group_ports clock]] * $horizontal_pitch}]
set group_starts [dict create \
  map1  [expr {0.10 * $die_width}] \
  seed  [expr {0.40 * $die_width}] \
  event $event_start \
  cfg   $cfg_start \
  scan  $scan_start \
  map2  $corner_gap \
  hist  [expr {0.03 * $die_width}] \
  clock [expr {$die_height - $corner_gap - $clock_span}]]

# The layer-1 map group also keeps one corner gap from the north-west
# corner, so that the top's wires to the two map groups stay apart there.
if {[dict get $group_starts map1] < $corner_gap} {
  error "The layer-1 map pins reach into the north-west corner"
}

proc snap_to_track {position offset pitch} {
  return [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
}

# Place each group
set last_position [dict create]
foreach {edge group bases} $pin_groups {
  if {$edge in {north south}} {
    set layer $vertical_layer
    set step $vertical_pitch
    set along [snap_to_track [dict get $group_starts $group] \
      [ord::dbu_to_microns [$layer getOffsetX]] [ord::dbu_to_microns [$layer getPitchX]]]
  } else {
    set layer $horizontal_layer
    set step $horizontal_pitch
    set along [expr {$die_height - [snap_to_track [expr {$die_height - [dict get $group_starts $group]}] \
      [ord::dbu_to_microns [$layer getOffsetY]] [ord::dbu_to_microns [$layer getPitchY]]]}]
  }
  if {[dict exists $last_position $edge] && $along < [dict get $last_position $edge] + $step} {
    error "Pin group $group overlaps the one before it on the $edge edge: the partition is too narrow for the pin plan"
  }
  foreach port [dict get $group_ports $group] {
    switch $edge {
      north {set location [list $along $die_height]}
      south {set location [list $along 0]}
      west {set location [list 0 [expr {$die_height - $along}]]}
      east {set location [list $die_width [expr {$die_height - $along}]]}
    }
    place_pin -pin_name $port -layer [$layer getName] -location $location -force_to_die_boundary
    set along [expr {$along + $step}]
  }
  dict set last_position $edge [expr {$along - $step}]
}
