# SPI, against spi_sclk at the pins
# In mode 0 the master changes spi_mosi and spi_cs_n after a falling edge and samples spi_miso at
# the next rising one, with 28 ns of the 80 ns period on the board each way.

set_input_delay -clock spi_sclk -clock_fall -max 28.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -clock_fall -min 0.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock spi_sclk -max 28.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]
