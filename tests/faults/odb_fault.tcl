read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
set fault $::env(FAULT)
set target $::env(FAULT_TARGET)

# TARGET
# A port stands for the first cell on its net, so no generated instance name is needed.
set port [$block findBTerm $target]
if {$port ne "NULL"} {
  set net [$port getNet]
  set inst [[lindex [$net getITerms] 0] getInst]
} else {
  set net [$block findNet $target]
  set inst [$block findInst $target]
}

# FAULTS
switch $fault {
  unroute {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      error "net [$net getName] has no wire"
    }
    odb::dbWire_destroy $wire
    puts "wire of [$net getName] removed"
  }
  shift {
    # Unfix while moving
    set status [$inst getPlacementStatus]
    set distance [ord::microns_to_dbu $::env(FAULT_VALUE)]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $distance}] $y
    $inst setPlacementStatus $status
    puts "[$inst getName] moved $::env(FAULT_VALUE) um east"
  }
  disconnect {
    set pin [$inst findITerm $::env(FAULT_VALUE)]
    $pin disconnect
    puts "[$inst getName]/$::env(FAULT_VALUE) disconnected"
  }
  float-rail {
    # Strip vias above the rail
    set supply [$block findNet $::env(FAULT_VALUE)]
    set cell [$inst getBBox]
    set rail ""
    foreach swire [$supply getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "met1" && [$box xMin] <= [$cell xMin] && [$box xMax] >= [$cell xMax]
            && [$box yMax] >= [$cell yMin] && [$box yMin] <= [$cell yMax]} {
          set rail $box
        }
      }
    }
    if {$rail eq ""} {
      error "no met1 rail of [$supply getName] under [$inst getName]"
    }
    set removed 0
    foreach swire [$supply getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        if {[[$via getBottomLayer] getName] eq "met1"
            && [$box xMax] > [$rail xMin] && [$box xMin] < [$rail xMax] && [$box yMax] > [$rail yMin] && [$box yMin] < [$rail yMax]} {
          odb::dbSBox_destroy $box
          incr removed
        }
      }
    }
    puts [format "%d vias removed from the %s rail at y %.2f um" $removed [$supply getName] [ord::dbu_to_microns [$rail yMin]]]
  }
  default {
    error "unknown fault $fault"
  }
}

write_db $::env(FAULT_OUTPUT)
