# SUPPLIES
add_global_connection -net VPWR -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net VGND -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -inst_pattern {.*} -pin_pattern {^VNB$}
global_connect

# Voltage domain
set_voltage_domain -name CORE -power VPWR -ground VGND

# GRID
# One met4 strap of each net every 55.2 um (60 tracks) keeps the rail drop
# far below the partition's 1% share and costs about 6% of met4. These
# straps are the partition's supply pins, and the top's met5 crosses them.
define_pdn_grid -name core -voltage_domains CORE -pins met4
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 55.2 -offset 13.8
add_pdn_connect -grid core -layers {met1 met4}
