set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# CLUSTER
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vsf_quadrant"} {
    lappend partitions $inst
  }
}
set boxes [lmap inst $partitions {$inst getBBox}]
set cluster_left [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
set cluster_bottom [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
set cluster_right [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
set cluster_top [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
set cluster_x [expr {($cluster_left + $cluster_right) / 2}]
set cluster_y [expr {($cluster_bottom + $cluster_top) / 2}]
set west {}
set east {}
set south_top $cluster_bottom
set north_bottom $cluster_top
foreach inst $partitions {
  set box [$inst getBBox]
  if {[$box xMax] < $cluster_x} {
    lappend west $inst
  } else {
    lappend east $inst
  }
  if {[$box yMax] < $cluster_y} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
set west_right [tcl::mathfunc::max {*}[lmap inst $west {[$inst getBBox] xMax}]]
set east_left [tcl::mathfunc::min {*}[lmap inst $east {[$inst getBBox] xMin}]]

# Pins of a group
proc pin_extent {insts pattern} {
  set xs {}
  set ys {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[string match $pattern [[$iterm getMTerm] getName]]} {
        set box [$iterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
      }
    }
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# CENTRE REGISTER
# Register behind a pin
proc register_behind {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      return $inst
    }
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs $input
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
}

# Reset register
set registers [lsort -unique [lmap inst $partitions {register_behind [$inst findITerm rst_n]}]]
if {[llength $registers] != 1 || $registers eq ""} {
  utl::error FLW 711 "the partitions' rst_n pins are not driven by one register"
}
set register [lindex $registers 0]

# Centre rows
set centre_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $cluster_left && [$box xMax] <= $cluster_right && [$box yMin] >= $cluster_bottom && [$box yMax] <= $cluster_top} {
    lappend centre_rows $row
  }
}
if {[llength $centre_rows] == 0} {
  utl::error FLW 712 "no rows at the centre of the cluster"
}
set centre_rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $centre_rows]
set centre_left [tcl::mathfunc::min {*}[lmap row $centre_rows {[$row getBBox] xMin}]]
set centre_right [tcl::mathfunc::max {*}[lmap row $centre_rows {[$row getBBox] xMax}]]

# The register takes size 4, because a size 1 flop reached the
# four rst_n pins in 0.53 ns at ss.
set strong_name [regsub {_[0-9]+$} [[$register getMaster] getName] _4]
set strong_master [[ord::get_db] findMaster $strong_name]
if {$strong_master ne "NULL"} {
  $register swapMaster $strong_master
}

# Lower middle row, centred
set row [lindex $centre_rows [expr {([llength $centre_rows] - 1) / 2}]]
set site_width [[$row getSite] getWidth]
set x [expr {$centre_left + (($centre_right - $centre_left - [[$register getMaster] getWidth]) / 2 / $site_width) * $site_width}]

# The register steps a site at a time outward until it abuts the row's
# taps or clears them by three sites. The centre rows get no fillers,
# and a gap of one or two sites breaks the n-well spacing rule.
set register_width [[$register getMaster] getWidth]
set row_box [$row getBBox]
set row_taps {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[string match *tapvpwrvgnd* [[$inst getMaster] getName]] && [$box yMin] == [$row_box yMin]} {
    lappend row_taps [list [$box xMin] [$box xMax]]
  }
}
proc clears_taps {left width taps site} {
  set right [expr {$left + $width}]
  foreach tap $taps {
    lassign $tap tap_left tap_right
    if {$left < $tap_right + 3 * $site && $right + 3 * $site > $tap_left && $left != $tap_right && $right != $tap_left} {
      return 0
    }
  }
  return 1
}
set centre_x $x
set cleared 0
for {set step 0} {$step < 200} {incr step} {
  set x [expr {$centre_x + (($step % 2) ? -1 : 1) * (($step + 1) / 2) * $site_width}]
  if {[clears_taps $x $register_width $row_taps $site_width]} {
    set cleared 1
    break
  }
}
if {!$cleared} {
  error "no place for the reset register in the centre row"
}
$register setOrient [$row getOrient]
$register setLocation $x [[$row getBBox] yMin]
$register setPlacementStatus FIRM
puts [format "Centre register %s at %.2f %.2f um" [$register getName] [microns $x] [microns [[$row getBBox] yMin]]]

# Every free stretch of the centre rows takes a hard blockage,
# because cells there would have no way out but north and repair
# places cells inside soft ones.
foreach row $centre_rows {
  set box [$row getBBox]
  set taken {}
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if {[$inst isFixed] && [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax] && [$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax]} {
      lappend taken [list [$cell xMin] [$cell xMax]]
    }
  }
  set free_from [$box xMin]
  foreach span [concat [lsort -integer -index 0 $taken] [list [list [$box xMax] [$box xMax]]]] {
    lassign $span left right
    if {$left > $free_from} {
      create_blockage -region [list [microns $free_from] [microns [$box yMin]] [microns $left] [microns [$box yMax]]]
    }
    set free_from [expr {max($free_from, $right)}]
  }
}

# CHANNEL ROUTING
# The middle of the horizontal channel and the vertical channel below the
# centre are closed to signal wires. The histogram wires fill the
# horizontal channel's ends, and the centre is reached from the north only.
proc close_layer {layer_name left bottom right top} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  odb::dbObstruction_create [ord::get_db_block] $layer $left $bottom $right $top
}

# Horizontal channel middle
set margin [expr {round(10.0 * $dbu)}]
set west_end [expr {[lindex [pin_extent $west hist_*] 2] + $margin}]
set east_end [expr {[lindex [pin_extent $east hist_*] 0] - $margin}]
foreach layer {met1 met3 met5} {
  close_layer $layer $west_end $south_top $west_right $north_bottom
  close_layer $layer $east_left $south_top $east_end $north_bottom
}

# Vertical channel below the centre
set lowest_pin [tcl::mathfunc::min {*}[lmap pin {clk rst_n scan_en} {lindex [pin_extent $partitions $pin] 1}]]
set halo [expr {round($::env(PARTITION_HALO) * $dbu)}]
set south_end [expr {$lowest_pin - $margin - $halo}]
foreach layer {met2 met4} {
  close_layer $layer $west_right [expr {$cluster_bottom + $halo}] $east_left $south_end
}
puts [format "Horizontal channel closed from %.2f to %.2f and from %.2f to %.2f um, vertical channel below %.2f um" \
  [microns $west_end] [microns $west_right] [microns $east_left] [microns $east_end] \
  [microns $south_end]]
