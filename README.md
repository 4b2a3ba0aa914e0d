# timpani

timpani is a fluoroscopy denoising chip in IHP SG13G2. It takes raw 14-bit pixels and each pixel's
previous state from the panel's readout controller on a double-data-rate port, runs a generalized
Anscombe transform, a three-layer 3x3 residual network with int8 weights, a motion-gated recursive
filter and an inverse transform, and returns the display pixel and the new state on a matching
port. It runs at 100 MHz with 27 multiply lanes, one pixel every eight cycles (12.5 Mpixel/s), and
holds its line buffers, state delay, difference lines and weights in nine SRAMs. The chip is one
flat layout: pad ring, about 33,000 logic cells and the SRAMs on a 2848 x 2360 um die.

![timpani, routed layout of f69eabe with the TopMetal mesh hidden (make doc-picture)](doc/layout.png)

The specification is in [doc/](doc/): the plan and pixel arithmetic (`specification.rst`), pins,
protocols and registers (`interface.rst`), integration notes and the design review table.

## Targets and results

Figures are from the first whole sign-off run, **full1**, on the layout of commit f69eabe (RTL of
b75618e), unless the row names another run. Its record is [runs/04_signoff_full1.rst](runs/04_signoff_full1.rst).

| Target (specification) | Measured | Run | Met |
|---|---|---|---|
| `clk` 10 ns at slow_1p08V_125C, 5% OCV, 0.3 ns setup uncertainty | setup slack +1.083 ns in func, +0.191 ns worst over all modes | full1 | yes |
| hold 0.05 ns uncertainty, at fast too | hold slack +0.059 ns in func at fast, +0.055 ns worst | full1 | yes |
| port budgets (input 2 to 8 ns, output 8 ns into 10 pF, SPI 28 ns, scan 12 ns) | all port paths pass | full1 | yes |
| throughput: one pixel every 8 cycles | `bench_pixel_cycles` 8 | full1 | yes |
| latency at most 160 core cycles, pad to pad | `bench_latency_cycles` 102 at LANES = 27; 121 to 128 at LANES = 18 and 24 | full1; `make bench-lanes` at 65bb66b | yes |
| about 33,000 cells at LANES = 27 (planned size as corrected: the estimate of about 31,000 cells fits LANES = 24, whose nine-cycle slot stretches the word period to twelve cycles and misses the throughput goal; 27 is the requirements' lane count and the smallest that keeps one pixel every eight cycles) | 33,075 synthesized cells at LANES = 27 | full1 | yes |
| core 1.3:1 at 53% utilization after SRAMs, halos and keep-out | 2127.84 x 1636.74 um, 52.7% | floorplan check on f69eabe | yes |
| signals on Metal1 to Metal5 | every signal wire; the check also reports the bond pads' own pins (`tool:` row) | full1, pads trial | yes, by the project's check |
| static IR drop within 3% per rail | 0.28% (3.3 mV) | full1 | yes |
| spares: 2% of instances, 8 gates and 1 flop within 100 um of every cell | 5.02% (2,193 spares); every cell has 8 gates and a flop within 100 um | spare check on b4a2443 | yes |
| A1: each change within 30 gates, metal only, XOR-clean below Metal1 | 15 gates; 13 gates and 1 flop; 0 XOR differences below Metal1 | A1 trial on f69eabe | yes |
| DRC (no waiver), LVS | LVS passes; DRC fails on the project's fill only | full1 | **no** |
| coverage 90% of lines and branches; mutants | 99.5% and 99.4%; all 50 mutants caught | full1 | yes |

## Status

timpani is **not signed off**. The last whole sign-off run, full1 (layout of f69eabe), ended in
SIGNOFF FAIL with 27 checks passing and routing, DRC, clocks and record failing. The layout of
b4a2443 (build folder `next`) then fixed what the project could: the clock pin slew passes there,
the fill meets the kit's density deck in full, and slack and electrical pass again (setup +0.374
ns, hold +0.041 ns). The whole DRC of that GDS was started and had not finished when this README was written, so the DRC row below still carries full1's figures. What is open stands in [signoff/pending](signoff/pending), each row
with its figure:

* `routing:top_layer`, a `tool:` row: the check reports the 48 signal nets at the pins of the
  kit's bond pad cell, which stand on every layer up to TopMetal2; every signal wire is on Metal1 to
  Metal5, as the project's floorplan check holds. Moving the port terminals to Metal5 did not change
  the report ([runs/06_pad_terminals.rst](runs/06_pad_terminals.rst)).
* `drc`: in full1, every failing rule was the project's own fill: shapes off the 5 nm grid, fill in
  the seal ring's corners, four 800 um windows below 25% metal density, and GatPoly at 12.3% of the
  die against 15%. The fill of b4a2443 follows the ring's inside and passes all 37 rules of the
  kit's density deck (GatPoly 16.5%). Fill tiles are now snapped to the 5 nm grid (no fill shape
  off the grid on the rebuilt GDS, against 8,515 before); a whole DRC of the new GDS has not been run ([runs/05_fill_and_chains.rst](runs/05_fill_and_chains.rst)).
* `record`: no whole run has been recorded in `runs/signoff.csv` yet; the next `make signoff`
  is to be made with `--record`.

Closed: the RTL, the testbench (twelve runs, all passing, also at LANES 18, 24 and 32), the
reference model, timing in all three modes (func, shift, capture) at every corner, LVS, IR drop,
power, crossings, equivalence, gate-level simulation, coverage and mutants (full1), the scan shift
simulation through all four chains, the four-state reset simulation, the spare check and the
floorplan check (b4a2443), and the A1 trial ([runs/a1_trial.rst](runs/a1_trial.rst), on f69eabe).
The A1 change script finds three A0 gates by their synthesized names, so it has to be carried over
to the current layout before A1 is released; `make signoff` does not run it yet.

**RTL freeze.** The RTL and the floorplan's outline are frozen as of this README. The measured
standard-cell area of the routed design is 737,287 um² (scan flops, trees, repair and spares in).
With the 1.98 mm² of the two SRAM columns with their 40 um halos and the keep-out square of a
fifth of the core height, 53% utilization gives a core of 2127.84 x 1636.74 um (1.3:1) and a die of
2848 x 2360 um with the pad ring, bond pads and seal ring (Specification, sections Floorplan and
RTL freeze). Later RTL changes need a reason from a report, a review finding or a failing test.

## Building and testing

The test command is `make ci` (what `.ci/run` calls after installing pytest). It runs the reference
model's unit tests, the sign-off command's lock, design, bench, coverage and mutant checks on the
RTL, the flow from synthesis through global placement with its own checks and equivalence of the
netlist to the RTL, the early sign-off run on the placed design, and the floorplan target check.

| Target | What it does |
|---|---|
| `make layout` | synthesis, floorplan, placement, clock trees, routing and GDS under `build/timpani/` |
| `make signoff` | every stage from a clean state to GDS, the whole sign-off run, then the project's own checks |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC per mode |
| `make bench-lanes` | every bench run with the chip built at LANES = 18, 24 and 32 |
| `make scan-sim xprop-sim spares-check` | scan shift through the four chains, four-state reset, spare distribution |
| `make eco-a1` | the A1 metal-only changes on a copy of the routed database |

Stages keep a database and a DEF each and rerun only when the content of their inputs changes.
`build/` is meant to be a link to a folder under `/var/cache`.

The project needs the `signoff` command (the sign-off judge: only its SIGNOFF PASS is a sign-off),
the team's synthesis, place-and-route, simulation and equivalence tools (versions, and which tool
runs each step, in [tools/README.rst](tools/README.rst)), and these open tools: OpenROAD and
KLayout (pictures, GDS streaming, fill and seal ring), Verilator, sby with Yosys (the output port's
hold proof), Python 3 with numpy and pytest, and ImageMagick's `convert` for the README picture.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the chip, one module per file, top `timpani` with its pad cells |
| `tb/` | the self-checking top-level testbench and its twelve runs |
| `model/`, `tests/` | the bit-exact reference model, its tests, the case generator and the cases it wrote |
| `constraints/` | SDC by clock and interface, modes func, shift and capture |
| `flow/`, `tools/`, `mk/`, `Makefile` | the layout scripts (OpenROAD commands), the tool settings and the make stages |
| `scripts/` | the project's own checks: floorplan and scan targets, spares, content stamps |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `eco/` | the A1 stepping's changes as RTL patches and database scripts |
| `runs/` | the run table and a record of each run that decided something |
