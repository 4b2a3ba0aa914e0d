# Scan and tester pins, against clk

# In functional operation the scan pins are idle, since scan_en is held low: scan_in reaches no
# flop and scan_out shows the last flop of each chain. They are held to one clk cycle with no board
# time, so that every path to or from them stays bounded.
if {$mode eq "func"} {
  set_input_delay -clock clk 0.0 [get_ports {scan_in[*]}]
  set_output_delay -clock clk 0.0 [get_ports {scan_out[*]}]
  return
}

# On the tester, clk runs at 40 ns and the tester drives every input up to 12 ns after a rising
# edge and strobes every output 12 ns before the next one. The functional pins share that timing
# in test mode, because their paths run on clk as well.
set tester_inputs [get_ports {scan_in[*] scan_en in_data[*] in_valid in_frame spi_mosi spi_cs_n}]
set tester_outputs [get_ports {scan_out[*] out_clk out_data[*] out_valid out_frame spi_miso}]
set_input_delay -clock clk -max 12.0 $tester_inputs
set_input_delay -clock clk -min 0.0 $tester_inputs
set_output_delay -clock clk -max 12.0 $tester_outputs
set_output_delay -clock clk -min 0.0 $tester_outputs
