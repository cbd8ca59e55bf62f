# SLEW
# Hold repair leaves small buffers on long wires after the flow's own
# repair of slew and load, so that repair runs once more.
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental

# ANTENNAS
# Diodes keep each net 30% below the kit's ratios, so that the detailed
# routes, which differ from the global ones, still pass. The SRAM inputs
# carry the gate area of the run-time copy of their LEF.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# REPORT
estimate_parasitics -global_routing
report_tns -digits 3
report_check_types -max_delay -corner slow -digits 3
report_check_types -min_delay -corner fast -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach corner {slow fast} {
  report_clock_latency -corner $corner -digits 3
}
