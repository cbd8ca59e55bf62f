# SETTINGS
set block [ord::get_db_block]
set db [ord::get_db]
set spare_radius [ord::microns_to_dbu $::env(SPARE_RADIUS)]
set spare_clocks $::env(SPARE_CLOCKS)
lassign $::env(SPARE_AREA_RANGE) spare_area_min spare_area_max

# GROUP CONTENTS
# Kind, cell and count (doc/plan.rst, Revision B0)
set ::spare_kinds {
  inv   sky130_fd_sc_hd__inv_2     2
  nand  sky130_fd_sc_hd__nand2_1   1
  nor   sky130_fd_sc_hd__nor2_1    1
  and   sky130_fd_sc_hd__and2_1    1
  or    sky130_fd_sc_hd__or2_1     1
  xor   sky130_fd_sc_hd__xor2_1    1
  mux   sky130_fd_sc_hd__mux2_1    1
  buf   sky130_fd_sc_hd__buf_4     1
  dff   sky130_fd_sc_hd__sdfxtp_1  2
}
set ::spare_tie sky130_fd_sc_hd__conb_1

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 901 "spare cell $name is not in the library"
  }
  return $master
}

# LOGIC TO SERVE
# Placed standard cells other than taps and fill
proc spare_is_logic {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    return 0
  }
  return [expr {![regexp {__(tapvpwrvgnd|fill|decap|fakediode)} [$master getName]]}]
}

# Cells whose master matches SPARE_COVER_SKIP stay out of the cover, but
# count in the area. Straight after global placement these are the buffers
# and ties, which it strews along long nets and the repair then removes.
if {[info exists ::env(SPARE_COVER_SKIP)]} {
  set ::spare_cover_skip $::env(SPARE_COVER_SKIP)
} else {
  set ::spare_cover_skip {^$}
}
proc spare_is_wire_cell {inst} {
  return [regexp $::spare_cover_skip [[$inst getMaster] getName]]
}

set points {}
set logic_area 0
foreach inst [$block getInsts] {
  if {![spare_is_logic $inst]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    utl::error FLW 902 "the netlist already holds spare cell [$inst getName]"
  }
  set master [$inst getMaster]
  set logic_area [expr {$logic_area + double([$master getWidth]) * [$master getHeight]}]
  if {[spare_is_wire_cell $inst]} {
    continue
  }
  set box [$inst getBBox]
  lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}
if {[llength $points] == 0} {
  utl::error FLW 903 "no placed logic to serve"
}

# Cells that later stages add, hold and repair buffers above all, gather at
# the memories' and partitions' pins and at the ports. With SPARE_COVER_PINS
# those pins join the cover.
if {[info exists ::env(SPARE_COVER_PINS)] && $::env(SPARE_COVER_PINS)} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set box [$iterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] ""]
    }
  }
  foreach port [$block getBTerms] {
    if {[[$port getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$port getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] ""]
  }
}

# Bins of one radius for the neighbour search
set bins [dict create]
set index 0
foreach point $points {
  lassign $point x y
  dict lappend bins "[expr {$x / $spare_radius}],[expr {$y / $spare_radius}]" $index
  incr index
}

proc spare_near {bins points radius x y} {
  set found {}
  set bx [expr {$x / $radius}]
  set by [expr {$y / $radius}]
  set limit [expr {double($radius) * $radius}]
  for {set i [expr {$bx - 1}]} {$i <= $bx + 1} {incr i} {
    for {set j [expr {$by - 1}]} {$j <= $by + 1} {incr j} {
      if {![dict exists $bins "$i,$j"]} {
        continue
      }
      foreach index [dict get $bins "$i,$j"] {
        lassign [lindex $points $index] px py
        set dx [expr {double($px - $x)}]
        set dy [expr {double($py - $y)}]
        if {$dx * $dx + $dy * $dy <= $limit} {
          lappend found $index
        }
      }
    }
  }
  return $found
}

# SEATS
# Greedy cover: the next seat is the candidate that serves the most cells
# not yet served. Candidates are the centres of the placed cells in each
# occupied 10 um square, so that every seat lies among placed logic.
set square [ord::microns_to_dbu 10]
set squares [dict create]
set index 0
foreach point $points {
  lassign $point x y
  dict lappend squares "[expr {$x / $square}],[expr {$y / $square}]" $index
  incr index
}
set candidates {}
dict for {key members} $squares {
  set cx 0
  set cy 0
  foreach index $members {
    lassign [lindex $points $index] px py
    incr cx $px
    incr cy $py
  }
  set cx [expr {$cx / [llength $members]}]
  set cy [expr {$cy / [llength $members]}]
  lappend candidates [list $cx $cy [spare_near $bins $points $spare_radius $cx $cy]]
}

# Counts go stale as cells are served, so a candidate is counted again
# before it is taken, and taken only if it still leads.
proc spare_seats {candidates served} {
  set unserved [llength [lsearch -all -exact $served 0]]
  set queue {}
  set index 0
  foreach candidate $candidates {
    lappend queue [list [llength [lindex $candidate 2]] $index]
    incr index
  }
  set queue [lsort -integer -decreasing -index 0 $queue]
  set seats {}
  while {$unserved > 0 && [llength $queue] > 0} {
    lassign [lindex $queue 0] count index
    set queue [lrange $queue 1 end]
    lassign [lindex $candidates $index] x y covered
    set fresh 0
    foreach member $covered {
      if {![lindex $served $member]} {
        incr fresh
      }
    }
    if {$fresh == 0} {
      continue
    }
    if {[llength $queue] > 0 && $fresh < [lindex [lindex $queue 0] 0]} {
      set position [lsearch -integer -index 0 -bisect -decreasing $queue $fresh]
      set queue [linsert $queue [expr {$position + 1}] [list $fresh $index]]
      continue
    }
    foreach member $covered {
      if {![lindex $served $member]} {
        lset served $member 1
        incr unserved -1
      }
    }
    lappend seats [list $x $y $covered]
  }
  return $seats
}

# CLOCK DOMAIN
# Root clock port of a flop, through clock gates and single-input cells
proc spare_clock_root {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    return ""
  }
  set net [$pin getNet]
  for {set depth 0} {$depth < 50} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    if {[[$driver getMTerm] getName] eq "GCLK"} {
      set net [[$cell findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc spare_domain {points covered clocks} {
  set counts [dict create]
  foreach clock $clocks {
    dict set counts $clock 0
  }
  foreach index $covered {
    set inst [lindex [lindex $points $index] 2]
    if {$inst eq "" || [$inst findITerm SCD] eq "NULL"} {
      continue
    }
    set root [spare_clock_root $inst]
    if {[dict exists $counts $root]} {
      dict incr counts $root
    }
  }
  set domain [lindex $clocks 0]
  dict for {clock count} $counts {
    if {$count > [dict get $counts $domain]} {
      set domain $clock
    }
  }
  return $domain
}

set clock_nets [dict create]
foreach clock $spare_clocks {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    utl::error FLW 904 "clock port $clock has no net"
  }
  dict set clock_nets $clock [$port getNet]
}
set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL" || [$scan_port getNet] eq "NULL"} {
  utl::error FLW 905 "no scan_en net for the spare flops"
}
set scan_enable [$scan_port getNet]

# INSERTION
# Members stand in rows of about 30 um centred on the seat, and detailed
# placement legalises them.
set ::spare_row_height [[spare_master $::spare_tie] getHeight]
set ::spare_row_width [ord::microns_to_dbu 30]
set ::spare_clock_nets $clock_nets
set ::spare_scan_enable $scan_enable

proc spare_insert {seats first points clocks} {
  set block [ord::get_db_block]
  set groups {}
  set group $first
  foreach seat $seats {
    lassign $seat x y covered
    set prefix [format "spare_%03d" $group]
    set domain [spare_domain $points $covered $clocks]

    set tie [odb::dbInst_create $block [spare_master $::spare_tie] "${prefix}_tie"]
    set low [odb::dbNet_create $block "${prefix}_tie_lo"]
    [$tie findITerm LO] connect $low
    $tie setDoNotTouch 1
    set members [list $tie]

    foreach {kind cell count} $::spare_kinds {
      for {set k 0} {$k < $count} {incr k} {
        set inst [odb::dbInst_create $block [spare_master $cell] "${prefix}_${kind}_$k"]
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          switch -- [[$iterm getMTerm] getName] {
            CLK { $iterm connect [dict get $::spare_clock_nets $domain] }
            SCE { $iterm connect $::spare_scan_enable }
            SCD {}
            default { $iterm connect $low }
          }
        }
        if {![regexp {__s?e?dfxtp} $cell]} {
          $inst setDoNotTouch 1
        }
        lappend members $inst
      }
    }

    # Rows centred on the seat
    set rows {}
    set row {}
    set width 0
    foreach inst $members {
      set cell_width [[$inst getMaster] getWidth]
      if {$width > 0 && $width + $cell_width > $::spare_row_width} {
        lappend rows [list $width $row]
        set row {}
        set width 0
      }
      lappend row $inst
      incr width $cell_width
    }
    lappend rows [list $width $row]
    set dy [expr {-[llength $rows] * $::spare_row_height / 2}]
    foreach item $rows {
      lassign $item width row
      set dx [expr {-$width / 2}]
      foreach inst $row {
        $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
        $inst setPlacementStatus PLACED
        set dx [expr {$dx + [[$inst getMaster] getWidth]}]
      }
      set dy [expr {$dy + $::spare_row_height}]
    }
    lappend groups [list $domain $members]
    incr group
  }
  return $groups
}

set served [lrepeat [llength $points] 0]
set groups [spare_insert [spare_seats $candidates $served] 0 $points $spare_clocks]

# LEGALISED SEATS
# Where the level is already legal, legalising can move a group 20 um or
# more off its seat. With SPARE_LEGALISE the cover is judged again from
# the groups' legal centres, and groups go in where cells lost theirs.
if {[info exists ::env(SPARE_LEGALISE)] && $::env(SPARE_LEGALISE)} {
  for {set round 1} {$round <= 3} {incr round} {
    detailed_placement
    set served [lrepeat [llength $points] 0]
    foreach item $groups {
      set xs 0.0
      set ys 0.0
      set members [lindex $item 1]
      foreach inst $members {
        set box [$inst getBBox]
        set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2.0}]
        set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2.0}]
      }
      set cx [expr {int($xs / [llength $members])}]
      set cy [expr {int($ys / [llength $members])}]
      foreach index [spare_near $bins $points $spare_radius $cx $cy] {
        lset served $index 1
      }
    }
    set lost [llength [lsearch -all -exact $served 0]]
    utl::info FLW 909 "spare cells, round $round: $lost cells lie beyond the radius of every legal group"
    if {$lost == 0} {
      break
    }
    lappend groups {*}[spare_insert [spare_seats $candidates $served] [llength $groups] $points $spare_clocks]
  }
}

set spare_area 0
set flops_by_domain [dict create]
foreach item $groups {
  lassign $item domain members
  dict incr flops_by_domain $domain 2
  foreach inst $members {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set group [llength $groups]

# SHARE OF THE AREA
set percent [expr {100.0 * $spare_area / $logic_area}]
utl::info FLW 906 [format "spare cells: %d groups of %d cells, %.0f um2, %.2f%% of %.0f um2 of standard cells" \
  $group [llength $members] [expr {$spare_area / 1e6}] $percent [expr {$logic_area / 1e6}]]
dict for {domain count} $flops_by_domain {
  utl::info FLW 907 "spare flops on $domain: $count"
}
if {$percent < $spare_area_min || $percent > $spare_area_max} {
  utl::error FLW 908 [format "spare area %.2f%% lies outside %s%% to %s%%" $percent $spare_area_min $spare_area_max]
}
