# B1 stepping: the B0 routed database with the two metal-only changes of B1 (make eco-b1), with B0's limits
include = "signoff/timpani_b0.limits.toml"
name = "timpani_b1"
design = "designs/timpani_b1.json"

# synth is the synthesized B1 RTL, so that equiv compares the changed layout with an independent
# netlist of the patched RTL.
[files]
synth = "build/b1/synth/timpani.v"
def = "build/b1/route/timpani.def"
gds = "build/b1/gds/timpani.gds"

# Nothing below Metal1 differs from B0: the B0 cells stay where they were, and only the spare cells
# that B1 uses take new connections. The bypass changes the logic of the filter's product register,
# the frame-done flag that of the read sampling register of bit 5, and both take spare flops.
# The top metals are not frozen as in A1 and A2, because B1 narrows the core ring's outer TopMetal2
# sides to keep 5 um beside the inner ones and rebuilds the TopVia2 arrays under them.
[frozen]
start = "build/b0/route/timpani.def"
keep = ["logic", "placement", "base_layers", "pins", "outline"]
except = ["spare_*_flop", "u_datapath.u_temporal.product*", "u_spi_regs.read_misc[5]"]
reason = "the changes of B1 are built from placed spare cells and their new registers are spare flops"

# The kit's cells with its pad ring and bond pads, which the plain platform leaves out
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl", "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

# Corners: the kit's three, with the pad ring's views of the same supply and temperature
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Memories: line buffers, state delay and difference lines, and the weight banks
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Modes
# The first is the main mode. The test modes hold test_mode at 1, so every flop runs on clk at the
# tester's 40 ns, and differ only in scan_en.

[[mode]]
name = "func"
sdc = ["constraints/timpani.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/timpani.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/timpani.sdc"]

# Scan leaves scan_en free, so that its path from the pin to every scan enable and clock gate
# test enable is timed at the switch between shift and capture.
[[mode]]
name = "scan"
sdc = ["constraints/timpani.sdc"]

# Capture runs at the shift clock: the tester pulses clk once at 40 ns between loads. Every
# crossing between the functional domains is timed here as a plain clk path.
[[timing.clock]]
name = "clk"
modes = ["capture", "scan"]
period_ns = 40

# Tester pins
# In both test modes the tester drives and strobes every pin against clk like the scan pins, since
# the functional paths run on clk too.
[[timing.port]]
name = ["in_data*", "in_valid", "in_frame", "spi_mosi", "spi_cs_n"]
modes = ["shift", "capture", "scan"]
input_ns = [0.0, 12.0]

[[timing.port]]
name = ["out_clk", "out_data*", "out_valid", "out_frame", "spi_miso"]
modes = ["shift", "capture", "scan"]
output_ns = [0.0, 12.0]

[[timing.port]]
name = ["scan_in*", "scan_en"]
modes = ["capture", "scan"]
input_ns = [0.0, 12.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["capture", "scan"]
output_ns = [0.0, 12.0]

# In functional operation the scan pins are idle: scan_in reaches no flop while scan_en is low, and
# scan_out shows the last flop of a chain, which nothing reads. They are only held to one clk cycle.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.0]

# The output pads' own capacitance limit (2.1 pF) lies below the 10 pF board load of the
# specification, while their delay tables reach 15 pF.
[[timing.macro_pin]]
name = ["pad_out_*/pad", "pad_spi_miso/pad", "pad_scan_out_*/pad"]
reason = "the board load of the specification exceeds the pad's max_capacitance, within its tables"

# Supply feed points
# One on the core ring beside each core supply pad, at the pad's middle, on the ring layer that runs
# along that side. The floorplan check holds these points to the pads of the current layout.
[power]
sources.VDD = [["TopMetal2", 928.0, 2025.62], ["TopMetal2", 606.0, 336.88], ["TopMetal2", 1910.0, 336.88],
               ["TopMetal1", 334.0, 938.0]]
sources.VSS = [["TopMetal2", 2332.0, 2012.62], ["TopMetal2", 932.0, 349.88], ["TopMetal2", 2236.0, 349.88],
               ["TopMetal1", 347.0, 1596.0]]

# Scan
# The layout swaps every flop for its scan twin and stitches four chains between the scan pads,
# which the RTL leaves tied low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after the floorplan and the first placement"

# Crossings
# The entries with a 'to' come first, since the first entry that matches takes a crossing.

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_spi_regs.*"]
modes = ["func"]
reason = "spi_sclk runs only inside a transfer, and the Interface document (section Resets) allows the first fall of spi_cs_n only 100 ns after rst_n rises, so no spi_sclk edge meets the release"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_clock_reset.flush_request"]
modes = ["func"]
reason = "its input pipe_reset | in_reset comes from registers that the synchronized chip reset holds at 0, so the release cannot change it"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "chip reset pin into the reset synchronizer of each domain"

[[crossing]]
scheme = "reset"
from = ["u_spi_regs.in_reset", "u_clock_reset.flush_request"]
reason = "soft resets from the register file into the in_clk reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_in_port.write_gray", "u_in_port.read_gray", "u_in_port.overflow_toggle", "u_in_port.drop_toggle",
        "u_spi_regs.read_toggle", "u_spi_regs.write_toggle", "u_clock_reset.u_write_flush_reset.stage[1]"]
reason = "Gray pointers of the input FIFO, toggles of dropped words and SPI requests, and the write side's flush state"

[[crossing]]
scheme = "qualified"
from = ["u_in_port.entry"]
reason = "input FIFO words, read in clk only once the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["u_spi_regs.request_address", "u_spi_regs.request_data"]
reason = "SPI address and write data, held until the next transfer and taken in clk when the synchronized request toggle arrives"

[[crossing]]
scheme = "other"
from = ["u_spi_regs.read_data"]
to = ["u_spi_regs.miso_shift"]
reason = "read data is loaded into the SPI shifter at the 24th falling edge, at least 50 core cycles after the clk side has settled it, and holds until the transfer ends"

# The output port's hold exception rests on this proof, which must refuse a launch at the out_clk toggle
[[fault]]
patch = "constraints/proofs/launch_at_toggle.patch"
command = "cd constraints/proofs && sby -f -d ../../build/constraints/proofs/out_port_launch out_port_launch.sby prove"
says = "DONE (FAIL"

# Clock gate activity: the bench with a counter bound onto every gate cell, judged against the
# slots, SPI accesses and test-mode cycles that the bench sent (Verification, section Stepping B0)
[[extra_bench]]
top = "timpani_tb"
files = ["tb/timpani_tb.sv", "tb/gate_activity.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=workload +a1 +a2 +b1", "+test=spi,cutread +a1 +a2 +b1", "+test=testmode +a1 +a2 +b1"]
