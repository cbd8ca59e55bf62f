# AXI4-LITE MASTER WINDOW (revision B0)
# The AXI master may be clocked like the link neighbours, anywhere from our
# mean arrival of axi_clk up to the 6.8 ns cap, and 0.30 ns before or 0.32 ns
# after that window. The cap is an insertion delay from the clock pin, so the
# window ends at cap + 0.32 ns, whatever the means of clk and axi_clk are.
# This file follows the mode's own constraints and sets the AXI ports' delays
# again.
source /opt/signoff/sdc.tcl
set axi [at_mean_arrival axi_clk]
set axi_early 0.30
set axi_late 0.32

# Gap from the reference, our mean arrival of axi_clk, to the cap
proc axi_master_gap {corner} {
  set cap [dict get {slow 6.8 typical 3.88 fast 2.67} $corner]
  set mean [mean_clock_arrival axi_clk $corner]
  if {$mean == 0.0} {
    return 0.0
  }
  expr {max(0.0, $cap - $mean)}
}

# The flow repairs hold against a window 0.08 ns wider at each end, because
# sign-off's extraction reads our clock later than the flow's does.
if {[info exists ::SIGNOFF_ROLE]} {
  set axi_input_gap [axi_master_gap $::SIGNOFF_ROLE]
  set axi_output_gap $axi_input_gap
} else {
  set axi_input_gap [axi_master_gap slow]
  set axi_output_gap [axi_master_gap fast]
  set axi_early [expr {$axi_early + 0.08}]
  set axi_late [expr {$axi_late + 0.08}]
}

set axi_inputs [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [get_ports s_axi_* -filter "direction == output"]
set_input_delay {*}$axi -max [expr {10.6 + $axi_input_gap + $axi_late}] $axi_inputs
set_input_delay {*}$axi -min [expr {-$axi_early}] $axi_inputs
set_output_delay {*}$axi -max [expr {10.6 + $axi_early}] $axi_outputs
set_output_delay {*}$axi -min [expr {-($axi_output_gap + $axi_late)}] $axi_outputs
