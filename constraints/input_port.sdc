# Input port, against in_clk at the pins
# Every launch reaches the pins 2 to 8 ns after its in_clk edge. in_data carries a half word on
# each edge, in_valid and in_frame change on the rising edge only.

set_input_delay -clock in_clk -max 8.0 [get_ports {in_data[*] in_valid in_frame}]
set_input_delay -clock in_clk -min 2.0 [get_ports {in_data[*] in_valid in_frame}]
set_input_delay -clock in_clk -clock_fall -max 8.0 -add_delay [get_ports {in_data[*]}]
set_input_delay -clock in_clk -clock_fall -min 2.0 -add_delay [get_ports {in_data[*]}]
