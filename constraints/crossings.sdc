# Crossings between clk, in_clk and spi_sclk
# The three clocks are asynchronous. Every path between them ends at a synchronizer's first stage,
# at a reset synchronizer, or at data held stable until a synchronized handshake or Gray pointer
# has been seen. Each such path is bounded to one clk period, without clock latency, so that a
# Gray pointer's bits or a held word settle within one cycle of the faster clock. Hold does not
# apply between asynchronous clocks.

# Input FIFO: Gray write pointer, entries and drop toggles into clk
set_max_delay -ignore_clock_latency $core_period -from [get_clocks in_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks in_clk] -to [get_clocks clk]

# Input FIFO: Gray read pointer, and the soft resets into the in_clk reset synchronizers
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks in_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks in_clk]

# SPI: request toggles, address and write data into clk
set_max_delay -ignore_clock_latency $core_period -from [get_clocks spi_sclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk]

# SPI: read data into the output shifter, loaded at least 50 core cycles after it settled
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sclk]
