# SETTINGS
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAIN_COUNT)
set chain_first $::env(SCAN_CHAIN_FIRST)
set chain_limit $::env(SCAN_CHAIN_LIMIT)
if {[info exists ::env(SCAN_CHAIN_FILE)]} {
  set chain_file $::env(SCAN_CHAIN_FILE)
} else {
  set chain_file $::env(RESULTS_DIR)/scan_chains.tsv
}

proc is_buffer {inst} {
  return [regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock domain of a flop
proc clock_domain {inst} {
  set clock_pin [$inst findITerm CLK]
  set falling 0
  if {$clock_pin eq "NULL"} {
    set clock_pin [$inst findITerm CLK_N]
    set falling 1
  }
  set net [$clock_pin getNet]
  while {1} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      set root [[lindex $ports 0] getName]
      break
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      set root [$net getName]
      break
    }
    set cell [$driver getInst]
    set inputs {}
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[[$driver getMTerm] getName] eq "GCLK"} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      if {[regexp {__(clk)?inv} [[$cell getMaster] getName]]} {
        set falling [expr {!$falling}]
      }
      set net [[lindex $inputs 0] getNet]
    } else {
      set root [$cell getName]
      break
    }
  }
  if {$falling} {
    return "$root falling"
  }
  return $root
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine through bands
proc serpentine {flops downward} {
  set count [llength $flops]
  if {$count == 0} {
    return {}
  }
  set xs {}
  set ys {}
  foreach flop $flops {
    lassign [center $flop] x y
    lappend xs $x
    lappend ys $y
  }
  set x_low [tcl::mathfunc::min {*}$xs]
  set x_high [tcl::mathfunc::max {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set y_high [tcl::mathfunc::max {*}$ys]
  set width [expr {max(1, $x_high - $x_low)}]
  set height [expr {max(1, $y_high - $y_low)}]
  set band [expr {max(1.0, sqrt(3.0 * $width * $height / $count))}]

  set keyed {}
  foreach flop $flops x $xs y $ys {
    if {$downward} {
      set row [expr {int(($y_high - $y) / $band)}]
    } else {
      set row [expr {int(($y - $y_low) / $band)}]
    }
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Windowed 2-opt, ends fixed
proc shorten {flops} {
  set xs {}
  set ys {}
  foreach flop $flops {
    lassign [center $flop] x y
    lappend xs $x
    lappend ys $y
  }
  set count [llength $flops]
  for {set pass 0} {$pass < 10} {incr pass} {
    set improved 0
    for {set i 0} {$i < $count - 3} {incr i} {
      set last [expr {min($count - 2, $i + 40)}]
      for {set j [expr {$i + 2}]} {$j <= $last} {incr j} {
        set a [expr {$i + 1}]
        set b [expr {$j + 1}]
        set before [expr {abs([lindex $xs $i] - [lindex $xs $a]) + abs([lindex $ys $i] - [lindex $ys $a]) \
          + abs([lindex $xs $j] - [lindex $xs $b]) + abs([lindex $ys $j] - [lindex $ys $b])}]
        set after [expr {abs([lindex $xs $i] - [lindex $xs $j]) + abs([lindex $ys $i] - [lindex $ys $j]) \
          + abs([lindex $xs $a] - [lindex $xs $b]) + abs([lindex $ys $a] - [lindex $ys $b])}]
        if {$after < $before} {
          set flops [lreplace $flops $a $j {*}[lreverse [lrange $flops $a $j]]]
          set xs [lreplace $xs $a $j {*}[lreverse [lrange $xs $a $j]]]
          set ys [lreplace $ys $a $j {*}[lreverse [lrange $ys $a $j]]]
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return $flops
}

proc sort_by_x {flops} {
  set keyed {}
  foreach flop $flops {
    lappend keyed [list [lindex [center $flop] 0] $flop]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  return $sorted
}

# SCAN FLOPS BY DOMAIN
set domains [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
    continue
  }
  dict lappend domains [clock_domain $inst] $inst
}
if {[dict size $domains] == 0} {
  error "No scan flops to stitch"
}
if {[dict size $domains] > $chain_count} {
  error "[dict size $domains] clock domains need more than $chain_count chains"
}

# CHAINS PER DOMAIN
# Chains under the limit
set chains_of [dict create]
set used 0
dict for {domain flops} $domains {
  set need [expr {max(1, int(ceil([llength $flops] / double($chain_limit))))}]
  dict set chains_of $domain $need
  incr used $need
}
if {$used > $chain_count} {
  error "$used chains are needed to keep every chain within $chain_limit flops"
}

# Spares to the longest chains
for {} {$used < $chain_count} {incr used} {
  set longest ""
  set longest_length -1
  dict for {domain flops} $domains {
    set length [expr {[llength $flops] / double([dict get $chains_of $domain])}]
    if {$length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr chains_of $longest
}

# ORDER
# Each chain takes one column of its domain's flops, down the west half and
# back up the east half, so that it starts and ends at the north edge near
# the scan ports.
set chains {}
foreach domain [lsort [dict keys $domains]] {
  set flops [sort_by_x [dict get $domains $domain]]
  set columns [dict get $chains_of $domain]
  set total [llength $flops]
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * $total / $columns}]
    set last [expr {($column + 1) * $total / $columns - 1}]
    set members [lrange $flops $first $last]
    set half [expr {([llength $members] + 1) / 2}]
    set down [serpentine [lrange $members 0 [expr {$half - 1}]] 1]
    set up [serpentine [lrange $members $half end] 0]
    lappend chains [list $domain [shorten [concat $down $up]]]
  }
}

# STITCH
proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "The netlist has no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc output_net {block inst} {
  set output [$inst findITerm Q]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $output connect $net
  }
  return $net
}

# The netlist ties the scan outputs low, so the chain takes the tie's place
# at the last buffer before the port. A port without a buffer gets one beside
# the last flop, so that its wire loads no functional net.
proc redrive_output {block name flop net} {
  set port [$block findBTerm $name]
  set load $port
  set current [$port getNet]
  while {$current ne "NULL"} {
    set driver [net_driver $current]
    if {$driver eq ""} {
      break
    }
    set cell [$driver getInst]
    if {[is_buffer $cell]} {
      set load [$cell findITerm A]
      set current [$load getNet]
    } elseif {[regexp {__conb_[0-9]+$} [[$cell getMaster] getName]]} {
      break
    } else {
      error "$name is driven by [$cell getName], not by a tie"
    }
  }
  if {$current ne "NULL"} {
    $load disconnect
  }
  if {$load eq $port} {
    set base [string map {[ _ ] {}} $name]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_OUTPUT_BUFFER)] "${base}_buffer"]
    lassign [$flop getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "${base}_chain"]
    [$buffer findITerm X] connect $net
  }
  $load connect $net
  return $current
}

# Link the chains
set ties {}
set chain_lines [list "chain\tposition\tinstance\tclock"]
set index $chain_first
foreach chain $chains {
  lassign $chain domain flops
  if {[llength $flops] > $chain_limit} {
    error "Chain $index would hold [llength $flops] flops"
  }
  set previous [port_net $block "scan_in\[$index\]"]
  set position 0
  set length 0
  set last_point ""
  foreach flop $flops {
    [$flop findITerm SCD] connect $previous
    set previous [output_net $block $flop]
    lappend chain_lines "$index\t$position\t[$flop getName]\t$domain"
    set point [center $flop]
    if {$last_point ne ""} {
      set length [expr {$length + abs([lindex $point 0] - [lindex $last_point 0]) + abs([lindex $point 1] - [lindex $last_point 1])}]
    }
    set last_point $point
    incr position
  }
  lappend ties [redrive_output $block "scan_out\[$index\]" [lindex $flops end] $previous]
  puts [format "Scan chain %2d: %4d flops on %s, %.0f um between flops" \
    $index [llength $flops] $domain [ord::dbu_to_microns $length]]
  incr index
}

# Unused ties
foreach net [lsort -unique $ties] {
  if {$net eq "NULL"} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  incr loads [llength [$net getBTerms]]
  if {$loads > 0} {
    continue
  }
  set driver [net_driver $net]
  odb::dbNet_destroy $net
  if {$driver ne ""} {
    set tie [$driver getInst]
    set used 0
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $tie
    }
  }
}

# Chain order file
set channel [open $chain_file w]
puts $channel [join $chain_lines \n]
close $channel
puts "Scan chain order written to $chain_file"
