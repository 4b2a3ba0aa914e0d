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

# Cells kept out of repair: pads, the kit's list, and gates that only scan insertion places
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

source [file dirname [info script]]/report.tcl
