# Detailed placement stage: electrical repair and legal sites

source [file dirname [info script]]/setup.tcl

# Slew, capacitance and fan-out repair on placement parasitics
estimate_parasitics -placement
repair_design

# Legal sites
detailed_placement
optimize_mirroring
estimate_parasitics -placement

check_placed
report_stage detail_place
write_db $results/$design.odb
write_def $results/$design.def
