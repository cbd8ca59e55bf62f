# SLEW
# Slew and load are repaired again, because hold repair leaves
# small buffers on long wires.
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental

# ANTENNAS
# Diodes keep each net 30% below the kit's ratios, because the
# detailed routes differ from the global ones.
repair_antennas -iterations 5 -ratio_margin 30

# SLEW AFTER THE ANTENNA REPAIR
# The antenna repair's buffers on nets that cross the partition cluster
# left inputs at up to 0.54 ns at ss, and nothing repaired them again. A
# second repair aims 20% under the limit, and hold is repaired after it.
set ::env(SLEW_MARGIN) 20
global_route -start_incremental
repair_design_helper
repair_timing_helper -hold
detailed_placement
global_route -end_incremental

# Checks
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# REPORT
estimate_parasitics -global_routing
report_tns -digits 3
report_check_types -max_delay -corner slow -digits 3
report_check_types -min_delay -corner fast -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Latency per corner
foreach corner {slow fast} {
  report_clock_latency -corner $corner -digits 3
}
