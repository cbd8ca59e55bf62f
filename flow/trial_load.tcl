# DESIGN
# The spliced DEF becomes the variant's filled database, which the flow's
# final report and GDS steps take from here, once the changed nets are
# checked on it.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
if {[info exists ::env(ADDITIONAL_LEFS)]} {
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}
read_def $::env(TRIAL_SPLICED_DEF)
set block [ord::get_db_block]

set changed {}
set channel [open $::env(TRIAL_NETS)]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^net (.+)$} $line -> name]} {
    lappend changed $name
  }
}
close $channel

proc trial_touch {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

proc trial_root {parents node} {
  upvar $parents parent
  while {$parent($node) != $node} {
    set node $parent($node)
  }
  return $node
}

# ROUTES OF THE CHANGED NETS
# Each net's segments, vias and pins must form one connected piece. A via
# joins the layers above and below it within its outline.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set area {}
set opens {}
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    lappend opens "$name has no wire"
    continue
  }
  set nodes {}
  set lengths [dict create]
  set vias 0
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend nodes [list [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] $box wire]
      incr vias
    } else {
      set layer [[$shape getTechLayer] getName]
      lappend nodes [list [list $layer] $box wire]
      set width [expr {min([$shape getDX], [$shape getDY])}]
      dict incr lengths $layer [expr {max([$shape getDX], [$shape getDY]) - $width}]
    }
    if {$area eq ""} {
      set area $box
    } else {
      lassign $area x0 y0 x1 y1
      set area [list [expr {min($x0, [lindex $box 0])}] [expr {min($y0, [lindex $box 1])}] \
        [expr {max($x1, [lindex $box 2])}] [expr {max($y1, [lindex $box 3])}]]
    }
  }
  foreach iterm [$net getITerms] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    foreach item [$iterm getGeometries] {
      lassign $item layer rect
      lappend nodes [list [list [$layer getName]] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] $pin]
    }
  }

  # Pieces
  set count [llength $nodes]
  array unset parent
  for {set i 0} {$i < $count} {incr i} {
    set parent($i) $i
  }
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $nodes $i] layers box owner
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $nodes $j] other_layers other_box other_owner
      set joined [expr {$owner eq $other_owner && $owner ne "wire"}]
      if {!$joined && [trial_touch $box $other_box]} {
        foreach layer $layers {
          if {$layer in $other_layers} {
            set joined 1
          }
        }
      }
      if {$joined} {
        set parent([trial_root parent $i]) [trial_root parent $j]
      }
    }
  }
  set pieces {}
  for {set i 0} {$i < $count} {incr i} {
    set root [trial_root parent $i]
    if {$root ni $pieces} {
      lappend pieces $root
    }
  }
  if {[llength $pieces] > 1} {
    set apart {}
    for {set i 0} {$i < $count} {incr i} {
      set owner [lindex [lindex $nodes $i] 2]
      if {[trial_root parent $i] ne [lindex $pieces 0] && $owner ni $apart} {
        lappend apart $owner
      }
    }
    lappend opens "$name falls into [llength $pieces] pieces ([join $apart {, }] apart)"
  }

  set summary {}
  dict for {layer length} $lengths {
    lappend summary [format "%s %.2f" $layer [ord::dbu_to_microns $length]]
  }
  puts [format "Trial route: %s, %.2f um (%s), %d vias, pins %s" $name [ord::dbu_to_microns [[$net getWire] getLength]] \
    [join $summary {, }] $vias [join [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}] {, }]]
}

# Opens stop the stage before the rule check
if {[llength $opens] > 0} {
  utl::error FLW 834 "Trial: open changed nets: [join $opens {; }]"
}
puts "Trial: the [llength $changed] changed nets are each one connected piece"

# RULE CHECK
# The spliced layout around the changed nets, with every other net's wiring
# in place
set margin [ord::microns_to_dbu 10]
set die [$block getDieArea]
lassign $area x0 y0 x1 y1
set box [list [expr {max($x0 - $margin, [$die xMin])}] [expr {max($y0 - $margin, [$die yMin])}] \
  [expr {min($x1 + $margin, [$die xMax])}] [expr {min($y1 + $margin, [$die yMax])}]]
set drc_report $::env(TRIAL_DRC)
drt::check_drc -output_file $drc_report -box $box
set violations 0
set channel [open $drc_report]
foreach line [split [read $channel] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
close $channel
puts [format "Trial rule check: %d violations within 10 um of the changed nets (%.1f %.1f %.1f %.1f um)" $violations \
  {*}[lmap value $box {ord::dbu_to_microns $value}]]
if {$violations > 0 || [file size $drc_report] > 0} {
  utl::error FLW 833 "Trial: $violations violations around the changed nets, listed in $drc_report"
}

# RESULT
write_db $::env(RESULTS_DIR)/6_1_fill.odb
