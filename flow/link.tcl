# Synthesis stage, layout side: the netlist linked into a database, and its cells by unit

source [file dirname [info script]]/setup.tcl
check_constraint_matches

# Cells of each unit, by the first one and two levels of the instance name
# Pads and memories are counted apart, since LANES is chosen on the logic alone.
proc unit_of {name levels} {
  set parts [split [string map {\\ {}} $name] ./]
  if {[llength $parts] <= $levels} {
    set parts [lrange $parts 0 end-1]
  }
  if {$parts == {}} {
    return top
  }
  return [join [lrange $parts 0 [expr {$levels - 1}]] .]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create]
set areas [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[string match sg13g2_IOPad* [$master getName]]} {
    set units {pads}
  } elseif {[$master isBlock]} {
    set units {memories}
  } else {
    set units [lsort -unique [list [unit_of [$inst getName] 1] [unit_of [$inst getName] 2]]]
    set units [lsearch -all -inline -regexp $units {^(top|[^.]+|[^.]+\.u_.*)$}]
    lappend units "logic in all"
  }
  foreach unit $units {
    dict incr counts $unit
    dict set areas $unit [expr {[dict exists $areas $unit] ? [dict get $areas $unit] + $area : $area}]
  }
}

set file [open $results/units.rpt w]
puts $file [format "%-32s %8s %14s" unit cells "area (um2)"]
foreach unit [lsort [dict keys $counts]] {
  puts $file [format "%-32s %8d %14.1f" $unit [dict get $counts $unit] [dict get $areas $unit]]
}
close $file
utl::report "Logic cells: [dict get $counts {logic in all}], [format %.0f [dict get $areas {logic in all}]] um2\
  (by unit in $results/units.rpt)"

write_db $results/$design.odb
