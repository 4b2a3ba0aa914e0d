# Worst setup and hold slack at each signal port, on the routed design or on its Liberty view

# Routed design with its corner's SPEF, or the view inside a one-instance netlist
if {$::env(BOUNDARY_VIEW) == "flat"} {
  set ::clock_tree_built 1
  source [file dirname [info script]]/setup.tcl
  propagate_clocks
  read_corner_spefs $::env(SPEF_DIR)
} else {
  set results $::env(RESULTS)
  read_liberty $::env(MODEL_LIB)
  read_verilog $::env(MODEL_NETLIST)
  link_design $::env(MODEL_TOP)
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}

# Worst slack over every path group that starts or ends at the port
set lines {}
foreach port [get_ports *] {
  set line [get_full_name $port]
  foreach delay {max min} {
    if {[get_property $port direction] == "input"} {
      set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
    } else {
      set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
    }
    set worst -
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst == "-" || $slack < $worst} {
        set worst $slack
      }
    }
    append line " $worst"
  }
  lappend lines $line
}
set out [open $::env(RESULTS)/$::env(BOUNDARY_VIEW).txt w]
puts $out [join [lsort $lines] \n]
close $out
