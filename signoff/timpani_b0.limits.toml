# timpani_b0: limits of the B0 stepping, from the specification, with the power goal of the B0 respin

kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# Clocks

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 10
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "in_clk"
modes = ["func"]
period_ns = 40
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "spi_sclk"
modes = ["func"]
period_ns = 80
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "out_clk"
modes = ["func"]
period_ns = 40
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.3]

# Ports

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

[[timing.port]]
name = ["in_data*"]
modes = ["func"]
input_ns = [2.0, 8.0]
both_edges = true

[[timing.port]]
name = ["in_valid", "in_frame"]
modes = ["func"]
input_ns = [2.0, 8.0]

[[timing.port]]
name = ["out_data*"]
modes = ["func"]
output_ns = [0.0, 8.0]
both_edges = true

[[timing.port]]
name = ["out_valid", "out_frame"]
modes = ["func"]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func"]
input_ns = [0.0, 28.0]

[[timing.port]]
name = ["spi_miso"]
modes = ["func"]
output_ns = [0.0, 28.0]

[[timing.port]]
name = ["scan_in*", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 12.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 12.0]

# Throughput and latency, from the workload run

[[goal]]
figure = "bench_pixel_cycles"
max = 8

[[goal]]
figure = "bench_latency_cycles"
max = 160

# Outline at RTL freeze: the die that 53% utilization of the core gives, 2848 x 2360 um

[[goal]]
figure = "die_area_um2"
max = 6721300

# Power at the typical corner on the workload at 10 ns, at least a fifth below A0's 46.76 mW

[[goal]]
figure = "power_mw"
max = 37.5
