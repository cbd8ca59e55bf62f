# DESIGN
read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  return [regexp {__(buf|clkbuf|inv|clkinv|dlygate|clkdlybuf|bufbuf)[a-z0-9]*_[0-9]+$} [master_of $inst]]
}

proc is_inverter {inst} {
  return [regexp {__(inv|clkinv)_[0-9]+$} [master_of $inst]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Source past repeaters, with parity
proc source_of {net} {
  set parity 0
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set terms [$net getBTerms]
      if {[llength $terms] == 1} {
        return [list [lindex $terms 0] $parity]
      }
      return [list NULL $parity]
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      return [list $inst $parity]
    }
    if {[is_inverter $inst]} {
      set parity [expr {1 - $parity}]
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

proc register {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 801 "ECO: no register $name"
  }
  return $inst
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    utl::error FLW 802 "ECO: [$inst getName] has no pin $name"
  }
  return $iterm
}

# Logic cone of a pin
proc cone_of {iterm} {
  set gates {}
  set queue [list [$iterm getNet]]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    if {![is_repeater $inst]} {
      lappend gates $inst
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend queue [$input getNet]
      }
    }
  }
  return $gates
}

# Pins reading a register
proc pins_reading {gates source_inst} {
  set found {}
  foreach gate $gates {
    foreach input [$gate getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      lassign [source_of [$input getNet]] source parity
      if {$source eq $source_inst && $parity == 0} {
        lappend found $input
      }
    }
  }
  return $found
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

proc new_gate {name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  return $inst
}

# ROUTING STATE
# Incremental global routing
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# REGISTERS
# The former one-cycle commit strobe becomes the request register, and the
# register that saw the strobe now records that the core took the request.
set request [register {u_registers.commit_strobe$_SDFF_PP0_}]
set taken [register {u_registers.commit_seen$_SDFF_PP0_}]
set ready [register {u_registers.write_ready$_SDFF_PP0_}]
set pending [register {u_registers.commit_pending$_SDFFE_PP0P_}]
set status_data [register {u_registers.s_axi_rdata[1]$_DFFE_PP_}]

set request_q [[pin $request Q] getNet]
set taken_q [[pin $taken Q] getNet]

# REQUEST HELD UNTIL TAKEN
# The new D is accept or (request and not taken), under the AXI reset. That
# reset is the accept gate's input that comes from axi_rst_n uninverted.
set request_d [pin $request D]
set accept_net [$request_d getNet]
set accept_gate [[driver_of $accept_net] getInst]
set reset_net NULL
foreach input [$accept_gate getITerms] {
  if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
    continue
  }
  lassign [source_of [$input getNet]] source parity
  if {$source ne "NULL" && [$source getName] eq "axi_rst_n" && $parity == 0} {
    set reset_net [$input getNet]
  }
}
if {$reset_net eq "NULL"} {
  utl::error FLW 803 "ECO: the accept gate [$accept_gate getName] has no axi_rst_n input"
}

set hold_gate [new_gate eco_request_hold sky130_fd_sc_hd__and3b_1]
set hold_net [new_net u_registers.commit_request_hold]
[pin $hold_gate A_N] connect $taken_q
[pin $hold_gate B] connect $request_q
[pin $hold_gate C] connect $reset_net
[pin $hold_gate X] connect $hold_net

set request_gate [new_gate eco_request_next sky130_fd_sc_hd__or2_1]
set request_next [new_net u_registers.commit_request_next]
$request_d disconnect
[pin $request_gate A] connect $accept_net
[pin $request_gate B] connect $hold_net
[pin $request_gate X] connect $request_next
$request_d connect $request_next

# WRITES HELD WHILE A REQUEST WAITS
# Ready gated by the request
set ready_d [pin $ready D]
set ready_net [$ready_d getNet]
set ready_gate [new_gate eco_ready_hold sky130_fd_sc_hd__and2b_1]
set ready_next [new_net u_registers.write_ready_next]
$ready_d disconnect
[pin $ready_gate A_N] connect $request_q
[pin $ready_gate B] connect $ready_net
[pin $ready_gate X] connect $ready_next
$ready_d connect $ready_next

# STATUS SHOWS A WAITING REQUEST
# Pending or request
set status_pins [pins_reading [cone_of [pin $status_data D]] $pending]
if {[llength $status_pins] != 1} {
  utl::error FLW 806 "ECO: [llength $status_pins] pins of the STATUS read take commit_pending, not 1"
}
set status_pin [lindex $status_pins 0]
set pending_net [$status_pin getNet]
set status_gate [new_gate eco_status_pending sky130_fd_sc_hd__or2_1]
set status_net [new_net u_registers.status_pending]
$status_pin disconnect
[pin $status_gate A] connect $pending_net
[pin $status_gate B] connect $request_q
[pin $status_gate X] connect $status_net
$status_pin connect $status_net
puts "ECO: [[$status_pin getInst] getName]/[[$status_pin getMTerm] getName] reads [$status_net getName]"

# LINK READY IN RESET
# The gate goes at the output of the cell that drives each port through its
# buffers, so that the receiver's own push reads the gated ready as well.
# The reset reaches the gates from its register through a buffer of its
# own, because the tree that brings it to the receivers arrives about 2 ns
# later at the slow corner, and the port's hold cells follow the gate.
set west [register {reset_west_n$_DFF_P_}]
set west_gate [new_gate eco_link_reset sky130_fd_sc_hd__buf_8]
set west_net [new_net link_reset_n]
[pin $west_gate A] connect [[pin $west Q] getNet]
[pin $west_gate X] connect $west_net

set link_anchors [dict create $west_gate [$west getLocation]]
foreach link {0 1 2} {
  lassign [source_of [[$block findBTerm link${link}_ready] getNet]] driver_gate parity
  if {$driver_gate eq "NULL" || $parity != 0} {
    utl::error FLW 807 "ECO: link${link}_ready has no gate behind its buffers"
  }
  set driver_out NULL
  foreach iterm [$driver_gate getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_out $iterm
    }
  }
  set driver_net [$driver_out getNet]
  set link_gate [new_gate eco_link${link}_ready sky130_fd_sc_hd__and2_1]
  set ungated_net [new_net u_receiver${link}.link_ready_ungated]
  $driver_out disconnect
  $driver_out connect $ungated_net
  [pin $link_gate A] connect $ungated_net
  [pin $link_gate B] connect $west_net
  [pin $link_gate X] connect $driver_net
  dict set link_anchors $link_gate [$driver_gate getLocation]
  puts "ECO: [$link_gate getName] after [$driver_gate getName] ([master_of $driver_gate]), reset from [$west_net getName]"
}

# NAMES
# Names of the new RTL
$request rename {u_registers.commit_request$_SDFF_PP0_}
$taken rename {u_registers.commit_taken$_SDFF_PP0_}
$request_q rename u_registers.commit_request
$taken_q rename u_registers.commit_taken

# SUPPLIES
global_connect

# PLACEMENT
# New gates beside their cells
set anchors [dict merge [dict create \
  $hold_gate [$request getLocation] \
  $request_gate [$request getLocation] \
  $ready_gate [$ready getLocation] \
  $status_gate [[$status_pin getInst] getLocation]] $link_anchors]
set new_gates [dict keys $anchors]
dict for {gate place} $anchors {
  $gate setLocation {*}$place
  $gate setPlacementStatus PLACED
}

# Legalize the new gates only
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_gates $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach gate $new_gates {
  lassign [$gate getLocation] x y
  puts [format "ECO: %s (%s) at %.2f %.2f um" [$gate getName] [master_of $gate] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
check_placement

# GLOBAL ROUTES
# Only the changed nets get new guides, but the flow's detailed routing
# stage then routes the whole top again from them.
global_route -end_incremental

write_db $::env(ECO_OUTPUT)
