# Hand-off views of the routed design, one session for each mode's SDC and each corner's timing view

set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
propagate_clocks
set view $::env(HANDOFF_VIEW)

# Constraints of one mode, as the timer holds them on the routed design
if {$view == "sdc"} {
  check_constraint_matches
  write_sdc $results/$design.$modes.sdc
}

# Parasitics and Liberty view of one corner
# The SDC comes without its set_driving_cell lines, which name the slow library and would add the
# board driver's delay to every input arc.
if {$view == "timing"} {
  write_corner_spef $corners $results/$design.$corners.spef
  read_corner_spefs $results
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  write_timing_model -library_name ${design}_$corners $results/$design.$corners.lib
}

# LEF abstract, netlist and the scan chains in shift order
# The bond pads leave the netlist, because the kit has no Verilog model of them.
if {$view == "abstract"} {
  source [file dirname [info script]]/scan.tcl
  write_abstract_lef -bloat_occupied_layers $results/$design.lef
  write_verilog -remove_cells {bondpad_70x70} $results/$design.v

  set block [ord::get_db_block]
  set out [open $results/$design.scan w]
  puts $out [format "%-6s %8s  %s" chain position flop]
  for {set chain 0} {$chain < 4} {incr chain} {
    set net [scan_in_net $chain]
    set position 0
    while 1 {
      set next {}
      set todo [list $net]
      while {$todo != {} && $next == {}} {
        set current [lindex $todo 0]
        set todo [lrange $todo 1 end]
        foreach iterm [$current getITerms] {
          set inst [$iterm getInst]
          set pin [[$iterm getMTerm] getName]
          set master [[$inst getMaster] getName]
          if {$pin == "SCD" && [string match sg13g2_sdf* $master]} {
            set next $inst
            break
          }
          if {$pin == "c2p" && [$inst getName] == [[port_pad "scan_out\[$chain\]"] getName]} {
            set next end
            break
          }
          if {$pin == "A" && [regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
                lappend todo [$output getNet]
              }
            }
          }
        }
      }
      if {$next == {}} {
        error "scan chain $chain stops at net [$net getName]"
      }
      if {$next == "end"} {
        break
      }
      incr position
      if {$position > [llength [$block getInsts]]} {
        error "scan chain $chain does not reach scan_out\[$chain\]"
      }
      puts $out [format "%-6d %8d  %s" $chain $position [$next getName]]
      set net [[$next findITerm Q] getNet]
    }
    utl::report "Scan chain $chain: $position flops"
  }
  close $out
}
