# Slow-corner setup slack of the blend index stage, functional mode, on extracted wires
# Reads DB (a database, or a DEF with .def) and SPEF, and writes REPORT.

source eco/stage_timing.tcl

# Stage registers: the kept sum and centre term launch, the index captures
set launch [get_cells {u_datapath.u_motion.sum* u_datapath.u_motion.centre_*}]
set capture [get_cells {u_datapath.u_motion.index*}]
if {[llength $launch] != 9 || [llength $capture] != 5} {
  error "index stage: found [llength $launch] launching and [llength $capture] capturing registers, expected 9 and 5"
}

set data_pins [get_pins -of_objects $capture -filter "lib_pin_name == D"]
set report [open $::env(REPORT) w]
set paths [find_timing_paths -from $launch -to $data_pins -path_delay max -group_path_count 20 -endpoint_path_count 4]
if {[llength $paths] == 0} {
  error "index stage: no setup path ends at the index register"
}
set worst inf
foreach path $paths {
  set slack [get_property $path slack]
  set worst [expr {min($worst, $slack)}]
  puts $report [format "endpoint %-48s startpoint %-48s slack %.3f" \
    [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]] $slack]
}
puts $report [format "index_stage_setup_slack_ns %.3f" $worst]
close $report
report_checks -from $launch -to $data_pins -path_delay max \
  -fields {slew cap fanout} -digits 3 >> $::env(REPORT)
utl::report [format "Index stage setup slack at the slow corner: %.3f ns" $worst]
