# SETUP REPAIR
# The flow repairs only slew and load before detailed placement. The long
# crossings of the top (the merge transport, the write streams, the status
# counters) need setup repair on the placed wires before the clock tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
