# CONSTRAINTS
# Budgets from the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# Scan enable is left free during repair so that the short shift paths
# between neighbouring flops get their hold repaired too. Sign-off holds it
# by case analysis in each mode.
unset_case_analysis [get_ports scan_en]

# UTILIZATION
# Core utilization with taps
proc core_utilization {} {
  set block [ord::get_db_block]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]
}

# REPAIR
# Setup repair is capped a few points above the tree's utilization to keep
# room for hold cells and routing. Uncapped, it sized cells across the whole
# design and took 10% more area for a handful of ends 0.2 ns short.
estimate_parasitics -placement
set setup_ceiling [expr {[core_utilization] + $::env(SETUP_REPAIR_AREA)}]
puts [format "Setup repair ceiling %.1f%% of the core" $setup_ceiling]
repair_timing_helper -setup -max_utilization $setup_ceiling

# Hold repair gets room of its own above the setup ceiling, because with the
# setup repair at its ceiling the hold repair could insert nothing.
set hold_ceiling [expr {max([core_utilization], $setup_ceiling) + $::env(HOLD_REPAIR_AREA)}]
puts [format "Hold repair ceiling %.1f%% of the core" $hold_ceiling]
repair_timing_helper -hold -max_utilization $hold_ceiling

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts [format "Utilization after repair %.1f%%" [core_utilization]]

# REPORT
foreach corner {slow fast} {
  report_clock_latency -clock clk -corner $corner -digits 3
  report_clock_skew -clock clk -corner $corner -digits 3
}
report_tns -digits 3
report_check_types -max_delay -corner slow -digits 3
report_check_types -min_delay -corner fast -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
