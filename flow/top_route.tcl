source $::env(PROJECT_ROOT)/flow/quadrant_padding.tcl

# SRAM PINS AT THE DIE EDGE
# Global routing may not use met5 over each corner SRAM and the
# edge bands beside it, so that nets to its outer pins go round on
# met1 to met4. A route from met5 leaves such a pin alone with its
# via4 until met5 is etched, which no diode at the driver mends.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set reach [expr {40 * $dbu}]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]

# Corner SRAMs
set corners 0
foreach inst [$block getInsts] {
  if {![string match sky130_sram_* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set west [expr {[$box xMin] - [$die xMin] < $reach}]
  set east [expr {[$die xMax] - [$box xMax] < $reach}]
  set south [expr {[$box yMin] - [$die yMin] < $reach}]
  set north [expr {[$die yMax] - [$box yMax] < $reach}]
  if {!(($west || $east) && ($south || $north))} {
    continue
  }
  set left [expr {$west ? [$die xMin] : [$box xMin] - $halo}]
  set right [expr {$east ? [$die xMax] : [$box xMax] + $halo}]
  set bottom [expr {$south ? [$die yMin] : [$box yMin] - $halo}]
  set top [expr {$north ? [$die yMax] : [$box yMax] + $halo}]
  set region [lmap value [list $left $bottom $right $top] {expr {$value / double($dbu)}}]
  set_global_routing_region_adjustment $region -layer met5 -adjustment 1.0
  incr corners
  puts [format "No met5 over %s: %.2f %.2f %.2f %.2f um" [$inst getName] {*}$region]
}
if {$corners != 4} {
  utl::warn FLW 724 "found $corners corner SRAMs, not 4"
}
