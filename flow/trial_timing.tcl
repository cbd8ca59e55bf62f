# DESIGN
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set record [dict create]
set channel [open $::env(TRIAL_NETS)]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^(\S+) (.+)$} $line -> key value] && $key ne "net"} {
    dict set record $key $value
  }
}
close $channel

# TIMING AFTER THE CHANGE
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/trial_final.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set load [dict get $record load]
set slack {}
foreach side {max min} {
  set paths [find_timing_paths -through [get_pins $load] -path_delay $side -group_path_count 1]
  lappend slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
}
puts [format "Trial slack through %s: setup %s ns before, %s ns after; hold %s ns before, %s ns after" $load \
  [dict get $record setup_before] [lindex $slack 0] [dict get $record hold_before] [lindex $slack 1]]
report_checks -through [get_pins $load] -path_delay max -format full_clock_expanded -fields {cap slew fanout} -digits 3
report_checks -through [get_pins $load] -path_delay min -format full_clock_expanded -fields {cap slew fanout} -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
