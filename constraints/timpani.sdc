# timpani constraints for one mode: func (default), shift, capture or scan, from SIGNOFF_MODE

if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift capture scan}} {
  error "unknown mode $mode (func, shift, capture or scan)"
}

# Core clock period in functional operation: 10 ns, or CLK_PERIOD for a speed grade
# Every bound below that stands for one core cycle follows it.
if {[info exists ::CLK_PERIOD]} {
  set core_period $::CLK_PERIOD
} elseif {[info exists ::env(CLK_PERIOD)] && $::env(CLK_PERIOD) ne ""} {
  set core_period $::env(CLK_PERIOD)
} else {
  set core_period 10.0
}
if {![string is double -strict $core_period] || $core_period <= 0} {
  error "core clock period $core_period is not a positive number of ns"
}
set constraints_dir [file dirname [file normalize [info script]]]

source $constraints_dir/clocks.sdc

# Mode straps
# test_mode is static: 0 in functional operation, 1 on the tester, where the clock muxes put every
# flop on clk and the reset synchronizers are bypassed.
# scan_en is held per mode so that shift times only the chains and capture only the functional paths.
# The scan mode leaves it free: there it is the tester's signal, timed from its pin to every scan
# enable and clock gate test enable at the switch between shift and capture.
# rst_n stays high on the tester while it shifts and captures, so it is held in the test modes.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_case_analysis 1 [get_ports test_mode]
  if {$mode ne "scan"} {
    # shift: 1, capture: 0 (see above)
    set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
  }
  set_case_analysis 1 [get_ports rst_n]
}

# Test clock muxes
# The timer does not stop a clock at a mux whose select is held, so the unselected input of the
# in_clk and spi_sclk muxes is disabled by hand: clk in functional operation, and the idle pins
# in_clk and spi_sclk in test mode.
set clock_muxes [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_1" {*u_in_clk_mux* *u_spi_clk_mux*}]
if {$mode eq "func"} {
  set_disable_timing -from A1 -to X $clock_muxes
} else {
  set_disable_timing -from A0 -to X $clock_muxes
}

# Board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

if {$mode eq "func"} {
  source $constraints_dir/input_port.sdc
  source $constraints_dir/output_port.sdc
  source $constraints_dir/spi.sdc
  source $constraints_dir/reset.sdc
  source $constraints_dir/crossings.sdc
}
source $constraints_dir/scan.sdc
