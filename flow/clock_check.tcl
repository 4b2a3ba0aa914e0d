# Clock trees of the routed design on its extracted parasitics, in every mode at both corners

set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_report.tcl
foreach mode $modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode [lindex $modes 0]

read_spef $::env(SPEF)
report_clock_trees $results/clock_trees.rpt
