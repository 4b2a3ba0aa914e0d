# Synthesis of timpani with gatesyn, at the slow corner

set top $::env(TOP)
set out $::env(RESULTS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# Libraries: cells first (they set the units), then pads and memories
# Pads and the kit's list are barred from mapping, and so are the scan flops, which the layout puts in.
set libraries [list \
  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $platform/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
  $platform/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib]
read_liberty -dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
  sg13g2_dfrbpq_* sg13g2_sdf*} $libraries
read_lef -tech $platform/lef/sg13g2_tech.lef

# Registers as written, and no register holding its complement
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_keep_hierarchy -all -across

read_rtl -top $top -parameter LANES=$::env(LANES) {*}$::env(RTL_FILES)
link_design $top

# Pads stay, also those whose core side is unused until scan is stitched
set pads [get_cells -quiet -filter "ref_name =~ sg13g2_IOPad*" *]
if {[llength $pads] == 0} {
  error "the design holds no pad"
}
set_dont_touch $pads

# Constraints may source the files beside them in constraints/. A failed SDC command is only a
# warning here, so the run record (tools.mk) turns it into a failed run, and a run without clocks stops.
read_sdc -read_dir constraints $::env(SDC)
if {[llength [all_clocks]] == 0} {
  error "the constraints define no clock"
}
synthesize -stages $out/stages
write_netlist -flat -paths $out/$top.v

# Reports
report_results > $out/synth.rpt
report_checks -path_count 5 >> $out/synth.rpt
report_cell_usage > $out/cell_usage.rpt
