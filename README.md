# timpani

timpani is a fluoroscopy denoising chip in IHP SG13G2. It takes raw 14-bit pixels and each pixel's
previous state from the panel's readout controller on a double-data-rate port, runs a generalized
Anscombe transform, a three-layer 3x3 residual network with int8 weights, a motion-gated recursive
filter and an inverse transform, and returns the display pixel and the new state on a matching
port. It runs at 100 MHz with 27 multiply lanes, one pixel every eight cycles (12.5 Mpixel/s), and
holds its line buffers, state delay, difference lines and weights in nine SRAMs. The chip is one
flat layout of the pad ring, the SRAMs and about 33,000 logic cells (31,000 in B0 and B1) on a
2848 x 2360 um die.

There are five steppings. A0 is the first base. A1 is a metal-only respin of A0 with two changes
made from spare cells, and A2 a metal-only respin of A1 whose padding slots follow the
controller's cadence at a faster clock. B0 is a new base with A2's function and pins whose
datapath registers sit behind clock gates, for a quarter less power, and B1 a metal-only respin of
B0 with a bypass of the recursive filter and a frame-done flag, which from release 2.3 also delays
`scan_en` at its root, so that its change between scan shift and capture keeps hold, and from
release 2.4 keeps 5 um between its core ring's two sides on TopMetal2. From release 1.2 the faster speed
grade, 110 MHz (13.75 Mpixel/s), is a bin of the A2 masks.

![timpani B1, routed layout of run release_b1_24 with the TopMetal mesh hidden (make doc-picture BUILD=build/b1)](doc/layout.png)

The documents are in [doc/](doc/): the plan and pixel arithmetic (`specification.rst`), pins,
protocols and registers (`interface.rst`), integration and production test (`integration.rst`),
the testbench and its reset table (`verification.rst`), the design review table
(`design_review.rst`) and the spare maps (`spares/`). The runs that decided something have their
records in [runs/](runs/runs.rst), and every release's narrative, targets table and status is in
the [release history](runs/releases.rst).

## Targets and results of B1

The figures below are those of the whole run of B1, **release_b1_24** (`make signoff-b1-run` at
df5b02f, recorded, routed DEF e65d49e6, release 2.4), of the project's own checks of `make
signoff-b1`'s steps on that database (at df5b02f), and of the function checks with the bench of
7beb026 (run bench_24: `--only lock,design,bench,coverage,mutants,gatesim`). B0's figures, in parentheses,
are those of release_b0_21b (at 4aecf41), and in the scan mode those of run scan_timing (sign-off's
timing group on B0's released layout at 9ff35a8). The B1 tables of releases 2.2 and 2.3 are in the release history.

| Target (specification) | B1 measured (B0) | Run | Commit | Met |
|---|---|---|---|---|
| power on the released workload at 10 ns, at most 37.5 mW | 34.44 mW (34.44): registers 12.87, clock tree and gates 5.84, pads 8.78, SRAMs 3.88, other logic 3.07 | release_b1_24 | df5b02f | yes |
| `clk` 10 ns at slow_1p08V_125C, 5% OCV, 0.3 ns setup uncertainty, every mode | setup slack +0.424 ns worst over func, shift, capture and scan (+0.424); the B1 logic's worst +1.879 ns at slow, `product[19]`; `scan_en` +0.778 ns at slow in the scan mode (+3.261) | release_b1_24 | df5b02f | yes |
| hold 0.05 ns uncertainty, at fast too | +0.052 ns worst (+0.051 outside the scan mode); the B1 logic's worst +0.256 ns at fast, `product[18]`; `scan_en` +0.444 ns at fast, +1.885 at slow (B0 misses by 0.376 and 0.566) | release_b1_24 | df5b02f | yes |
| port budgets, clock slew and skew at port registers | all pass, as B0 | release_b1_24 | df5b02f | yes |
| throughput: one pixel every 8 cycles | `bench_pixel_cycles` 8 | release_b1_24 | df5b02f | yes |
| latency at most 160 core cycles, pad to pad | `bench_latency_cycles` 102 | release_b1_24 | df5b02f | yes |
| function of B0 with the temporal bypass and frame-done flag | the twelve runs of B1's list, with `bypass` and `framedone`, pass on the RTL and both netlists (17 of 17 items, gatesim 24 of 24), in release_b1_24 and with the bench of 7beb026, whose `hardresets` sets every STATUS flag before `rst_n` (bench_24); `make bench-faults` gave 42 of 42 verdicts on the same RTL at release 2.2, and the seven faults added since were each run by hand (Testbench, section Mutants); gate activity 9 of 9 runs (`make b1-gates`, release 2.3, on the same netlist) | release_b1_24, bench_24 | df5b02f, 7beb026 | yes |
| layout equal to the RTL | the B1 layout and the synthesized B1 netlist are each proved EQUIVALENT to the B1 RTL (`make eco-b1-equivalence`, `b1-synth-equivalence`), and sign-off's `rtl` check passes; sign-off's `equiv` leaves two lane-multiplier registers undecided against the resynthesized RTL (`tool:` row) | release_b1_24 | df5b02f | open, `tool:` |
| coverage 90%, mutants | 99.5% lines, 99.4% branches; 30 of 30 mutants, 19 of 20 in control logic (B0's survivor) | bench_24 | 7beb026 | yes (survivor listed in Verification) |
| metal-only: nothing below Metal1 changes, no cell added, moved or resized, 30 gates a change | XOR against B0 clean below Metal1; 0 cells added, removed, resized or moved, 127 nets routed again, the VDD ring's two TopMetal2 sides narrowed and 56 TopVia2 arrays rebuilt; temporal bypass 17 gates and 1 flop, frame done 17 gates and 2 flops, scan enable hold 6 gates | `make eco-b1`, release_b1_24 | df5b02f | yes |
| core 1.3:1 at 53% utilization; die at most 6,721,300 um²; keep-out a fifth of the core's shorter side in the south-east corner | B0's cells and outline: core 2127.84 x 1636.74 um at 52.0%, die 2848 x 2360 um = 6,721,280 um², keep-out 327.35 um square | release_b1_24, floorplan check | df5b02f | yes |
| signals on Metal1 to Metal5 | every signal wire on Metal5 or below (2,017,330 shapes); the check also reports the bond pads' own pins (`tool:` row as B0) | release_b1_24, floorplan check | df5b02f | open, `tool:` |
| static IR drop within 3% per rail | 0.25% VDD, 0.16% VSS | release_b1_24 | df5b02f | yes |
| DRC (no waiver), LVS, density | 0 markers outside the kit's black boxes; LVS passes; the kit's wide-line spacing rules with wide lines against each other (`make eco-b1-wide-spacing`), 0 markers, where B0 has 2 (TM2.bR) | release_b1_24, wide-spacing check | df5b02f | yes |
| spares: 8 gates and 1 flop within 100 um of every cell | 2,218 spares left (5.29%); every cell keeps 9 gates and a flop in reach; no mux2 left beside the filter's product registers | spare check and map (`doc/spares/b1`) | df5b02f | yes |
| scan | four chains shift through all 5,586 flops, through the `scan_en` delay chain; four-state reset passes on both B1 netlists | own checks | df5b02f | yes |

## Status

| Level (configuration) | Verdict | Whole run | Commit | Open rows (signoff/pending) |
|---|---|---|---|---|
| `timpani` (A0) | not signed off: SIGNOFF OPEN, 29 passed; timing group OPEN in the scan mode | release_a0, again as recheck_a0; timing group scan_timing | f75c004, 737f024; 9ff35a8 | `routing:top_layer` (`tool:`), `slack:setup/scan/slow_1p08V_125C`, `slack:hold/scan/*` at three corners |
| `timpani-a1` (A1) | not signed off: SIGNOFF OPEN, 30 passed; timing group OPEN in the scan mode | release_a1, again as recheck_a1; timing group scan_timing | 226d0b5, 3024a86; 9ff35a8 | `routing:top_layer` (`tool:`), scan mode as A0 |
| `timpani-a2` (A2) | not signed off: SIGNOFF OPEN, 30 passed; timing group OPEN in the scan mode | release_a2; timing group scan_timing | 403ce23; 9ff35a8 | `routing:top_layer` (`tool:`), retried in retry_routing_a2 at 68c4d6d; scan mode as A0 |
| `timpani_110` (110 MHz grade on A2) | not signed off: SIGNOFF OPEN, 29 passed; timing group OPEN in the scan mode | grade_a2; timing group scan_timing | 69ba1ba; 9ff35a8 | `routing:top_layer` (`tool:`), `goals:bench_pixel_cycles` (9 against 8), scan mode as A0 |
| `timpani_b0` (B0) | not signed off: SIGNOFF OPEN, 29 passed; timing group OPEN in the scan mode | release_b0_21b (again release_b0 at 41f4052); timing group scan_timing | 4aecf41; 9ff35a8 | `routing:top_layer` (`tool:`), `slack:hold/scan/*` at three corners |
| `timpani_b1` (B1) | not signed off: SIGNOFF OPEN, 28 passed (the lock check N/A in the checkout the run was made from; `--only lock` passed at the project's root) | release_b1_24 (release 2.3: release_b1_23 at 6bcdd26) | df5b02f | `routing:top_layer` (`tool:`), `equiv:registers` (`tool:`) |

No level is signed off. Since release 2.3 the constraints have a scan mode in which `scan_en` is
the tester's signal. It misses hold on every layout before B1, whose `scan_en` tree is shorter
than the clock tree (by 1.26 ns at slow on A0, A1 and A2, 0.57 ns on B0), and on A0, A1 and A2
also setup to the input port's falling-edge flops (0.30 ns). Those masks keep it, so their tester
changes `scan_en` only while `clk` is stopped, at least 40 ns from any edge of `clk` (Integration
notes, section Production test). B1 delays `scan_en` from spares and meets it. The earlier levels'
whole runs predate the scan mode; sign-off's timing group ran again on each of them (run
scan_timing), and every other figure of that group is unchanged. The `tool:` row is the same at every level: the top-layer check reports
the 48 bond pads' port terminals on TopMetal2, while the project's floorplan check holds every
signal wire of the layout to Metal5 or below. It was tried again on every level for release 2.3
(release_b1_23, and retry_routing_23 at 97226d2 on the others), with the same 48 nets, and again on B1 for release 2.4 (release_b1_24). B1 has a second `tool:` row: sign-off's `equiv`
leaves two lane-multiplier registers undecided between the B1 layout, whose logic is B0's
synthesis, and the B1 RTL synthesized anew, where synthesis drew those multipliers differently;
the project's proofs of the layout and of that netlist against the B1 RTL stand in. The grade's second row comes from the rounding up of
the controller's 8.0008 cycles a word (Verification, section Open items). The 110 MHz grade on
the A1 masks (run grade_110 at 2c84134, release 1.1) was not signed off either, and the grade has
since moved to A2. A0, A1 and A2 were built again for release 2.0 with routed DEFs equal to the
released ones, but their whole runs and the grade's were not repeated, and `make signoff` was not
run whole. For release 2.1 every level's bench, coverage, mutant and gate-level checks ran again
with the new bench (runs bench21b_a0 to bench21b_b0 at 4aecf41) and passed, with one B0 survivor
that no pin can show (Verification, section Stepping B0). The pending list also holds one row of
the project's own checks: `make bench-lanes` misses 8 of its 180 runs, all at cadences that the
Interface gives for LANES = 27 only. For release 2.2 the A2 change ran again
after its script was shared with B1, with a routed DEF equal to the released one, and the A1 and
A2 proofs ran again with the changed equivalence script. For release 2.3 A0, A1, A2 and B0 were built again, with
routed DEFs equal to the released ones. For release 2.4 every level's bench, coverage, mutant and gate-level checks ran again with the bench of
7beb026 (run bench_24) and passed, and the wide-spacing check found the TM2.bR miss of the Known issues
below on every layout but B1's. The release history's Status section gives each level's own checks, what each release
closed and the known weaknesses.

## Known issues

These break the kit's rules on layouts that are already released, although sign-off does not show
them. They are not in the pending list, since no sign-off item fails on them.

| Item | Levels | Figure | Cause and what was done |
|---|---|---|---|
| `drc:rule/TM2.bR` | `timpani`, `timpani-a1`, `timpani-a2`, `timpani_110`, `timpani_b0`; `timpani_b1` up to release 2.3 | 2 markers each, at (1423.92, 343.38) and (1423.92, 2019.12) (`make wide-spacing-check` and its steps) | The core ring's VDD and VSS sides on TopMetal2, each 10 um wide, stand 3 um apart over 2164 um, where the kit asks for 5 um beside a line wider than 5 um over more than 50 um. The kit's deck measures that rule only from narrow lines to wide ones, so it passed. B1 keeps 5 um from release 2.4 (`timpani_b1`: 0 markers, run release_b1_24); the earlier masks keep the 3 um, and a new base would take the 5 um in its own power grid script (Specification, section Core ring spacing). |

## Releases

Tags don't travel with the branch, so the release commits stand here.

| Release | Commit | Tag | Adds | Whole runs (commit) |
|---|---|---|---|---|
| 1.0 | d54b066 | `v1.0` | steppings A0 and A1 | release_a0 (f75c004), release_a1 (226d0b5) |
| 1.1 | c9eef72 | `v1.1` | the 110 MHz grade of the A1 masks | grade_110 (2c84134) |
| 1.2 | 01f0346 | `v1.2` | stepping A2, and the 110 MHz grade on the A2 masks | release_a2 (403ce23), grade_a2 (69ba1ba), recheck_a0 (737f024), recheck_a1 (3024a86) |
| 2.0 | 01db39d | `v2.0` | stepping B0 | release_b0 (41f4052) |
| 2.1 | 47cad16 | `v2.1` | the B0 clock gate activity check, the Verification document's open items, B0's worst paths, the hand-off warnings explained, this README | release_b0_21b (4aecf41); function checks bench21b_a0 to bench21b_b0 (4aecf41) |
| 2.2 | 73d1c15 | `v2.2` | stepping B1 (temporal bypass, frame-done flag) from B0's spares | release_b1 (cc35d09) |
| 2.3 | 5057230 | `v2.3` | the scan mode, in which `scan_en` is timed at every level; B1's `scan_en` delay from spares | release_b1_23 (6bcdd26); scan_timing (9ff35a8) and retry_routing_23 (97226d2) on the earlier levels |
| 2.4 | bf089e8 | `v2.4` | B1's core ring with 5 um between its TopMetal2 sides (TM2.bR); the wide-line spacing check; `hardresets` with every STATUS flag set at its `rst_n` | release_b1_24 (df5b02f); bench_24 (7beb026) on every level |

Release 2.0 is the commit tagged `v2.0`, 01db39d. Its figures are those of run release_b0 at
41f4052, and its release notes, now in the release history, were committed at 3207db5. Release 2.1
is the commit tagged `v2.1`, 47cad16. It changes no layout, and its B0 figures are those
of run release_b0_21b at 4aecf41. Release 2.2 is the commit tagged `v2.2`, 73d1c15. It adds
B1, whose figures are those of run release_b1 at cc35d09. Release 2.3 is the commit tagged `v2.3`, 5057230.
Its B1 figures are those of run release_b1_23 at 6bcdd26, and those of the scan mode on the
earlier levels come from run scan_timing at 9ff35a8. Release 2.4 is the commit tagged `v2.4`, bf089e8. Its B1
figures are those of run release_b1_24 at df5b02f, and the function figures of every level those
of run bench_24 at 7beb026.

## Building and testing

The test command is `make ci` (what `.ci/run` calls after installing pytest). It runs the reference
model's unit tests, the sign-off command's lock, design, bench, coverage and mutant checks on the
RTL, the flow from synthesis through global placement with its own checks and equivalence of the
netlist to the RTL, the early sign-off run on the placed design, and the floorplan target check,
then the same for stepping B0.

The other make targets (layout, steppings, hand-off views, spare maps, bench lists and planted
faults) are listed in the integration notes, section Make targets.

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
| `doc/` | the specification, interface, integration notes, verification plan, design review and spare maps |
| `rtl/` | SystemVerilog of the chip, one module per file, top `timpani` with its pad cells |
| `tb/` | the self-checking top-level testbench, its tests, and the scripts that run its lists and planted faults |
| `model/`, `tests/` | the bit-exact reference model, its tests, the case generator and the cases it wrote |
| `constraints/` | SDC by clock and interface, modes func, shift, capture and scan |
| `flow/`, `tools/`, `mk/`, `Makefile` | the layout scripts (OpenROAD commands), the tool settings and the make stages |
| `scripts/` | the project's own checks: floorplan and scan targets, spares and their map, bond-pad terminals, hand-off views, correlation, content stamps |
| `b0/flow/` | stepping B0's stage scripts where they differ from A0's: outline, repair and routing settings, clock gates, added spare gates and the spare flops' place in the chains |
| `b0/rtl/` | stepping B0's RTL: patches on the A2 copy of the RTL, one per module that the clock gates change |
| `signoff/`, `designs/` | the sign-off configurations of A0, A1, A2, B0, B1 and the 110 MHz grade, their design files, the locked limits and the pending list |
| `eco/` | the A1, A2 and B1 steppings' changes as RTL patches and database scripts, and their XOR reports |
| `runs/` | the run table, a record of each run that decided something, the recorded sign-off figures and the release history |
