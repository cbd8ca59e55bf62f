# AXI RESET ECO ON REVISION B0'S ROUTED TOP (release 1.2)
# Release 1.1's AXI slave took axi_rst_n unregistered, so a transfer whose
# ready was set one cycle earlier was handshaken at the very edge at which
# the slave's logic was reset. B0's RTL (eco/5_axi_ready_in_reset.patch)
# registers axi_rst_n once, resets the slave from that register and gates
# the ready and valid outputs with it. This stage makes the same change on
# release 1.1's routed database:
# - a scan flop takes the net that axi_rst_n reaches through its input
#   buffers, and every other load of that net moves to the flop's output;
# - an AND gate with the flop's output follows each of the four handshake
#   registers (write_ready, write_response, read_ready, read_response), and
#   every load of the register but its scan successor moves behind it. The
#   register's own next state, which also reads the gated value, is reset
#   whenever the gate is closed, so the logic is that of the RTL;
# - the flop joins the axi_clk chain, chain 24, after its first register.
# New cells are placed with every other cell locked, the repair sizes and
# buffers only the new nets, hold is repaired if the AXI master's window, now
# ending at the cap + 0.32 ns, asks for it, and only the touched nets are
# routed again. The stage stops if a cell that was there moves, if the router
# or the antenna check leaves a violation, if a path through a new cell misses
# setup or hold, or if the worst slack gets worse.

# DESIGN
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START) 5_1_grt.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARASITICS AND CONSTRAINTS
define_process_corner -ext_model_index 0 X
set spef $::env(OBJECTS_DIR)/axi_reset_eco.spef
proc read_wires {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/axi_reset_eco.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(OBJECTS_DIR)/axi_reset_eco.spef
  }
}
read_wires
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
source $::env(ECO_WINDOW_SDC)
set_propagated_clock [all_clocks]
read_wires

proc report_axi {} {
  set inputs [get_ports s_axi_* -filter "direction == input"]
  set outputs [get_ports s_axi_* -filter "direction == output"]
  foreach {side check} {max setup min hold} {
    set from [find_timing_paths -from $inputs -path_delay $side -group_path_count 1]
    set to [find_timing_paths -to $outputs -path_delay $side -group_path_count 1]
    puts [format "AXI %s slack: inputs %.3f ns, outputs %.3f ns" $check \
      [get_property [lindex $from 0] slack] [get_property [lindex $to 0] slack]]
  }
}
puts "Before the AXI reset ECO, against the window ending at the cap + 0.32 ns"
report_axi
report_worst_slack -max
report_worst_slack -min
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]

source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 840 "AXI reset ECO: no instance $name"
  }
  return $inst
}

proc pin_net {inst term} {
  set net [[$inst findITerm $term] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 841 "AXI reset ECO: [$inst getName]/$term is not connected"
  }
  return $net
}

# Loads of a net moved to another, but for the pins listed as kept
proc move_loads {from to keep} {
  set moved 0
  foreach iterm [$from getITerms] {
    if {[$iterm isOutputSignal] || [lsearch -exact $keep $iterm] >= 0} {
      continue
    }
    $iterm disconnect
    $iterm connect $to
    incr moved
  }
  return $moved
}

proc new_cell {master name x y} {
  set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    utl::error FLW 842 "AXI reset ECO: $name could not be made"
  }
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return $cell
}

# The net of the axi_rst_n port after its input buffers and delay cells
set reset_net [[$block findBTerm axi_rst_n] getNet]
while 1 {
  set loads {}
  foreach iterm [$reset_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    break
  }
  set next [[lindex $loads 0] getInst]
  if {![regexp {__(buf|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$} [[$next getMaster] getName]]} {
    break
  }
  set reset_net [pin_net $next X]
}
puts "axi_rst_n reaches the slave's logic on [$reset_net getName], after its input buffers, with [expr {[$reset_net getITermCount] - 1}] loads"

set handshake {}
foreach name {write_ready$_SDFF_PP0_ write_response$_SDFFE_PP0P_ read_ready$_SDFF_PP0_ read_response$_SDFFE_PP0P_} {
  lappend handshake [find_inst u_registers.$name]
}
set first [lindex $handshake 0]
lassign [$first getLocation] fx fy

# THE RESET REGISTER
set reset_flop [new_cell sky130_fd_sc_hd__sdfxtp_1 {u_registers.axi_reset_n$_DFF_P_} $fx $fy]
set reset_q [odb::dbNet_create $block u_registers.axi_reset_n]
[$reset_flop findITerm CLK] connect [pin_net $first CLK]
[$reset_flop findITerm SCE] connect [pin_net $first SCE]
[$reset_flop findITerm Q] connect $reset_q
set moved [move_loads $reset_net $reset_q {}]
[$reset_flop findITerm D] connect $reset_net
puts "AXI reset ECO: $moved loads of [$reset_net getName] moved behind the reset register"

# Scan: the flop follows the first register of chain 24, the axi_clk chain
set chain_rows {}
set channel [open $::env(ECO_CHAINS_INPUT)]
gets $channel header
while {[gets $channel line] >= 0} {
  lappend chain_rows [split $line \t]
}
close $channel
set after ""
set successor ""
foreach row $chain_rows {
  lassign $row chain position name clock
  if {$chain == 24 && $position == 0} {
    set after $name
  }
  if {$chain == 24 && $position == 1} {
    set successor [find_inst $name]
  }
}
if {$after eq "" || $successor eq "" || [lindex [lindex $chain_rows 0] 2] ne $after} {
  utl::error FLW 843 "AXI reset ECO: the chain file does not start with chain 24 of two registers or more"
}
set scan_net [pin_net $successor SCD]
[$successor findITerm SCD] disconnect
[$successor findITerm SCD] connect $reset_q
[$reset_flop findITerm SCD] connect $scan_net
set channel [open $::env(ECO_CHAINS_OUTPUT) w]
puts $channel $header
foreach row $chain_rows {
  lassign $row chain position name clock
  if {$chain == 24 && $position >= 1} {
    set position [expr {$position + 1}]
  }
  puts $channel [join [list $chain $position $name $clock] \t]
  if {$chain == 24 && $name eq $after} {
    puts $channel [join [list 24 1 [$reset_flop getName] axi_clk] \t]
  }
}
close $channel
puts "AXI reset ECO: [$reset_flop getName] joins chain 24 between $after and [$successor getName]"

# THE HANDSHAKE GATES
# A load is part of the scan path, and stays on the register, when it is a
# scan input, or a buffer or delay cell whose output reaches only scan
# inputs and scan_out ports (the stitch and hold repair put such cells
# between a register and its successor, or ahead of scan_out).
proc scan_only {iterm} {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    return 1
  }
  set inst [$iterm getInst]
  if {![regexp {__(buf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$} [[$inst getMaster] getName]]} {
    return 0
  }
  set out [[$inst findITerm X] getNet]
  if {$out eq "NULL"} {
    return 0
  }
  foreach bterm [$out getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      return 0
    }
  }
  foreach load [$out getITerms] {
    if {$load ne [$inst findITerm X] && ![scan_only $load]} {
      return 0
    }
  }
  return 1
}

set gates {}
foreach register $handshake {
  set q [pin_net $register Q]
  lassign [$register getLocation] x y
  set base [regsub {\$.*$} [$register getName] {}]
  set gate [new_cell sky130_fd_sc_hd__and2_2 ${base}_reset_gate $x $y]
  set gated [odb::dbNet_create $block ${base}_gated]
  set keep {}
  foreach iterm [$q getITerms] {
    if {![$iterm isOutputSignal] && [scan_only $iterm]} {
      lappend keep $iterm
    }
  }
  set count [move_loads $q $gated $keep]
  [$gate findITerm A] connect $q
  [$gate findITerm B] connect $reset_q
  [$gate findITerm X] connect $gated
  lappend gates $gate
  puts "AXI reset ECO: $count loads of [$q getName] behind [$gate getName], [llength $keep] scan loads kept"
}
global_connect

# Repair of the new nets alone
set new_nets [list $reset_q]
foreach gate $gates {
  lappend new_nets [[$gate findITerm X] getNet]
}
set held {}
foreach net [$block getNets] {
  if {![$net isDoNotTouch] && ![$net isSpecial] && [lsearch -exact $new_nets $net] < 0} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
set legal_locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend legal_locked $inst
  }
}
# The other nets keep their extracted wires, and the nets that the change
# made or split are estimated from placement
detailed_placement
repair_design -slew_margin 20 -cap_margin 10 -verbose
foreach net $held {
  $net setDoNotTouch 0
}

# Hold at the reset register's D pin against a master 0.30 ns early: delay
# cells beside the register, up to three, until 0.05 ns is left at ff. A
# general hold repair also worked on other endpoints that the estimated
# wires put under its margin, so it is not used.
proc reset_hold {} {
  set end [find_timing_paths -path_delay min -corner fast -to [get_pins {u_registers.axi_reset_n$_DFF_P_/D}]]
  get_property [lindex $end 0] slack
}
set delays 0
while {[reset_hold] < 0.05} {
  if {$delays == 3} {
    utl::error FLW 849 [format "AXI reset ECO: hold %.3f ns at the reset register after 3 delay cells" [reset_hold]]
  }
  lassign [$reset_flop getLocation] x y
  insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -load_pins [get_pins {u_registers.axi_reset_n$_DFF_P_/D}] \
    -buffer_name axi_reset_hold -net_name axi_reset_hold \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  incr delays
}
puts [format "AXI reset ECO: %d delay cells ahead of the reset register, hold %.3f ns at ff by estimate" $delays [reset_hold]]
detailed_placement
foreach inst $legal_locked {
  $inst setPlacementStatus PLACED
}
check_placement

# No cell that was there moved
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    lappend added $inst
    continue
  }
  lassign [dict get $cells $name] master location orient
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    utl::error FLW 844 "AXI reset ECO: $name moved"
  }
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized $inst
    puts "AXI reset ECO: $name is [[$inst getMaster] getName]"
  }
}
puts "AXI reset ECO: [llength $added] cells added, [llength $resized] cells resized"

# ROUTES
set nets [dict create]
foreach inst [concat $added $resized] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [list $reset_net $scan_net] {
  dict set nets [$net getName] $net
}
foreach register $handshake {
  set net [pin_net $register Q]
  dict set nets [$net getName] $net
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "AXI reset ECO: [dict size $nets] nets routed again"
global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/5_2_route_axi_reset_drc.rpt
for {set call 1} {$call <= 3} {incr call} {
  detailed_route -output_drc $drc_report -verbose 1
  if {[file size $drc_report] == 0} {
    break
  }
}
if {[file size $drc_report] > 0} {
  utl::error FLW 845 "AXI reset ECO: the router left violations, listed in $drc_report"
}
if {[check_antennas] > 0} {
  utl::error FLW 846 "AXI reset ECO: antenna violations after routing"
}

# RESULT
read_wires
puts "After the AXI reset ECO"
report_axi
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -through [get_pins u_registers.axi_reset_n*/Q] -format end
report_checks -path_delay min -to [get_pins u_registers.axi_reset_n*/D] -format end
report_check_types -max_slew -max_capacitance -violators
# The flow's extraction reads release 1.1's top about 0.2 ns slower than
# sign-off does (its worst setup path sits at 0 here), so the guard is that
# no path through a new cell misses and the worst slack is no worse than
# before the stage.
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    foreach side {max min} {
      set path [find_timing_paths -through $pin -path_delay $side -group_path_count 1]
      if {[llength $path] > 0 && [get_property [lindex $path 0] slack] < 0} {
        utl::error FLW 847 [format "AXI reset ECO: %s slack %.3f ns through %s" $side [get_property [lindex $path 0] slack] [$inst getName]]
      }
    }
  }
}
if {[sta::worst_slack -max] < min(0, $setup_before) - 0.001 || [sta::worst_slack -min] < min(0, $hold_before) - 0.001} {
  utl::error FLW 850 [format "AXI reset ECO: worst setup %.3f ns and hold %.3f ns, against %.3f and %.3f before the stage" \
    [sta::worst_slack -max] [sta::worst_slack -min] $setup_before $hold_before]
}
puts [format "AXI reset ECO: worst setup %.3f ns and hold %.3f ns by the flow's extraction, against %.3f and %.3f before" \
  [sta::worst_slack -max] [sta::worst_slack -min] $setup_before $hold_before]
with_output_to_variable violators {report_check_types -max_slew -max_capacitance -violators}
if {[regexp {VIOLATED} $violators]} {
  utl::error FLW 848 "AXI reset ECO: pins over the slew or capacitance limit after the stage"
}
write_db $::env(ECO_OUTPUT)
