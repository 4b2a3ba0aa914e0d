# Global placement stage, with the scan chains stitched by location

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan.tcl

# Input port region
# The in_clk domain (the input port and its reset synchronizers) is held to the west end of the
# channel between the upper two west memories, beside the input pads, so that its clock branch and
# the input wires stay short.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {40 * $dbu}]
set port_region_width [expr {250 * $dbu}]
set below ""
set above ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  switch -glob [$inst getName] {
    *u_lb_hidden1.* {set below [$inst getBBox]}
    *u_lb_image.* {set above [$inst getBBox]}
  }
}
if {$below == "" || $above == ""} {
  error "the west memories for the input port region are missing"
}
set core [$block getCoreArea]
set region [odb::dbRegion_create $block in_clk_domain]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [expr {[$below yMax] + $halo}] \
  [expr {[$core xMin] + $port_region_width}] [expr {[$above yMin] - $halo}]
set group [odb::dbGroup_create $region in_clk_domain]
set members 0
foreach inst [$block getInsts] {
  if {[regexp {^u_in_port\.|^u_clock_reset\.(u_in_clk_mux|u_in_core_reset|u_receiver_reset|u_write_flush_reset)\.} [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
utl::report "Input port region: $members cells"

# Timing-driven spread of the cells around the memories
# The seed is fixed, so that a run repeats exactly at the pinned thread count.
global_placement -timing_driven -routability_driven -density 0.60 -random_seed 1

# Spare cells on their planned sites, before the chains so that the stitch shares their flops out
set spares [file join [file dirname [info script]] spares.tcl]
if {![file exists $spares]} {
  error "no spare cell script $spares"
}
source $spares

# Chains from where the flops landed, then a second pass that takes their wires in
# The spares stay put through that pass (FIRM) and are legalized with the rest.
stitch_scan_chains $results/scan_chains.rpt spare_*_flop
set spare_cells [lmap inst [$block getInsts] {expr {[string match spare_* [$inst getName]] ? $inst : [continue]}}]
foreach inst $spare_cells {
  $inst setPlacementStatus FIRM
}
global_placement -incremental -timing_driven -routability_driven -density 0.60 -random_seed 1
foreach inst $spare_cells {
  $inst setPlacementStatus PLACED
}

stage_hook global_place

# Legal sites
# Timing-driven placement leaves its buffers where it made them, some in halos and the keep-out, so
# the stage ends legal for the checks that read its DEF.
detailed_placement

estimate_parasitics -placement
check_floorplan
report_stage global_place
write_db $results/$design.odb
write_def $results/$design.def
