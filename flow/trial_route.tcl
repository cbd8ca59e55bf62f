# DESIGN
# A scratch session read from DEF: it holds every other net as special
# wiring, and only the changed nets' routes leave it.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
if {[info exists ::env(ADDITIONAL_LEFS)]} {
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}
read_def $::env(TRIAL_PATCHED_DEF)
set block [ord::get_db_block]

set changed {}
set channel [open $::env(TRIAL_NETS)]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^net (.+)$} $line -> name]} {
    lappend changed $name
  }
}
close $channel

# HELD NETS
# Every net other than the changed ones becomes special, and a routed one
# gets its segments and vias as special wires, so that the router takes
# them as fixed shapes and cannot move them. Unrouted nets, such as those of
# open outputs, are left out of routing the same way.
set held {}
set unrouted {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $changed} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    $net setSpecial
    lappend unrouted $net
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held $swire
}
puts "Trial: [llength $held] nets held as special wiring, [llength $unrouted] unrouted nets held, [llength $changed] nets to route"

# ROUTES
# The changed nets stay below the trial's top layer, so that the masks above
# it do not change.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(TRIAL_TOP_LAYER)
set arguments [list -output_drc $::env(TRIAL_DRC) -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(TRIAL_TOP_LAYER) -verbose 1]
if {[info exists ::env(OR_SEED)]} {
  lappend arguments -or_seed $::env(OR_SEED)
}
set start [clock milliseconds]
global_route
detailed_route {*}$arguments
set elapsed [expr {([clock milliseconds] - $start) / 1000.0}]
puts [format "Trial routing time: %.1f s (global and detailed routing of %d nets)" $elapsed [llength $changed]]

# Router faults stop the stage. The report is empty when none are left.
if {![file exists $::env(TRIAL_DRC)]} {
  utl::error FLW 832 "Trial: the router wrote no report $::env(TRIAL_DRC)"
}
if {[file size $::env(TRIAL_DRC)] > 0} {
  set count 0
  set channel [open $::env(TRIAL_DRC)]
  foreach line [split [read $channel] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $channel
  utl::error FLW 832 "Trial: the router left $count violations, listed in $::env(TRIAL_DRC)"
}

# RESULT
# Only the changed nets' routes are read from this DEF. The held wiring is
# dropped, because DEF cannot hold some of its patches as special wires.
foreach swire $held {
  set net [$swire getNet]
  odb::dbSWire_destroy $swire
  $net clearSpecial
}
foreach net $unrouted {
  $net clearSpecial
}
write_def $::env(TRIAL_ROUTED_DEF)
