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
