# Global placement stage, with the scan chains stitched by location

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan.tcl

# Timing-driven spread of the cells around the memories
# The seed is fixed, so that a run repeats exactly at the pinned thread count.
global_placement -timing_driven -routability_driven -density 0.60 -random_seed 1

# Chains from where the flops landed, then a second pass that takes their wires in
stitch_scan_chains $results/scan_chains.rpt
global_placement -incremental -timing_driven -routability_driven -density 0.60 -random_seed 1

estimate_parasitics -placement
check_floorplan
report_stage global_place
write_db $results/$design.odb
write_def $results/$design.def
