# ANTENNAS AT THE PARTITION PINS
# The router's own check passes a few nets into partition pins whose met3
# inside the partition already comes near the kit's ratio, and OpenROAD's
# check, which sign-off runs, reads them over the limit. That check runs on
# the routed design, and each pin that it names gets a diode beside it.
set check_dir $::env(OBJECTS_DIR)/antenna
file mkdir $check_dir
set ::env(ANTENNA_CHECK_DEF) $check_dir/routed.def
set ::env(ANTENNA_CHECK_REPORT) $check_dir/antenna.rpt
write_def $::env(ANTENNA_CHECK_DEF)
exec $::env(ANTENNA_CHECK_EXE) -exit -no_init -no_splash $::env(PROJECT_ROOT)/flow/top_antenna_check.tcl \
  > $check_dir/check.log 2>@1

proc violating_pins {report} {
  set pins {}
  set net ""
  set pin ""
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match *VIOLATED* $line] && $pin ne ""} {
      lappend pins [list $net $pin]
      set pin ""
    }
  }
  close $channel
  return [lsort -unique $pins]
}

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set diodes {}
foreach entry [violating_pins $::env(ANTENNA_CHECK_REPORT)] {
  lassign $entry net_name pin_name
  set net [$block findNet $net_name]
  regexp {^(.*)/([^/]+)$} $pin_name -> inst_name mterm_name
  set iterm [[$block findInst $inst_name] findITerm $mterm_name]
  set box [$iterm getBBox]
  set diode [odb::dbInst_create $block $diode_master partition_diode_[llength $diodes]]
  [$diode findITerm DIODE] connect $net
  $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $diode setPlacementStatus PLACED
  lappend diodes $diode
  puts "Diode [$diode getName] on $net_name beside $pin_name"
}
puts "[llength $diodes] diodes at pins that OpenROAD's check reads over the antenna rule"

if {[llength $diodes] > 0} {
  global_connect
  detailed_placement
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
}
