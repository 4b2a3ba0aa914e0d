# Clock trees of the routed design on its extracted parasitics, in every mode at both corners

set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_report.tcl
propagate_clocks

read_corner_spefs $::env(SPEF_DIR)
report_clock_trees $results/clock_trees.rpt
