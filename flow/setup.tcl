# Libraries, design and constraints, shared by every layout stage

set design timpani
set results $::env(RESULTS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
file mkdir $results
set_thread_count 4

# Views of the slow corner
set memories {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach memory $memories {
  read_lef $platform/lef/$memory.lef
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach memory $memories {
  read_liberty $platform/lib/${memory}_slow_1p08V_125C.lib
}

# Design
if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
  set_routing_layers -signal Metal1-Metal5
} else {
  read_verilog $::env(NETLIST)
  link_design $design
}

# Constraints
# Every SDC warning is collected, so that report.tcl can refuse a constraint that matches nothing.
utl::teeStringBegin
read_sdc $::env(SDC)
set ::sdc_messages [utl::teeStringEnd]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Wire parasitics
source $platform/setRC.tcl

# Cells kept out of repair: pads, the kit's list, and gates that only scan insertion places
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

source [file dirname [info script]]/report.tcl
