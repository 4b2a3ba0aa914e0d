# Routing stage: global route, repair on routed estimates, antennas, fill cells and detailed route

set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_report.tcl
foreach mode $modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode [lindex $modes 0]

# Global route on Metal1 to Metal5
# Metal2 and Metal3 keep room for pin access, which shortens detailed routing.
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
set_global_routing_layer_adjustment Metal1 0.15
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $results/congestion.rpt

# Repair on the routes' parasitics, then the routes of what moved
# Slew gets a fifth of its limit in hand, because the sign-off extraction reads long nets slower.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup
repair_timing -hold -hold_margin 0.1
repair_design -slew_margin 20 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $results/congestion_incremental.rpt

# Antennas, by diodes and bridges on the global routes
repair_antennas sg13g2_antennanp -ratio_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental
set antenna_nets [check_antennas -report_file $results/antenna_global.rpt]
utl::report "Antenna violations after global routing: $antenna_nets"

# Fill cells before the detailed route
# Plain fill only: the kit's decap cells break rule M1.b.
check_placed
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# Detailed route, and the violations that its report lists
detailed_route -output_drc $results/route_drc.rpt -verbose 1
set report [open $results/route_drc.rpt]
set router_violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
set antenna_nets [check_antennas -report_file $results/antenna.rpt]
utl::report "Router violations: $router_violations, antenna violations: $antenna_nets"

# The database and DEF go out before extraction, which drops the router's patches
write_db $results/$design.odb
write_def $results/$design.def

# Timing on extracted wires, every scene
# The wires from the bond pads to the pad cells extract at about 1.9 pF here against 0.23 pF in the
# sign-off extraction, so port paths and clock insertion read late in these reports.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$design.spef
read_spef $results/$design.spef
report_clock_trees $results/clock_trees.rpt
report_stage route
report_scenes $results/scenes.rpt

if {$router_violations > 0 || $antenna_nets > 0} {
  error "$router_violations router violations and $antenna_nets antenna violations are left"
}
