# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# The met4 straps stay over the top's own rows, because the SRAMs and
# partitions own met4 and the grid cuts the straps at every block and its halo.
# The met5 straps reach the west and east edges, where the chip feeds them.
define_pdn_grid -name top -voltage_domains CORE -pins met5
add_pdn_stripe -grid top -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid top -layer met4 -width 1.6 -pitch 40.48 -offset 20.24
add_pdn_stripe -grid top -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid top -layers {met1 met4}
add_pdn_connect -grid top -layers {met4 met5}

# BLOCK GRIDS
# SRAM vias
set sram_cells {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set macro_halo $::env(MACRO_HALO)
define_pdn_grid -name sram -macro -cells $sram_cells -orient {R0 MX MY R180} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

# Partition vias
set partition_halo $::env(PARTITION_HALO)
define_pdn_grid -name partition -macro -cells vsf_quadrant -orient {R0 MX MY R180} \
  -halo [list $partition_halo $partition_halo $partition_halo $partition_halo] -grid_over_boundary
add_pdn_connect -grid partition -layers {met4 met5}
