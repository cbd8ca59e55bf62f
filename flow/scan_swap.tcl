# SCAN FLOPS
set block [ord::get_db_block]
set db [ord::get_db]

# Scan enable net
set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL"} {
  error "The netlist has no scan_en port"
}
set scan_enable [$scan_port getNet]

# Twin of the same drive
set swapped [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(.*__)(e?df[a-z]+_[0-9]+)$} [$master getName] -> prefix kind]} {
    continue
  }
  set twin [$db findMaster "${prefix}s$kind"]
  if {$twin eq "NULL"} {
    error "No scan twin for [$master getName] ([$inst getName])"
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  set name [$inst getName]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  # SCD stays open until the chains are stitched after global placement.
  [$inst findITerm SCE] connect $scan_enable

  dict incr swapped [$twin getName]
}

# Count by cell
set total 0
dict for {name count} $swapped {
  puts [format "Scan twin %-28s %6d" $name $count]
  incr total $count
}
puts "Scan flops: $total"
