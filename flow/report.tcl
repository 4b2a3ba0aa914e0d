# Checks that stop a stage, and the reports that each stage writes

# Constraints that match nothing
proc check_constraint_matches {} {
  set misses [regexp -all -inline -line {^.*(?:not found|matches no|no match).*$} $::sdc_messages]
  if {$misses != {}} {
    foreach line $misses {
      utl::report "SDC: $line"
    }
    error "[llength $misses] constraints match nothing"
  }
}

# Endpoints without a constraint, and clock pins without a clock
proc check_constrained {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks
  set found [utl::teeStringEnd]
  if {[regexp -nocase {unconstrained|unclocked|no clock|not connected} $found]} {
    error "the constraints leave endpoints or clock pins untimed"
  }
}

# Memories inside the core, on the manufacturing grid, and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults 0
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      utl::report "Macro $name is not placed"
      incr faults
      continue
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      utl::report "Macro $name is off the manufacturing grid"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::report "Macro $name lies outside the core"
      incr faults
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[$first getName] >= [$second getName]} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        utl::report "Macros [$first getName] and [$second getName] overlap"
        incr faults
      }
    }
  }
  if {$faults} {
    error "$faults macro placement faults"
  }
  utl::report "Macros: [llength $macros] placed legally"
}

# Every supply pin on a net, and each core supply net joined up
proc check_supplies {{stage placed}} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[lsearch {POWER GROUND} [$iterm getSigType]] >= 0 && [$iterm getNet] == "NULL"} {
        lappend open [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {$open != {}} {
    utl::report "Unconnected supply pins: [lrange $open 0 19]"
    error "[llength $open] supply pins are on no net"
  }
  foreach net {VDD VSS} {
    if {$stage == "floorplan"} {
      check_power_grid -net $net -floorplanning
    } else {
      check_power_grid -net $net
    }
  }
  utl::report "Supplies: every supply pin connected"
}

# Before the cells stand on rows, the grid check takes the floorplan's view
proc check_floorplan {} {
  check_constraint_matches
  check_constrained
  check_macros
  check_supplies floorplan
}

proc check_placed {} {
  check_constraint_matches
  check_constrained
  check_macros
  check_supplies
  check_placement -verbose
}

# Standard cells over the rows that can take them
proc row_utilization {} {
  set block [ord::get_db_block]
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] == "CORE" || [string match CORE_* [$master getType]]} {
      set cells [expr {$cells + [$master getWidth] * double([$master getHeight])}]
    }
  }
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + [$box getDX] * double([$box getDY])}]
  }
  return [expr {100.0 * $cells / $rows}]
}

# Timing, area and cell counts of a stage
proc report_stage {stage} {
  global results
  set file $results/$stage.rpt
  set cells [llength [[ord::get_db_block] getInsts]]
  set utilization [format %.1f [row_utilization]]
  utl::redirectFileBegin $file
  puts "== $stage"
  puts "instances $cells, standard cells over rows $utilization%"
  report_design_area
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_worst_slack -min -digits 3
  report_checks -path_delay max -group_path_count 1 -format end -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3
  report_checks -path_delay min -group_path_count 3 -digits 3
  utl::redirectFileEnd
  utl::report "Instances $cells, standard cells over rows $utilization%"
  report_design_area
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_checks -path_delay max -group_path_count 1 -format end -digits 3
}

# Worst slack, total negative slack and the worst endpoint of each scene, setup and hold
proc scene_slack {scene delay} {
  set paths [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 1e30]
  if {$paths == {}} {
    error "no $delay paths in scene $scene"
  }
  set worst_path [lindex $paths 0]
  set total 0.0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < [get_property $worst_path slack]} {
      set worst_path $path
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  return [list [get_property $worst_path slack] $total [get_full_name [get_property $worst_path endpoint]]]
}

proc report_scenes {file} {
  set out [open $file w]
  puts $out [format "%-14s %10s %10s %10s %10s  %-40s %s" scene "WNS (ns)" "TNS (ns)" "hold (ns)" "hold TNS" \
    "setup endpoint" "hold endpoint"]
  foreach scene [lmap scene [get_scenes] {get_name $scene}] {
    lassign [scene_slack $scene max] setup setup_total setup_end
    lassign [scene_slack $scene min] hold hold_total hold_end
    puts $out [format "%-14s %10.3f %10.3f %10.3f %10.3f  %-40s %s" $scene $setup $setup_total $hold $hold_total \
      $setup_end $hold_end]
  }
  close $out
  utl::report "Slack by scene in $file"
}
