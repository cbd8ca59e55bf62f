# AFTER DETAILED PLACEMENT
set b0_flow_dir [file dirname [info script]]
source $b0_flow_dir/spares.tcl
source $b0_flow_dir/scan_stitch.tcl
source $b0_flow_dir/top_place.tcl

# SCAN INPUT BUFFERS
# The placement repair buffered the ports before the chains were stitched,
# so a scan input that now meets a flop gets its buffer here.
foreach port [$block getBTerms] {
  if {![string match {scan_in*} [$port getName]] || [$port getNet] eq "NULL"} {
    continue
  }
  set reaches_flop 0
  foreach iterm [[$port getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      set reaches_flop 1
    }
  }
  if {!$reaches_flop} {
    continue
  }
  set box [$port getBBox]
  set base [string map {[ _ ] {}} [$port getName]]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets -of_objects [get_ports [$port getName]]] \
    -buffer_name ${base}_input -net_name ${base}_input \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
  puts "[$port getName] buffered"
}

detailed_placement
optimize_mirroring
check_placement -verbose
