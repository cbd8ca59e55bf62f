# AFTER GLOBAL PLACEMENT (revision B0)
# Spare cells first, so that the spare flops join the scan chains.
set b0_flow_dir [file dirname [info script]]
source $b0_flow_dir/spares.tcl
source $b0_flow_dir/scan_stitch.tcl
