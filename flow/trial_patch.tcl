# DESIGN
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TRIAL_START) $::env(TRIAL_START_SDC)
set block [ord::get_db_block]

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/trial_start.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# Worst path through a pin, or "none" where no constrained path passes
proc trial_slack {pin side} {
  set paths [find_timing_paths -through [get_pins $pin] -path_delay $side -group_path_count 1]
  if {[llength $paths] == 0} {
    return none
  }
  return [get_property [lindex $paths 0] slack]
}

proc trial_centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc trial_distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {hypot($ax - $bx, $ay - $by)}]
}

# FREE INVERTER PAIRS
# A pair is free while both inputs hang on its group's tie net and both
# outputs are open.
set pairs {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_[0-9]+)_inv_0$} [$inst getName] -> group]} {
    continue
  }
  set second [$block findInst ${group}_inv_1]
  set tie [$block findNet ${group}_tie_lo]
  if {$second eq "NULL" || $tie eq "NULL"} {
    continue
  }
  set free 1
  foreach cell [list $inst $second] {
    if {[[$cell findITerm A] getNet] ne $tie || [[$cell findITerm Y] getNet] ne "NULL"} {
      set free 0
    }
  }
  if {$free} {
    lassign [trial_centre $inst] x0 y0
    lassign [trial_centre $second] x1 y1
    lappend pairs [list $group [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]]
  }
}
puts "Trial: [llength $pairs] free inverter pairs"
if {[llength $pairs] == 0} {
  utl::error FLW 830 "Trial: no free spare inverter pair"
}

# CANDIDATE NETS
# Two-pin signal nets between standard cells, off the clock, scan and tie
# paths, with driver and load both within the radius of one free pair.
# They are ranked by the driver's and load's distance to the pair.
set radius [ord::microns_to_dbu $::env(TRIAL_RADIUS)]
set candidates {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [string match spare_* $name]
      || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 2 || [$net getWire] eq "NULL"} {
    continue
  }
  set driver ""
  set load ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      set load $iterm
    }
  }
  if {$driver eq "" || $load eq ""} {
    continue
  }
  set usable 1
  foreach iterm [list $driver $load] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] ne "CORE" || [string match spare_* [$inst getName]]
        || [regexp {__(conb|clkbuf|clkinv|dlclkp|sdlclkp)} $master]} {
      set usable 0
    }
  }
  if {[[$load getMTerm] getName] in {CLK SCD SCE GATE} || [$load isClocked] || !$usable} {
    continue
  }
  set driver_at [trial_centre $driver]
  set load_at [trial_centre $load]
  foreach pair $pairs {
    lassign $pair group centre
    set to_driver [trial_distance $driver_at $centre]
    set to_load [trial_distance $load_at $centre]
    if {$to_driver <= $radius && $to_load <= $radius} {
      lappend candidates [list [expr {$to_driver + $to_load}] $name $group $driver $load]
    }
  }
}
set candidates [lsort -real -index 0 [lsort -index 1 [lsort -index 2 $candidates]]]
puts "Trial: [llength $candidates] candidates, each a net with a free pair within $::env(TRIAL_RADIUS) um of its driver and load"

# SELECTION
# The nearest candidate whose worst paths through its load pin keep the
# setup and hold margins. The pair adds delay, so hold slack can only grow.
set setup_margin $::env(TRIAL_SETUP_MARGIN)
set hold_margin $::env(TRIAL_HOLD_MARGIN)
set chosen ""
set tried 0
foreach candidate $candidates {
  lassign $candidate distance name group driver load
  set pin "[[$load getInst] getName]/[[$load getMTerm] getName]"
  set setup [trial_slack $pin max]
  set hold [trial_slack $pin min]
  incr tried
  if {$setup ne "none" && $hold ne "none" && $setup >= $setup_margin && $hold >= $hold_margin} {
    set chosen $candidate
    break
  }
}
if {$chosen eq ""} {
  utl::error FLW 831 "Trial: none of [llength $candidates] candidates has $setup_margin ns of setup and $hold_margin ns of hold slack"
}
lassign $chosen distance name group driver load
set net [$block findNet $name]
set driver_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
set load_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"
puts "Trial: $tried candidates timed"
puts [format "Trial net: %s from %s to %s, pair %s, %.1f um from driver and load together" \
  $name $driver_pin $load_pin $group [ord::dbu_to_microns [expr {round($distance)}]]]
puts [format "Trial slack before: setup %.3f ns, hold %.3f ns" $setup $hold]
report_checks -through [get_pins $load_pin] -path_delay max -format full_clock_expanded -fields {cap slew fanout} -digits 3
report_checks -through [get_pins $load_pin] -path_delay min -format full_clock_expanded -fields {cap slew fanout} -digits 3

# CONNECTIONS
# driver -> net -> inv_0 -> inv_0's output -> inv_1 -> inv_1's output -> load
set first [$block findInst ${group}_inv_0]
set second [$block findInst ${group}_inv_1]
set tie [$block findNet ${group}_tie_lo]
foreach object [list $first $second $tie] {
  $object setDoNotTouch 0
}
set first_out [odb::dbNet_create $block ${group}_inv_0_y]
set second_out [odb::dbNet_create $block ${group}_inv_1_y]
[$first findITerm A] disconnect
[$second findITerm A] disconnect
$load disconnect
[$first findITerm A] connect $net
[$first findITerm Y] connect $first_out
[$second findITerm A] connect $first_out
[$second findITerm Y] connect $second_out
$load connect $second_out
foreach object [list $first $second $tie] {
  $object setDoNotTouch 1
}

# Old wires of the nets whose pins changed
set changed [list $net $tie $first_out $second_out]
foreach item $changed {
  set wire [$item getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# RESULT
set channel [open $::env(TRIAL_NETS) w]
puts $channel "group $group"
puts $channel "driver $driver_pin"
puts $channel "load $load_pin"
puts $channel [format "setup_before %.3f" $setup]
puts $channel [format "hold_before %.3f" $hold]
foreach item $changed {
  puts $channel "net [$item getName]"
}
close $channel
write_def $::env(TRIAL_PATCHED_DEF)
