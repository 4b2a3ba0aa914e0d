# Output port, against out_clk at the pins
# The controller needs 8 ns of setup and no hold into 10 pF. out_data carries a half word on each
# edge, out_valid and out_frame are sampled on the rising edge only.

set_output_delay -clock out_clk -max 8.0 [get_ports {out_data[*] out_valid out_frame}]
set_output_delay -clock out_clk -min 0.0 [get_ports {out_data[*] out_valid out_frame}]
set_output_delay -clock out_clk -clock_fall -max 8.0 -add_delay [get_ports {out_data[*]}]
set_output_delay -clock out_clk -clock_fall -min 0.0 -add_delay [get_ports {out_data[*]}]

# The launch registers change one core cycle before and one after each out_clk edge, never at the
# clk edge that toggles out_clk (proofs/out_port_launch.sby), so hold is checked against the next
# launch, one core cycle after the edge. Without this the timer pairs a launch and an out_clk edge of the
# same clk edge, and the pads' rise and fall delays leave no window between setup and hold.
set_multicycle_path -hold -start 1 -from [get_clocks clk] -to [get_clocks out_clk]

# out_clk is the forwarded clock's own source, which the timer never takes as a data endpoint. This
# delay only marks the pin as constrained for check_setup, and times nothing.
set_output_delay -clock clk 0.0 [get_ports out_clk]
