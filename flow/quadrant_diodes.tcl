# INPUT DIODES
# Each memory data input gets a diode on its net beside the pin. The top's
# wires to these pins can reach met3 far from any of its diodes, and the
# gates behind them are small (met3 side area 840 times the gate area on
# map2_data[0] against the kit's 400).
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set diode_block [ord::get_db_block]
set diode_core [$diode_block getCoreArea]
set diode_width [$diode_master getWidth]
set diode_height [$diode_master getHeight]
set diode_count 0

foreach diode_port [$diode_block getBTerms] {
  set diode_name [$diode_port getName]
  if {![regexp {^(map1_data|map2_data|seed_data)\[} $diode_name]} {
    continue
  }

  # Nearest core point
  set diode_box [$diode_port getBBox]
  set diode_x [expr {([$diode_box xMin] + [$diode_box xMax]) / 2}]
  set diode_y [expr {([$diode_box yMin] + [$diode_box yMax]) / 2}]
  set diode_x [expr {max([$diode_core xMin], min($diode_x, [$diode_core xMax] - $diode_width))}]
  set diode_y [expr {max([$diode_core yMin], min($diode_y, [$diode_core yMax] - $diode_height))}]

  # Diode on the pin's net
  set diode_net [$diode_port getNet]
  set diode_index [regsub -all {[^A-Za-z0-9]+} $diode_name _]
  set diode_cell [odb::dbInst_create $diode_block $diode_master "input_diode_$diode_index"]
  $diode_cell setLocation $diode_x $diode_y
  $diode_cell setPlacementStatus PLACED
  [$diode_cell findITerm DIODE] connect $diode_net
  set_dont_touch [get_cells "input_diode_$diode_index"]
  incr diode_count
}

# Count
puts "Input diodes: $diode_count"
if {$diode_count != 96} {
  error "expected 96 input diodes, placed $diode_count"
}

# LEGALIZE
global_connect
detailed_placement
check_placement -verbose
