# Each stage check must stop on a bad input: faults are put into the floorplan database one at a time

source [file dirname [info script]]/setup.tcl

set passed 0
set failed 0
proc expect_failure {name script} {
  global passed failed
  if {[catch {uplevel 1 $script} message]} {
    utl::report "PASS $name: $message"
    incr passed
  } else {
    utl::report "FAIL $name: the check passed"
    incr failed
  }
}

set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set memories [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
set first [lindex $memories 0]
set second [lindex $memories 1]
lassign [$first getOrigin] first_x first_y
lassign [$second getOrigin] second_x second_y

# Clean database first
check_macros
check_supplies floorplan
check_constraint_matches
check_constrained

# Two memories on top of each other
$first setPlacementStatus PLACED
$first setOrigin $second_x $second_y
expect_failure overlap {check_macros}
$first setOrigin $first_x $first_y

# Off the manufacturing grid
$first setOrigin [expr {$first_x + $grid / 2 + 1}] $first_y
expect_failure off_grid {check_macros}
$first setOrigin $first_x $first_y

# Outside the core
set core [$block getCoreArea]
$first setOrigin [expr {[$core xMin] - 1000 * $grid}] $first_y
expect_failure outside_core {check_macros}
$first setOrigin $first_x $first_y
$first setPlacementStatus FIRM

# A supply pin on no net
set cell [lindex [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getType] != "CORE"} continue
  set inst
}] 0]
set supply [$cell findITerm VDD]
set supply_net [$supply getNet]
$supply disconnect
expect_failure open_supply_pin {check_supplies floorplan}
$supply connect $supply_net

# A constraint that matches nothing
set ::sdc_messages ""
utl::teeStringBegin
set_input_delay 1.0 -clock clk [get_ports no_such_port]
set ::sdc_messages [utl::teeStringEnd]
expect_failure unmatched_constraint {check_constraint_matches}

# An endpoint without a constraint
set output [get_ports {out_data[0]}]
foreach clock [all_clocks] {
  unset_output_delay -clock [get_property $clock name] $output
  unset_output_delay -clock [get_property $clock name] -clock_fall $output
}
expect_failure unconstrained_endpoint {check_constrained}

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
