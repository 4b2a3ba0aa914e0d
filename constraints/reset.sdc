# Chip reset

# rst_n has no clock. Its delay to every reset pin is bounded to one core cycle, so that all
# domains see its release within the same clk cycle, and hold is not checked against it.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
