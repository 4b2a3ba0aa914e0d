# Clocks

set clk_period [expr {$mode eq "func" ? $core_period : 40.0}]
create_clock -name clk -period $clk_period [get_ports clk]

if {$mode eq "func"} {
  create_clock -name in_clk -period 40.0 [get_ports in_clk]
  create_clock -name spi_sclk -period 80.0 [get_ports spi_sclk]

  # out_clk is the divider flop's output forwarded through its pad, so the clock is generated on the
  # port itself and the output port is timed against its edge at the pin.
  create_generated_clock -name out_clk -source [get_ports clk] -divide_by 4 [get_ports out_clk]
}

# Margins
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
