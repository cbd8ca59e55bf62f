# PLAN
set edge_west_east 20.0
set edge_north_south 30.0
set ring_channel 60.0
set plain_channel 40.0
set seed_gap 120.0
set macro_halo $::env(MACRO_HALO)
set partition_halo $::env(PARTITION_HALO)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value grid direction} {
  set steps [expr {$value / $grid}]
  if {$direction eq "up"} {
    set steps [expr {ceil($steps - 1e-6)}]
  } else {
    set steps [expr {floor($steps + 1e-6)}]
  }
  return [expr {$steps * $grid}]
}

# SRAM top edges sit 0.8 um above a multiple of the global router's
# 6.9 um cell, so that the cells along the top pins lie almost wholly
# outside the macro. At other offsets global routing overflowed there.
proc sram_top {value direction} {
  return [expr {[snap [expr {$value - 0.8}] 6.9 $direction] + 0.8}]
}

# BLOCKS
set partition_master [$db findMaster vsf_quadrant]
set map_master [$db findMaster sky130_sram_2kbyte_1rw1r_32x512_8]
set seed_master [$db findMaster sky130_sram_1kbyte_1rw1r_32x256_8]

set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]
set map_width [microns [$map_master getWidth]]
set map_height [microns [$map_master getHeight]]
set seed_width [microns [$seed_master getWidth]]
set seed_height [microns [$seed_master getHeight]]

set partitions [dict create]
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$master eq $partition_master} {
    regexp {(\d+)$} [$inst getName] -> quadrant
    dict set partitions $quadrant $inst
  } elseif {$master eq $map_master || $master eq $seed_master} {
    lappend srams $inst
  }
}
if {[dict size $partitions] != 4 || [llength $srams] != 12} {
  utl::error FLW 701 "expected 4 partitions and 12 SRAMs, found [dict size $partitions] and [llength $srams]"
}

# SRAM ROLES
# Role by read destination
proc read_destination {sram} {
  set nets {}
  foreach iterm [$sram getITerms] {
    if {[string match {dout1*} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  for {set depth 0} {$depth < 6} {incr depth} {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set inst [$load getInst]
        if {[[$inst getMaster] getName] eq "vsf_quadrant"} {
          regexp {(\d+)$} [$inst getName] -> quadrant
          regexp {^([a-z0-9]+)_data} [[$load getMTerm] getName] -> group
          return [list $quadrant $group]
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets [lsort -unique $next]
  }
  utl::error FLW 702 "read data of [$sram getName] reaches no partition"
}

set roles [dict create]
foreach sram $srams {
  set role [read_destination $sram]
  if {[dict exists $roles $role]} {
    utl::error FLW 703 "[$sram getName] and [[dict get $roles $role] getName] both feed $role"
  }
  dict set roles $role $sram
}

# OUTLINE
# Die from the block stack
set cluster_width [expr {2 * $partition_width + $plain_channel}]
set cluster_height [expr {2 * $partition_height + $plain_channel}]
set row_depth [expr {max($map_height, $seed_height)}]
set plan_width [expr {2 * $edge_west_east + 2 * $map_width + 2 * $ring_channel + $cluster_width}]
set plan_height [expr {2 * $edge_north_south + 2 * $row_depth + 2 * $ring_channel + $cluster_height}]

set core_left [snap $edge_west_east $site_width up]
set core_bottom [snap $edge_north_south $row_height up]

# South row
set south_top [sram_top [expr {$core_bottom + $map_height}] up]
set south_seed_top [sram_top [expr {$south_top - $map_height + $seed_height}] down]
if {$south_seed_top - $seed_height < $edge_north_south} {
  set south_seed_top [sram_top [expr {$south_top - $map_height + $seed_height}] up]
}

# The lower left frame edge of each partition lies on a 0.92 um step across and
# on the row grid up, so that its pins stay on the top's met2 and met3 tracks.
set track_x [expr {2 * $site_width}]
set cluster_left [snap [expr {$core_left + $map_width + $ring_channel}] $track_x up]
set cluster_bottom [expr {[snap [expr {$south_top + $ring_channel + $partition_height}] $row_height up] - $partition_height}]
set west_right [expr {$cluster_left + $partition_width}]
set east_left [expr {[snap [expr {$west_right + $plain_channel + $partition_width}] $track_x down] - $partition_width}]
set south_top_edge [expr {$cluster_bottom + $partition_height}]
# Horizontal channel on met3 pitch
set met3_pitch [microns [[[$db getTech] findLayer met3] getPitch]]
set north_bottom [expr {$south_top_edge + [snap $plain_channel $met3_pitch down]}]
set cluster_right [expr {$east_left + $partition_width}]
set cluster_top [expr {$north_bottom + $partition_height}]
set cluster_center_x [expr {($west_right + $east_left) / 2.0}]

# North row and core top
set core_right [expr {$core_left + [snap [expr {$cluster_right + $ring_channel + $map_width - $core_left}] $site_width up]}]
set north_top [sram_top [expr {$cluster_top + $ring_channel + $map_height}] up]
set core_top [expr {$core_bottom + [snap [expr {$north_top - $core_bottom}] $row_height up]}]
set die_width [expr {$core_right + $core_left}]
set die_height [expr {$core_top + $core_bottom}]

# Area and aspect limits
set area_mm2 [expr {$die_width * $die_height / 1e6}]
set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
puts [format "Plan outline %.2f x %.2f um" $plan_width $plan_height]
puts [format "Die %.2f x %.2f um, %.3f mm2, aspect %.3f" $die_width $die_height $area_mm2 $aspect]
puts [format "Core %.2f %.2f %.2f %.2f um" $core_left $core_bottom $core_right $core_top]
puts [format "Partition %.2f x %.2f um, cluster %.2f x %.2f um" $partition_width $partition_height $cluster_width $cluster_height]
if {$area_mm2 > 7.0 || $aspect > 1.2} {
  utl::error FLW 704 "die outside the specification's 7.0 mm2 and 1.2:1"
}

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top] \
  -site $::env(PLACE_SITE)
source $::env(PLATFORM_DIR)/make_tracks.tcl

# The outline goes to the flow too, because it initializes the
# floorplan again after this script.
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $core_left $core_bottom $core_right $core_top]

# Fixed block with halo
proc place_block {inst x y orient halo} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set margin [expr {round($halo * $dbu)}]
  odb::dbBox_create $inst $margin $margin $margin $margin
  set box [$inst getBBox]
  puts [format "  %-40s %-5s %9.2f %9.2f %9.2f %9.2f" [$inst getName] $orient \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# PARTITIONS
# Memory sides outward
puts "Partitions"
place_block [dict get $partitions 0] $cluster_left $north_bottom R0 $partition_halo
place_block [dict get $partitions 1] $east_left $north_bottom MY $partition_halo
place_block [dict get $partitions 2] $cluster_left $cluster_bottom MX $partition_halo
place_block [dict get $partitions 3] $east_left $cluster_bottom R180 $partition_halo

# SRAMS
# Orientation from pin sides
proc sram_orient {dout1_side address_side} {
  return [dict get {
    north,east R0 south,east MX north,west MY south,west R180
  } "$dout1_side,$address_side"]
}

set north_y [expr {$north_top - $map_height}]
set north_seed_y [expr {$north_top - $seed_height}]
set south_y [expr {$south_top - $map_height}]
set south_seed_y [expr {$south_seed_top - $seed_height}]
set east_column_x [expr {$core_right - $map_width}]
set seed_west_x [snap [expr {$cluster_center_x - $seed_gap / 2 - $seed_width}] $site_width down]
set seed_east_x [snap [expr {$cluster_center_x + $seed_gap / 2}] $site_width up]
set upper_top [sram_top [expr {$north_y - $ring_channel}] down]
set lower_top [sram_top [expr {$south_top + $ring_channel + $map_height}] up]
set upper_y [expr {$upper_top - $map_height}]
set lower_y [expr {$lower_top - $map_height}]

puts "SRAMs"
set sram_plan [list \
  {0 map1} $core_left $north_y south east \
  {0 seed} $seed_west_x $north_seed_y south east \
  {1 seed} $seed_east_x $north_seed_y south west \
  {1 map1} $east_column_x $north_y south west \
  {2 map1} $core_left $south_y north east \
  {2 seed} $seed_west_x $south_seed_y north east \
  {3 seed} $seed_east_x $south_seed_y north west \
  {3 map1} $east_column_x $south_y north west \
  {0 map2} $core_left $upper_y north east \
  {2 map2} $core_left $lower_y south east \
  {1 map2} $east_column_x $upper_y north west \
  {3 map2} $east_column_x $lower_y south west]
foreach {role x y dout1_side address_side} $sram_plan {
  place_block [dict get $roles $role] $x $y [sram_orient $dout1_side $address_side] $macro_halo
}

puts [format "Channels: ring %.2f um west, %.2f um east, %.2f um south, %.2f um north; plain %.2f um across, %.2f um up" \
  [expr {$cluster_left - $core_left - $map_width}] [expr {$east_column_x - $cluster_right}] \
  [expr {$cluster_bottom - $south_top}] [expr {$north_y - $cluster_top}] \
  [expr {$east_left - $west_right}] [expr {$north_bottom - $south_top_edge}]]
puts [format "North edge %.2f um above the north row, seed gap %.2f um" \
  [expr {$die_height - $north_top}] [expr {$seed_east_x - $seed_west_x - $seed_width}]]

# CHANNEL BLOCKAGES
# Centre rows only
proc pin_extent {insts pattern} {
  set xs {}
  set ys {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[string match $pattern [[$iterm getMTerm] getName]]} {
        set box [$iterm getBBox]
        lappend xs [microns [$box xMin]] [microns [$box xMax]]
        lappend ys [microns [$box yMin]] [microns [$box yMax]]
      }
    }
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

set centre_width 30.0
set centre_rows 4
set centre_x [expr {($west_right + $east_left) / 2.0}]
set centre_bottom [snap [expr {($south_top_edge + $north_bottom) / 2.0 - $centre_rows * $row_height / 2.0}] $row_height down]
set centre_top [expr {$centre_bottom + $centre_rows * $row_height}]
set centre_left [snap [expr {$centre_x - $centre_width / 2.0}] $site_width down]
set centre_right [snap [expr {$centre_x + $centre_width / 2.0}] $site_width up]
create_blockage -soft -region [list $west_right $cluster_bottom $east_left $centre_bottom]
create_blockage -soft -region [list $west_right $centre_top $east_left $cluster_top]
create_blockage -soft -region [list $west_right $centre_bottom $centre_left $centre_top]
create_blockage -soft -region [list $centre_right $centre_bottom $east_left $centre_top]
puts [format "Centre rows %.2f %.2f %.2f %.2f um" $centre_left $centre_bottom $centre_right $centre_top]

# The blockage at each end of the horizontal channel reaches
# across the ring channel, so that no rows or rails take the
# tracks that the 134 histogram wires fill there.
set mouth_reach $ring_channel
create_blockage -soft -region [list [expr {$cluster_left - $mouth_reach}] $south_top_edge $west_right $north_bottom]
create_blockage -soft -region [list $east_left $south_top_edge [expr {$cluster_right + $mouth_reach}] $north_bottom]

# North partitions' pin front
set front [pin_extent [list [dict get $partitions 0] [dict get $partitions 1]] cfg_*]
set seed_bottom {}
foreach quadrant {0 1} {
  lappend seed_bottom [microns [[[dict get $roles [list $quadrant seed]] getBBox] yMin]]
}
set seed_bottom [tcl::mathfunc::min {*}$seed_bottom]
create_blockage -soft -region [list [lindex $front 0] $cluster_top [lindex $front 2] $seed_bottom]

# The ring channels beside the layer-2 maps hold no cells over
# each map's height, because the row controllers spilled into them
# and left too few vertical tracks.
foreach quadrant {0 1 2 3} {
  set map_box [[dict get $roles [list $quadrant map2]] getBBox]
  set partition_box [[dict get $partitions $quadrant] getBBox]
  if {[$map_box xMax] <= [$partition_box xMin]} {
    set left [expr {[microns [$map_box xMax]] + $macro_halo}]
    set right [expr {[microns [$partition_box xMin]] - $partition_halo}]
  } else {
    set left [expr {[microns [$partition_box xMax]] + $partition_halo}]
    set right [expr {[microns [$map_box xMin]] - $macro_halo}]
  }
  create_blockage -soft -region [list $left [microns [$map_box yMin]] $right [microns [$map_box yMax]]]
}

# The corner between a layer-1 and a layer-2 map holds no cells
# from the partition to the first dout1 pin, because a controller
# split across it would join its halves there.
set dout1_margin 10.0
foreach quadrant {0 1 2 3} {
  set upper [dict get $roles [list $quadrant map1]]
  set lower [dict get $roles [list $quadrant map2]]
  if {[[$upper getBBox] yMin] < [[$lower getBBox] yMin]} {
    lassign [list $lower $upper] upper lower
  }
  set partition_box [[dict get $partitions $quadrant] getBBox]
  set dout1 [pin_extent [list $upper $lower] dout1*]
  if {[lindex $dout1 0] > [microns [$partition_box xMax]]} {
    set left [expr {[microns [$partition_box xMax]] + $partition_halo}]
    set right [expr {[lindex $dout1 0] - $dout1_margin}]
  } else {
    set left [expr {[lindex $dout1 2] + $dout1_margin}]
    set right [expr {[microns [$partition_box xMin]] - $partition_halo}]
  }
  create_blockage -soft -region [list $left [microns [[$lower getBBox] yMax]] $right [microns [[$upper getBBox] yMin]]]
}

# PINS
proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Pins along an edge
proc place_pin_row {names edge start step spacing layers} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]
  set last [dict create]
  set position $start
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    if {$edge eq "west" || $edge eq "east"} {
      lassign [$grid getGridPatternY 0] origin count pitch
    } else {
      lassign [$grid getGridPatternX 0] origin count pitch
    }
    set origin [microns $origin]
    set pitch [microns $pitch]
    set want $position
    if {[dict exists $last $layer]} {
      set want [expr {max($want, [dict get $last $layer] + $spacing)}]
    }
    set coordinate [expr {$origin + [snap [expr {$want - $origin}] $pitch up]}]
    dict set last $layer $coordinate
    set width [microns [[$tech findLayer $layer] getWidth]]
    set length 1.0; # meets the minimum area on met2 to met4 at minimum width
    switch $edge {
      west {
        set location [list [expr {$length / 2}] $coordinate]
        set size [list $length $width]
      }
      east {
        set location [list [expr {[microns [$die xMax]] - $length / 2}] $coordinate]
        set size [list $length $width]
      }
      north {
        set location [list $coordinate [expr {[microns [$die yMax]] - $length / 2}]]
        set size [list $width $length]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$coordinate + $step}]
    incr index
  }
  return $position
}

# Link and vertex pins
set link_pins {}
foreach link {link0 link1 link2} {
  lappend link_pins [concat [ports ${link}_valid] [ports ${link}_ready] [ports ${link}_bop] \
    [ports ${link}_eop] [ports ${link}_data*]]
}
set link_step 2.04
set link_group_gap 10.0
set link_count [llength [concat {*}$link_pins]]
set link_span [expr {($link_count - 1) * $link_step + 2 * $link_group_gap}]
set ingest_center [expr {($lower_top + $upper_y) / 2.0}]
set position [expr {$ingest_center - $link_span / 2.0}]
foreach group [lreverse $link_pins] {
  set position [place_pin_row [lreverse $group] west $position $link_step $link_step met3]
  set position [expr {$position + $link_group_gap}]
}

set vertex_pins [concat [ports vertex_valid] [ports vertex_ready] [ports vertex_bop] \
  [ports vertex_eop] [ports vertex_data*]]
set vertex_span [expr {([llength $vertex_pins] - 1) * $link_step}]
place_pin_row $vertex_pins east [expr {$ingest_center - $vertex_span / 2.0}] $link_step $link_step met3

# Each partition's scan ports lie on the side of clk where its
# chains run. The AXI write channel lies west and the read channel
# east, so that the pins keep clear of the seed lists' edges.
proc partition_scan_ports {partition} {
  set names {}
  foreach iterm [$partition getITerms] {
    if {[regexp {^scan_(in|out)} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      foreach bterm [[$iterm getNet] getBTerms] {
        lappend names [$bterm getName]
      }
    }
  }
  return [lsort -dictionary $names]
}

# Scan ports by quadrant
set chain_ports [dict create]
set partition_chains {}
foreach quadrant {0 1 2 3} {
  dict set chain_ports $quadrant [partition_scan_ports [dict get $partitions $quadrant]]
  lappend partition_chains {*}[dict get $chain_ports $quadrant]
}
set top_chains {}
foreach name [concat [ports scan_in*] [ports scan_out*]] {
  if {[lsearch -exact $partition_chains $name] < 0} {
    lappend top_chains $name
  }
}

set west_of_clock [concat [ports s_axi_aw*] [ports s_axi_w*] [ports s_axi_b*] \
  [ports axi_clk] [ports axi_rst_n] [dict get $chain_ports 2] [dict get $chain_ports 0]]
set east_of_clock [concat [ports rst_n] [ports scan_en] [dict get $chain_ports 1] \
  [dict get $chain_ports 3] $top_chains [ports s_axi_ar*] [ports s_axi_r*]]
set start [expr {$cluster_center_x - ([llength $west_of_clock] + 2) * 0.46}]
set position [place_pin_row $west_of_clock north $start 0.23 0.92 {met2 met4}]
set position [place_pin_row [ports clk] north [expr {max($position, $cluster_center_x)}] 0.46 0.92 met4]
place_pin_row $east_of_clock north $position 0.23 0.92 {met2 met4}

# Every port placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 705 "ports without a place in the plan: $unplaced"
}
