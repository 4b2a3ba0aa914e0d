# Routing stage: global route, repair on routed estimates, antennas, fill cells and detailed route

set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_report.tcl
propagate_clocks

# Global route on Metal1 to Metal5
routing_layer_settings
global_route -congestion_report_file $results/congestion.rpt

# Repair on the routes' parasitics, then the routes of what moved
estimate_parasitics -global_routing
repair_scenes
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
lassign [detailed_route_counted] router_violations antenna_nets

# The database and DEF go out before extraction, which drops the router's patches
write_db $results/$design.odb
write_def $results/$design.def

# Timing on extracted wires, every scene on its own corner's SPEF
# The slow corner's file also goes by the plain name, which the A1 stepping starts from.
foreach corner $corners {
  write_corner_spef $corner $results/$design.$corner.spef
}
file delete $results/$design.spef
file link -symbolic $results/$design.spef $design.slow.spef
read_corner_spefs $results
report_clock_trees $results/clock_trees.rpt
report_stage route
report_scenes $results/scenes.rpt

if {$router_violations > 0 || $antenna_nets > 0} {
  error "$router_violations router violations and $antenna_nets antenna violations are left"
}
