# Timing of a routed change, functional mode, on extracted wires: libraries, the design
# (DB, a database or a DEF with .def), the constraints (SDC) and the parasitics (SPEF)

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count 4

# STAGE_CORNER picks the libraries: slow (the default) or fast
set corner [expr {[info exists ::env(STAGE_CORNER)] ? $::env(STAGE_CORNER) : "slow"}]
set suffixes [dict get {
  slow {stdcell _slow_1p08V_125C io _slow_1p08V_3p0V_125C memory _slow_1p08V_125C}
  fast {stdcell _fast_1p32V_m40C io _fast_1p32V_3p6V_m40C memory _fast_1p32V_m55C}
} $corner]
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach memory {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_lef $platform/lef/$memory.lef
  read_liberty $platform/lib/$memory[dict get $suffixes memory].lib
}
read_liberty $platform/lib/sg13g2_stdcell[dict get $suffixes stdcell].lib
read_liberty $platform/lib/sg13g2_io[dict get $suffixes io].lib

if {[file extension $::env(DB)] eq ".def"} {
  read_def $::env(DB)
} else {
  read_db $::env(DB)
}

set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(SDC)
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
