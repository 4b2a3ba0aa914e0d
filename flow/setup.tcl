# Libraries, design and constraints, shared by every layout stage

set design timpani
set results $::env(RESULTS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
file mkdir $results
set_thread_count 4

# Views by corner
# Stages up to placement time the slow corner alone. From the clock tree on, CORNERS adds the fast
# one, so that hold is repaired where it is tightest. The typical corner serves the hand-off views.
set memories {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
set corner_libraries [dict create \
  slow [list sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C \
    RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C] \
  typ [list sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C \
    RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C] \
  fast [list sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C \
    RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C]]
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach memory $memories {
  read_lef $platform/lef/$memory.lef
}
foreach corner $corners {
  foreach library [dict get $corner_libraries $corner] {
    read_liberty $platform/lib/$library.lib
  }
}

# Design
if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
  set_routing_layers -signal Metal1-Metal5
} else {
  read_verilog $::env(NETLIST)
  link_design $design
}

# Constraints, one mode or several
# The SDC picks its mode from SIGNOFF_MODE. With several modes (MODES) or corners, every pair of
# mode and corner is a scene of its own, so that repairs see the test modes' hold as well.
# Every SDC warning is collected, so that report.tcl can refuse a constraint that matches nothing.
set modes [expr {[info exists ::env(MODES)] ? $::env(MODES) : "func"}]
proc read_constraints {} {
  global modes corners corner_libraries platform
  utl::teeStringBegin
  if {[llength $modes] == 1 && [llength $corners] == 1} {
    set ::SIGNOFF_MODE $modes
    read_sdc $::env(SDC)
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
  } else {
    foreach mode $modes {
      set ::SIGNOFF_MODE $mode
      read_sdc -mode $mode $::env(SDC)
      set_mode $mode
      set_timing_derate -early 0.95
      set_timing_derate -late 1.05
    }
    if {![info exists ::scenes_defined]} {
      set ::scenes_defined 1
      foreach mode $modes {
        foreach corner $corners {
          set files [lmap library [dict get $corner_libraries $corner] {set path $platform/lib/$library.lib}]
          define_scene ${mode}_$corner -mode $mode -liberty $files
        }
      }
    }
    set_mode [lindex $modes 0]
  }
  set ::sdc_messages [utl::teeStringEnd]
}
read_constraints

# Wire parasitics
source $platform/setRC.tcl

# Clocks propagated in every mode, for the stages after the tree
# With one mode and one corner the SDC has no named mode, and set_mode would open an empty one.
proc propagate_clocks {} {
  global modes corners
  if {[llength $modes] == 1 && [llength $corners] == 1} {
    set_propagated_clock [all_clocks]
    return
  }
  foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode [lindex $modes 0]
}

# Signal layers and global-route capacity, shared by the route stage and the ECO
# Metal2 and Metal3 keep room for pin access, which shortens detailed routing.
proc routing_layer_settings {} {
  set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
  set_global_routing_layer_adjustment Metal1 0.15
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-Metal5 0.15
}

# Repair in every scene, after the tree and again on the global routes
# Slew gets a fifth of its limit in hand, because the sign-off extraction reads long nets slower. Hold
# gets 0.1 ns of margin, which the memories' inputs need at the fast corner.
proc repair_scenes {} {
  repair_design -slew_margin 20 -cap_margin 10
  repair_timing -setup
  repair_timing -hold -hold_margin 0.1
  repair_design -slew_margin 20 -cap_margin 10
}

# Detailed route, then the router's violations and the antenna check, as a list of the two counts
proc detailed_route_counted {} {
  global results
  detailed_route -output_drc $results/route_drc.rpt -verbose 1
  set report [open $results/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
  set antenna_nets [check_antennas -report_file $results/antenna.rpt]
  utl::report "Router violations: $violations, antenna violations: $antenna_nets"
  return [list $violations $antenna_nets]
}

# Pad cell of a signal port, found by its master's class on the port's net (the bond pad is a cover)
proc port_pad {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm == "NULL"} {
    error "no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} {
      return [$iterm getInst]
    }
  }
  error "port $port reaches no pad cell"
}

# Net on a pad's core pin: c2p for an output, p2c for an input
proc pad_core_net {port pin} {
  set iterm [[port_pad $port] findITerm $pin]
  if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
    error "the pad of port $port has no net on $pin"
  }
  return [$iterm getNet]
}

# Parasitics of one corner (slow, typ or fast) from the routed metal, written to a SPEF file
# This matches the sign-off extraction: the platform's rules, capacitance 12% over nominal at the slow
# corner and 12% under at the fast one, and every via at its technology LEF resistance. setRC.tcl has
# put 2 ohm vias, a tenth of the LEF's, into the database for estimates, so the vias are set again here.
# Nets on a port stay out of the file, as in sign-off, because the extractor counts the bond pad's
# stacked plates as 1.5 pF to substrate while the pad's Liberty pin already holds its load.
proc write_corner_spef {corner file} {
  global platform
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -via $via -resistance 20.0E-3
  }
  set_layer_rc -via TopVia1 -resistance 4.0E-3
  set_layer_rc -via TopVia2 -resistance 2.2E-3
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules

  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getBTerms] == {}} {
      lappend nets [$net getName]
    }
  }
  write_spef -nets [get_nets $nets] $file

  set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  set spef [open $file]
  set text [read $spef]
  close $spef
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} {
    error "no capacitance unit in $file"
  }
  set spef [open $file w]
  puts -nonewline $spef $text
  close $spef
}

# Parasitics of every scene from its corner's file, <design>.<corner>.spef in a folder
proc read_corner_spefs {directory} {
  global design corners modes
  if {[llength $modes] == 1 && [llength $corners] == 1} {
    read_spef $directory/$design.$corners.spef
    return
  }
  foreach corner $corners {
    foreach mode $modes {
      read_spef -corner ${mode}_$corner $directory/$design.$corner.spef
    }
  }
}

# Stepping hooks
# A stepping whose settings differ from A0 names a folder of its own scripts in FLOW_HOOKS. A stage
# sources the script of a hook's name from there, at top level, and runs as for A0 without the folder.
proc stage_hook {name} {
  if {![info exists ::env(FLOW_HOOKS)] || $::env(FLOW_HOOKS) == ""} {
    return
  }
  set script [file join $::env(FLOW_HOOKS) $name.tcl]
  if {[file exists $script]} {
    utl::report "Stage hook: $script"
    uplevel #0 [list source $script]
  }
}

# Cells kept out of repair: pads, the kit's list, and gates that only scan insertion places
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
stage_hook cells

source [file dirname [info script]]/report.tcl
