# Worst setup and hold path of each class of path, in one mode at one corner, on extracted wires
# One corner per session, so that out_clk's latency through its pad comes from that corner alone.
# SIGNOFF_SPEF names a sign-off run's parasitics of that corner, which are read in place of the
# flow's own extraction.

set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
propagate_clocks
if {[info exists ::env(SIGNOFF_SPEF)]} {
  read_spef $::env(SIGNOFF_SPEF)
} else {
  write_corner_spef $corners $results/$design.$corners.spef
  read_corner_spefs $results
}

# Classes
# Each class is a list of path selections, each a script that returns arguments of
# find_timing_paths. A selection whose clock or port does not exist in this mode has no paths.
set memories [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
set classes [dict create \
  output_port {{list -to [get_ports {out_data[*] out_valid out_frame}]}} \
  sram_read {{list -from $memories}} \
  sram_inputs {{list -to $memories}} \
  mac_accumulators {{list -to [get_cells u_datapath.u_mac_array.accumulator*]}} \
  inverse_transform {{list -to [get_cells u_datapath.u_inverse_gat.*]}} \
  blend_index {{list -to [get_cells u_datapath.u_motion.index*]}} \
  input_port {{list -from [get_ports {in_data[*] in_valid in_frame}]}} \
  spi_port {{list -from [get_ports {spi_mosi spi_cs_n}]} {list -to [get_ports spi_miso]}} \
  scan_port {{list -from [get_ports {scan_in[*] scan_en}]} {list -to [get_ports {scan_out[*]}]}} \
  crossings {{list -from [get_clocks {in_clk spi_sclk}] -to [get_clocks clk]}
    {list -from [get_clocks clk] -to [get_clocks {in_clk spi_sclk}]}} \
  reset_pin {{list -from [get_ports rst_n]}} \
  recovery_removal {{list -path_group asynchronous}} \
  all {{list}}]

proc worst_path {selections delay} {
  global details
  set worst {}
  foreach selection $selections {
    if {[catch {uplevel #0 $selection} arguments]} {
      puts $details "no paths for $selection: $arguments"
      continue
    }
    if {[catch {find_timing_paths {*}$arguments -path_delay $delay -group_path_count 1 -sort_by_slack} paths]} {
      puts $details "no paths for $selection: $paths"
      continue
    }
    foreach path $paths {
      set slack [get_property $path slack]
      if {![string is double -strict $slack] || $slack > 1e29} {
        continue
      }
      if {$worst == {} || $slack < [get_property $worst slack]} {
        set worst $path
      }
    }
  }
  return $worst
}

set table [open $results/classes.tsv w]
set details [open $results/classes.rpt w]
foreach class [dict keys $classes] {
  foreach {check delay} {setup max hold min} {
    set path [worst_path [dict get $classes $class] $delay]
    if {$path == {}} {
      puts $table [join [list $modes $corners $class $check none - -] \t]
      continue
    }
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    puts $table [join [list $modes $corners $class $check [format %.3f $slack] $start $end] \t]
    puts $details "== $class $check"
    close $details
    report_checks -from [get_property $path startpoint] -to [get_property $path endpoint] -path_delay $delay \
      -format full_clock_expanded -digits 3 >> $results/classes.rpt
    set details [open $results/classes.rpt a]
  }
}
close $table
close $details
