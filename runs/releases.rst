Releases
========

Each release of timpani is kept here as it was written at its release, newest first, with its
targets against the figures of its whole runs. The Status section of release 2.0 gives every
level's verdict as it stood then. Release 2.0 is the commit 01db39d (tag ``v2.0``), and its
figures come from run release_b0 at 41f4052. The README carries the targets table and status of
the latest release.

Release 2.4
-----------

Release 2.4 mends two faults that no check of the project had shown. The core ring's north and
south sides stand 3 um apart on TopMetal2, each 10 um wide, where the kit asks for 5 um beside a
TopMetal2 line wider than 5 um over more than 50 um (TM2.bR). The kit's deck measures that rule
only from narrow lines to wide ones, and sign-off's DRC passed every layout. A new check of the
project's own, ``make wide-spacing-check`` and its steps at every level, measures wide lines
against each other too and finds the two places on A0, A1, A2 and B0 (known issues in the
README). B1 narrows the VDD sides to 8 um on their inner edge, with their 56 TopVia2 arrays a row
of cuts shorter (Specification, section Core ring spacing), and the whole run **release_b1_24**
(``make signoff-b1-run`` at df5b02f, recorded, routed DEF e65d49e6) gave SIGNOFF OPEN on the same
two ``tool:`` rows as release 2.3, with every other figure as before except the VDD drop, 0.25%
instead of 0.24%. The B1 XOR now counts a supply net whose special wiring changed, and B1's
frozen check no longer holds the top metals. The testbench's ``hardresets`` run now sets every
STATUS flag and DROP_COUNT, unread, before its ``rst_n`` in mid-line, since a flag that ``rst_n``
does not clear (``status_refused`` without its reset, say) had passed every run. The function
checks of every level ran again with it and pass (run bench_24 at 7beb026). Release 2.4 is the
commit tagged ``v2.4``, bf089e8. Its record is `runs/15_ring_spacing.rst <15_ring_spacing.rst>`__.

Release 2.3
-----------

Release 2.3 times ``scan_en``. The constraints held it by case analysis in every mode, so its
change between scan shift and capture, which reaches every scan enable and clock gate test
enable, was never checked. A fourth mode, scan, leaves it free in the tester's 0 to 12 ns window,
and every level's sign-off times it. Its hold misses on every released layout, since the
``scan_en`` tree is shorter than the clock tree, by up to 1.26 ns at slow on A0, A1 and A2 and
0.57 ns on B0; A0's layouts also miss setup to the input port's falling-edge flops by 0.30 ns
(runs scan_timing at 9ff35a8, listed in the pending list). B1 now delays ``scan_en`` at its root
through six spare gates (Specification, section Stepping B1), which leaves +0.444 ns of hold at
fast and +0.778 ns of setup at slow, and the whole run **release_b1_23** (``make signoff-b1-run`` at
6bcdd26, recorded) gave SIGNOFF OPEN, 29 passed, on
its two listed ``tool:`` rows alone. The B1 layout of this release therefore differs from
release 2.2's in metal. A0, A1, A2 and B0 keep their layouts, and their tester changes ``scan_en``
only while ``clk`` is stopped (Integration notes, section Production test). The hand-off views
carry the scan mode's SDC. The documents also state the controller's cadence within a line as
exact, the frame gap in the frame's last line period, the framing errors that ``run`` at 0 and
the soft resets leave out, ``STATUS.dropped`` at a saturated count, the padding's length after
``run`` is cleared, and a 10 ns minimum low time of ``rst_n``. Release 2.3 is the commit tagged
``v2.3``, 5057230. Its record is `runs/14_scan_enable.rst <14_scan_enable.rst>`__.

.. list-table:: Targets of B1 at release 2.3 (run release_b1_23 at 6bcdd26, B0 in parentheses)
   :header-rows: 1

   * - Target (specification)
     - B1 measured (B0)
     - Run
     - Commit
     - Met
   * - power on the released workload at 10 ns, at most 37.5 mW
     - 34.44 mW (34.44): registers 12.87, clock tree and gates 5.84, pads 8.78, SRAMs 3.88, other logic 3.07
     - release_b1_23
     - 6bcdd26
     - yes
   * - ``clk`` 10 ns at slow_1p08V_125C, 5% OCV, 0.3 ns setup uncertainty, every mode
     - setup slack +0.424 ns worst over func, shift, capture and scan (+0.424); the B1 logic's worst +1.879 ns at slow, ``product[19]``; ``scan_en`` +0.778 ns at slow in the scan mode (+3.261)
     - release_b1_23
     - 6bcdd26
     - yes
   * - hold 0.05 ns uncertainty, at fast too
     - +0.052 ns worst (+0.051 outside the scan mode); the B1 logic's worst +0.256 ns at fast, ``product[18]``; ``scan_en`` +0.444 ns at fast, +1.885 at slow (B0 misses by 0.376 and 0.566)
     - release_b1_23
     - 6bcdd26
     - yes
   * - port budgets, clock slew and skew at port registers
     - all pass, as B0
     - release_b1_23
     - 6bcdd26
     - yes
   * - throughput: one pixel every 8 cycles
     - ``bench_pixel_cycles`` 8
     - release_b1_23
     - 6bcdd26
     - yes
   * - latency at most 160 core cycles, pad to pad
     - ``bench_latency_cycles`` 102
     - release_b1_23
     - 6bcdd26
     - yes
   * - function of B0 with the temporal bypass and frame-done flag
     - the twelve runs of B1's list, with ``bypass`` and ``framedone``, pass on the RTL and both netlists (17 of 17 items, gatesim 24 of 24; ``make bench-faults`` gave 42 of 42 verdicts on the same RTL at release 2.2); gate activity 9 of 9 runs (``make b1-gates``)
     - release_b1_23
     - 6bcdd26
     - yes
   * - layout equal to the RTL
     - the B1 layout and the synthesized B1 netlist are each proved EQUIVALENT to the B1 RTL (``make eco-b1-equivalence``, ``b1-synth-equivalence``), and sign-off's ``rtl`` check passes; sign-off's ``equiv`` leaves two lane-multiplier registers undecided against the resynthesized RTL (``tool:`` row)
     - release_b1_23
     - 6bcdd26
     - open, ``tool:``
   * - coverage 90%, mutants
     - 99.0% lines, 98.7% branches; 30 of 30 mutants, 19 of 20 in control logic (B0's survivor)
     - release_b1_23
     - 6bcdd26
     - yes (survivor listed in Verification)
   * - metal-only: nothing below Metal1 changes, no cell added, moved or resized, 30 gates a change
     - XOR against B0 clean below Metal1; 0 cells added, removed, resized or moved, 127 nets routed again; temporal bypass 17 gates and 1 flop, frame done 17 gates and 2 flops, scan enable hold 6 gates
     - ``make eco-b1``, release_b1_23
     - 6bcdd26
     - yes
   * - core 1.3:1 at 53% utilization; die at most 6,721,300 um²; keep-out a fifth of the core's shorter side in the south-east corner
     - B0's cells and outline: core 2127.84 x 1636.74 um at 52.0%, die 2848 x 2360 um = 6,721,280 um², keep-out 327.35 um square
     - release_b1_23, floorplan check
     - 6bcdd26
     - yes
   * - signals on Metal1 to Metal5
     - every signal wire on Metal5 or below (2,017,330 shapes); the check also reports the bond pads' own pins (``tool:`` row as B0)
     - release_b1_23, floorplan check
     - 6bcdd26
     - open, ``tool:``
   * - static IR drop within 3% per rail
     - 0.24% VDD, 0.16% VSS
     - release_b1_23
     - 6bcdd26
     - yes
   * - DRC (no waiver), LVS, density
     - 0 markers outside the kit's black boxes; LVS passes
     - release_b1_23
     - 6bcdd26
     - yes
   * - spares: 8 gates and 1 flop within 100 um of every cell
     - 2,218 spares left (5.29%); every cell keeps 9 gates and a flop in reach; no mux2 left beside the filter's product registers
     - spare check and map (``doc/spares/b1``)
     - d2917fd
     - yes
   * - scan
     - four chains shift through all 5,586 flops, through the ``scan_en`` delay chain; four-state reset passes on both B1 netlists
     - own checks
     - d2917fd
     - yes

Release 2.2
-----------

Release 2.2 adds stepping B1, a metal-only respin of B0 made from B0's spare cells by a script on
B0's released routed database (Specification, section Stepping B1). ``CONTROL[5]``
(``temporal_bypass``) makes the recursive filter take the denoised value alone, and ``STATUS[5]``
(``frame_done``) tells software that a frame's last word has left and no slot remains (Interface,
sections Temporal bypass and Frame end). Each change takes 17 spare gates, the bypass one spare flop
and the flag two. Nothing below Metal1 differs from B0, no cell is added, moved or resized, and
the B1 layout is proved equivalent to the B1 RTL. The plan was reviewed after the change script
had run (Design review, section Stepping B1), and its eight findings changed the Interface's text
and the build rules, not the logic. The bench gained the runs ``bypass`` and ``framedone`` and four
planted faults, the reference model the bypass, and CI runs the function checks of A0, B0 and B1
side by side (14 minutes on a clean clone at ba0e3c4). The whole run **release_b1** (``make
signoff-b1-run`` at cc35d09, recorded) is open on two ``tool:`` rows only, the bond-pad terminals
of every level and sign-off's ``equiv``, which leaves two lane-multiplier registers undecided
against the resynthesized RTL. A0, A1, A2 and B0 keep their routed DEFs (2b91ff2e, 6932a945,
ad1f1de5, 8a6b8f2b); A2's change ran again after its reach bookkeeping moved into a shared script.
Release 2.2 is the commit tagged ``v2.2``, 73d1c15. Its record is `runs/13_stepping_b1.rst <13_stepping_b1.rst>`__.

.. list-table:: Targets of B1 at release 2.2 (run release_b1 at cc35d09, B0 in parentheses)
   :header-rows: 1

   * - Target (specification)
     - B1 measured (B0)
     - Run
     - Commit
     - Met
   * - power on the released workload at 10 ns, at most 37.5 mW
     - 34.44 mW (34.44): registers 12.87, clock tree and gates 5.84, pads 8.78, SRAMs 3.88, other logic 3.07
     - release_b1
     - cc35d09
     - yes
   * - ``clk`` 10 ns at slow_1p08V_125C, 5% OCV, 0.3 ns setup uncertainty, every mode
     - setup slack +0.424 ns worst (+0.424); the new logic's worst +1.884 ns at slow, ``product[19]``
     - release_b1
     - cc35d09
     - yes
   * - hold 0.05 ns uncertainty, at fast too
     - +0.051 ns worst (+0.051); the new logic's worst +0.254 ns at fast, ``product[18]``
     - release_b1
     - cc35d09
     - yes
   * - port budgets, clock slew and skew at port registers
     - all pass, as B0
     - release_b1
     - cc35d09
     - yes
   * - throughput: one pixel every 8 cycles
     - ``bench_pixel_cycles`` 8
     - release_b1
     - cc35d09
     - yes
   * - latency at most 160 core cycles, pad to pad
     - ``bench_latency_cycles`` 102
     - release_b1
     - cc35d09
     - yes
   * - function of B0 with the temporal bypass and frame-done flag
     - the twelve runs of B1's list, with the new ``bypass`` and ``framedone``, pass on the RTL and both netlists (17 of 17 items, gatesim 24 of 24); ``make bench-faults`` 42 of 42 verdicts, with four planted faults of B1; gate activity 9 of 9 runs (``make b1-gates``)
     - release_b1
     - cc35d09
     - yes
   * - layout equal to the RTL
     - the B1 layout and the synthesized B1 netlist are each proved EQUIVALENT to the B1 RTL (``make eco-b1-equivalence``, ``b1-synth-equivalence``), and sign-off's ``rtl`` check passes; sign-off's ``equiv`` leaves two lane-multiplier registers undecided against the resynthesized RTL (``tool:`` row)
     - release_b1
     - cc35d09
     - open, ``tool:``
   * - coverage 90%, mutants
     - 99.0% lines, 98.7% branches; 30 of 30 mutants, 19 of 20 in control logic (B0's survivor)
     - release_b1
     - cc35d09
     - yes (survivor listed in Verification)
   * - metal-only: nothing below Metal1 changes, no cell added, moved or resized, 30 gates a change
     - XOR against B0 clean below Metal1; 0 cells added, removed, resized or moved, 119 nets rerouted; temporal bypass 17 gates and 1 flop, frame done 17 gates and 2 flops
     - ``make eco-b1``, release_b1
     - cc35d09
     - yes
   * - core 1.3:1 at 53% utilization; die at most 6,721,300 um²; keep-out a fifth of the core's shorter side in the south-east corner
     - B0's cells and outline: core 2127.84 x 1636.74 um at 52.0%, die 2848 x 2360 um = 6,721,280 um², keep-out 327.35 um square
     - release_b1, floorplan check
     - cc35d09
     - yes
   * - signals on Metal1 to Metal5
     - every signal wire on Metal5 or below; the check also reports the bond pads' own pins (``tool:`` row as B0)
     - release_b1, floorplan check
     - cc35d09
     - open, ``tool:``
   * - static IR drop within 3% per rail
     - 0.24% VDD, 0.16% VSS
     - release_b1
     - cc35d09
     - yes
   * - DRC (no waiver), LVS, density
     - 0 markers outside the kit's black boxes; LVS passes
     - release_b1
     - cc35d09
     - yes
   * - spares: 8 gates and 1 flop within 100 um of every cell
     - 2,224 spares left (5.31%); every cell keeps 9 gates and a flop in reach; no mux2 left beside the filter's product registers
     - spare check and map (``doc/spares/b1``)
     - cc35d09
     - yes
   * - scan
     - four chains shift through all 5,586 flops, the three new flops in their places; four-state reset passes on both B1 netlists
     - own checks
     - cc35d09
     - yes

Release 2.1
-----------

Release 2.1 changes no stepping: the routed DEFs of A0, A1, A2 and B0 are the released ones. The
bench now sees B0's clock gates. A counter bound onto every gate cell holds each gate's open
cycles to what its group loads for the slots and SPI accesses sent, so a gate that opens too
often fails a run (Verification, section Stepping B0). The Verification document's open items
were taken in turn: a run that tells the first ``exact_period`` version from the released one,
a frame dropped before a ready edge, each later test of a run at its own ``in_clk`` phase, the
drift no longer counted twice, a read cut while the 16th ``spi_sclk`` clock is high, a two-sided
bound on ``DROP_COUNT`` at overflow, ``CONTROL[3]`` and ``CONTROL[4]`` changed alone, and
``make bench-lanes`` on every list. Items that could not be closed stay listed there with their
reasons. Every level's function checks ran again with that bench (runs bench21b_a0 to
bench21b_b0), and B0 had a whole recorded run, release_b0_21b at 4aecf41, with the same verdict and
figures as release_b0. The B0 run record now names the worst path of every mode and corner, and
the integration notes explain the two warnings that the Liberty views log. Its record is
`runs/12_release_2_1.rst <12_release_2_1.rst>`__.

Release 2.0
-----------

Release 2.0 adds stepping B0, an all-layer stepping with A2's function, registers, pins and pad
positions (Specification, section Stepping B0). A power analysis of A0 by register group (run
power_a0) showed two thirds of the power in the clock tree and the registers, with most datapath
registers loading once a slot, one cycle in eight, or only while the pipeline is busy. B0 puts
them behind 75 clock gates that open only in their load cycles. Its RTL is the A2 RTL with the
patches of ``b0/rtl``, and its layout the main flow with the settings of ``b0/flow`` (``make
signoff-b0``), in A0's outline and pad ring. The plan was reviewed first (doc/design_review.rst,
section Stepping B0). The whole run **release_b0** (``make signoff-b0`` at 41f4052, recorded) judges
B0 against A0's limits and the power goal of 37.5 mW. Its record is
`runs/11_stepping_b0.rst <11_stepping_b0.rst>`__.

.. list-table::
   :header-rows: 1

   * - Target (specification)
     - B0 measured
     - Run
     - Met
   * - power on the released workload at 10 ns, at most 37.5 mW (A0 46.76)
     - 34.44 mW: registers 12.87, clock tree and gates 5.82, pads 8.78, SRAMs 3.88, other logic 3.09
     - release_b0
     - yes
   * - ``clk`` 10 ns at slow_1p08V_125C, 5% OCV, 0.3 ns setup uncertainty, every mode
     - setup slack +0.424 ns worst over func, shift and capture and the three corners (A0 +0.373)
     - release_b0
     - yes
   * - hold 0.05 ns uncertainty, at fast too
     - +0.051 ns worst (A0 +0.041)
     - release_b0
     - yes
   * - port budgets, clock slew and skew at port registers
     - all pass, as A0
     - release_b0
     - yes
   * - function of A2, register for register
     - A2's twelve bench runs pass on the RTL and both netlists (17 of 17 items, gatesim 24 of 24); equivalence of layout and RTL; ``bench_pixel_cycles`` 8, ``bench_latency_cycles`` 102
     - release_b0
     - yes
   * - coverage 90%, mutants
     - 99.0% lines, 98.7% branches; 29 of 30 mutants caught (2 proved equivalent, 1 set aside), 19 of 20 in control logic
     - release_b0
     - yes (survivors listed in Verification)
   * - core 1.3:1 at 53% utilization; die at most 6,721,300 um²; keep-out a fifth of the core's shorter side in the south-east corner
     - A0's core 2127.84 x 1636.74 um at 52.0%, die 2848 x 2360 um = 6,721,280 um², keep-out 327.35 um square, pads in A0's order and places
     - release_b0, floorplan check
     - yes
   * - signals on Metal1 to Metal5
     - every signal wire on Metal2 to Metal5 (2,014,466 shapes); the check also reports the bond pads' own pins (``tool:`` row as A0)
     - release_b0, floorplan check
     - open, ``tool:``
   * - static IR drop within 3% per rail
     - 0.24% VDD, 0.16% VSS
     - release_b0
     - yes
   * - DRC (no waiver), LVS, density
     - 0 markers outside the kit's black boxes; LVS passes
     - release_b0
     - yes
   * - spares: 2% of instances, 8 gates and 1 flop within 100 um of every cell; no cell left at exactly eight
     - 5.39% (2,261); every cell has 9 gates and a flop in reach; every spare flop on a free-running clk leaf
     - release_b0, spare check and map
     - yes
   * - scan and clock gating
     - four chains shift through all 5,586 flops; 75 new clock gates, test enable ``scan_en``; four-state reset passes
     - release_b0 own checks
     - yes

Releases and their commits (tags don't travel with the branch, so the hashes stand here): release
1.0 at d54b066 (tag ``v1.0``), release 1.1 at c9eef72 (``v1.1``), release 1.2 at 01f0346 (``v1.2``), and
release 2.0 at the commit that adds this section's figures.

Status
~~~~~~

**B0** is **not signed off** for the same reason as A0 only: run release_b0 (at 41f4052) ended in
SIGNOFF OPEN with 29 checks passing and the only open item the listed ``tool:`` row of the top
layer under ``timpani_b0``, whose 48 nets are the bond pads' port terminals as in A0. Its power is
34.44 mW against the goal of 37.5 mW (A0 46.76), and the project's own checks all passed on the
same database: scan shift through the four chains, four-state reset, spares with nine gates in
reach, the routed floorplan and keep-out, the bond-pad terminals, the clock tree, the gated clock
report and the proof of the netlist. Its hand-off views and spare map were built from that layout
(``make b0-handoff``, ``make b0-spare-map``; ``doc/spares/b0``). The first whole attempt (at 773cd46)
failed on the RTL reader, two DRC markers and the scan shift; the run record says what changed.
On this machine A0, A1 and A2 were built again with routed DEFs equal to the released ones
(2b91ff2e, 6932a945, ad1f1de5), A0 once more after the last change to the shared flow scripts; their
whole runs and the grade's were not repeated in this release, and ``make signoff``, which now ends
with ``signoff-b0``, was not run whole.

**A0** is **not signed off**: run release_a0 ended in SIGNOFF OPEN with 29 checks passing, and the
only open item is the ``tool:`` row ``routing:top_layer`` in `signoff/pending <../signoff/pending>`__. The
check reports the 48 signal nets at their bond pads on TopMetal2: each reported shape is a port
terminal inside its own bond pad, whose pin the kit draws on every layer up to TopMetal2, and no
signal wire of the layout lies above Metal5. The project's floorplan check holds every signal wire
to Metal1 to Metal5 in its stead (and refuses a planted TopMetal1 wire), and ``make
pad-terminals-check`` lists the 48 terminals with the bond pad around each. The project's own
checks all passed on the same database: scan shift through the four chains, four-state reset,
spares, floorplan and keep-out, and the clock trees. Run recheck_a0 (at 737f024, on a rebuild
whose routed DEF is the released one) judged A0 again with the release 1.2 bench: the same
verdict and 16 recorded figures equal to release_a0's, and the project's own checks passed again.

**A1** is **not signed off** for the same reason only: run release_a1 ended in SIGNOFF OPEN with
30 checks passing (frozen included: no cell added, removed, resized or moved) and the same
``tool:`` row, under the A1 configuration's name. Its own steps all passed: 15 gates for the blend
index and 13 gates and a flop for the flag, the index stage at 3.61 ns of slack (6.98 ns in A0),
0 differences on every layer below Metal1, equivalence of the A1 layout to the patched RTL, the
four A1 bench runs (refused by the A0 RTL), the floorplan targets and bond-pad terminals of the A1
layout, and the spare check with the used spares counted as logic. Run recheck_a1 (at 3024a86,
on a rebuild whose A1 DEF is the released one) judged A1 again with the release 1.2 bench: the same
verdict and 16 recorded figures equal to release_a1's. Since 632c26d the A1 equivalence self-test
plants a wrong change and ends with a counterexample, as A2's does.

**A2** is **not signed off** for the same reason only: run release_a2 ended in SIGNOFF OPEN with
30 checks passing and only the ``tool:`` row under ``timpani-a2``. Its own steps all passed: gate
count, stage timing at 10 and 9.09 ns on both extractions, XOR against A0 and A1, equivalence
with its planted-fault self-test, the bench lists and planted faults (``make eco-a2-bench``,
``make bench-faults``), the four-state run through the padding lines (``make eco-a2-xprop``),
floorplan and bond-pad terminals, and the spare check. The routing group,
retried with sign-off 1.6d on the layout of 68c4d6d (run retry_routing_a2), reports the same 48
bond-pad terminals, so the row stays.

**The 110 MHz grade on A2** is **not signed off**: run grade_a2 ended in SIGNOFF OPEN with 29
checks passing and two listed rows open under ``timpani_110``, the same ``tool:`` row and
``bench_pixel_cycles`` (9 against 8, from the rounding up of the controller's 8.0008 cycles a word at
11 words in 20 ``in_clk`` cycles; Verification, section Open items).

**The 110 MHz grade on A1** (release 1.1) is **not signed off**: run grade_110 ended in SIGNOFF OPEN with every
timing, layout and power check passing at 9.09 ns, and open only on the rows of
`signoff/pending <../signoff/pending>`__ under ``timpani_110``. Beside the same ``tool:`` row as A1, they
come from one cause. The released bench's controller sends a word every two ``in_clk`` cycles,
8.8 core cycles at 9.09 ns, while the padding lines after a frame's last line start a slot every
8 core cycles, so the last four rows of a 1024-pixel frame leave before the times that the
Interface extrapolates for their input words. Run ``wide`` fails on the RTL and on both netlists,
coverage and mutants are therefore not measured, and the workload's output follows its input at
9 cycles a word. The masks and the bench stay as released for the grade. The Interface now asks
the grade's controller for 11 words in every 20 ``in_clk`` cycles, which a probe outside the
committed bench ran at 8.0009 cycles a word with every word matching. The run record describes
the metal-only fix that would make the padding follow the slower cadence instead.

Closed in release 1.1: the core period in one place, the grade's configuration and run, its
hand-off views (only the functional SDC differs from A1's), the change script's own extraction (its
index report now reads 3.553 ns against 3.562 in the same timer on sign-off's parasitics, and
sign-off's 3.608 ns on another path), and the correlation table's earlier column rebuilt from commit
a26f850.

Closed in release 1.2: the runs of review findings A2-9 (a four-state run through the padding
lines with ``padding_stretch`` set, ``make eco-a2-xprop``) and A2-3 (``padding_stretch`` at the wrong
cadence over a whole frame, bench run ``wrongcadence`` in ``make bench-faults``), each seen to fail on
a planted fault, and an A1 equivalence self-test that ends with a counterexample.

Closed in release 1.0: the DRC (whole deck, 0 markers, after the fill was
snapped to the 5 nm grid), the clock pin slew, the recorded run, the A1 script by query (no
synthesized names), its equivalence to the patched RTL, the per-layer XOR, the spare map, the
hand-off views of both steppings with a check of the views, and a flow whose post-route timing
agrees with sign-off's within 14 ps in every mode and corner (`runs/correlation.rst <correlation.rst>`__).

Known weaknesses: the spare reach rule has no margin in A0, A1 and A2 (134 cells have exactly
eight spare gates within 100 um, kept so by A2; B0 has nine or more everywhere); B0's gating is tested only by A2's locked bench, which cannot see a gate that opens too often (Verification, section Stepping B0); the A1 blend-index change took mux2 up to about 400 um from its stage rather than
the six placed beside it (the stage keeps 3.61 ns of slack at sign-off); the 10 pF board load lies above the output
pad's Liberty limit, inside its delay tables; the flow's timer and sign-off's differ by 46 ps on
the A1 index stage with the same parasitics (two slow nets that the change made); the A1 grade's
power came from a workload fed at 12.5 Mpixel/s (grade_a2 on A2 feeds 13.75); the bench's window
at 9.09 ns (2(j+1) cycles early for the padding rows) also admits the first, wrong exact-period
patch, so the bench alone no longer tells the two apart; the A2 lists run only a few seconds
under the bench's 40 s; the remaining items of doc/verification.rst (section Open items).

**RTL freeze.** The RTL and the floorplan's outline are frozen, and the die area is a sign-off goal.
With the 1.98 mm² of the two SRAM columns with their 40 um halos and the keep-out square of a fifth
of the core height, 53% utilization gives a core of 2127.84 x 1636.74 um (1.3:1) and a die of 2848 x
2360 um with the pad ring, bond pads and seal ring (Specification, sections Floorplan and RTL
freeze).

Release 1.2
-----------

Release 1.2 adds stepping A2 (Specification, section Stepping A2). Two new ``CONTROL`` bits,
``padding_stretch`` and ``exact_period``, let the padding slots and padding lines follow the
100 MHz controller's word period of 8.8 core cycles at 9.09 ns, the case that failed the A1 grade.
Both reset to 0, so an A2 part whose software never writes them runs as A1. The change is
``eco/a2/apply.tcl`` on A1's routed database (``make eco-a2``), from 26 spare gates and 5 spare flops
found by query, with the reach rule kept. The plan was reviewed first (doc/design_review.rst,
section Stepping A2). The whole run **release_a2** (``make signoff-a2-run`` at 403ce23, recorded)
judges A2 at 100 MHz against A0's limits, and the whole run **grade_a2** (``make signoff-110`` at
69ba1ba, recorded) judges the same A2 build at 9.09 ns against the grade's limits. From this
release the 110 MHz grade is a bin of the A2 masks and A1 stays a 100 MHz part. On a new machine
A0, A1 and A2 were built again with routed DEFs equal to the released ones, and the whole recorded
runs **recheck_a0** (at 737f024) and **recheck_a1** (at 3024a86) judged A0 and A1 again with this
release's bench: the same verdicts and the same recorded figures as in release 1.0. The record is
`runs/10_stepping_a2.rst <10_stepping_a2.rst>`__. The release commit is tagged ``v1.2``.

.. list-table::
   :header-rows: 1

   * - Target
     - Measured
     - Run
     - Met
   * - A2 at 10 ns: setup 0.3 ns uncertainty, 5% OCV; hold 0.05 ns
     - +0.373 ns and +0.041 ns, as A1
     - release_a2
     - yes
   * - A2: each change within 30 gates, metal only, no cell added, moved or resized
     - padding stretch 18 gates and 4 flops, exact period 8 gates and 1 flop; frozen check clean against A0; XOR against A0: 0 differences below Metal1
     - release_a2, ``make eco-a2`` on its A2 build
     - yes
   * - A2 equal to the patched RTL
     - EQUIVALENT, after a planted wrong change ended NOT-EQUIVALENT; sign-off's ``equiv`` and ``rtl`` pass
     - ``make eco-a2-equivalence``, release_a2
     - yes
   * - spares: 8 gates and 1 flop within 100 um of every cell
     - holds with A1's 29 and A2's 31 spares as logic; fewest gates in reach 8
     - ``make eco-a2-spares``
     - yes
   * - A2 bench, coverage 90%, mutants
     - twelve runs pass (released tests and five new ones); 99.0% lines, 98.8% branches; 50 of 50 mutants caught
     - release_a2
     - yes
   * - A2 DRC, LVS, IR drop 3%, power (reported)
     - pass, pass, 0.27%; 46.74 mW
     - release_a2
     - yes
   * - grade on A2, ``clk`` 9.09 ns: setup, hold
     - +0.304 ns (typ, output port), +0.041 ns
     - grade_a2
     - yes
   * - grade on A2: bench at the 100 MHz controller's cadence with both bits
     - twelve runs pass on the RTL and both netlists; run ``wide`` passes (latency 97.7 to 110.0, A1: 3,603 misses); coverage 99.0% and 98.8%, 50 of 50 mutants
     - grade_a2
     - yes
   * - grade: latency at most 160 core cycles
     - ``bench_latency_cycles`` 109
     - grade_a2
     - yes
   * - grade: one pixel every 8 cycles
     - ``bench_pixel_cycles`` 9: at 11 words in 20 cycles the output follows the controller's 8.0008 cycles a word, and the figure rounds up
     - grade_a2
     - open (listed)
   * - grade: power at 13.75 Mpixel/s, IR drop
     - 50.32 mW; 0.30% (3.55 mV)
     - grade_a2
     - yes
   * - grade: DRC, LVS, signal layers
     - pass, pass; the ``tool:`` row as A0
     - grade_a2
     - yes, except the ``tool:`` row

Release 1.1
-----------

Release 1.1 adds the 110 MHz speed grade of the A1 masks. Nothing of the layout changes: the
constraints take the core period from ``CLK_PERIOD`` (10 ns unless set), ``signoff/timpani_110.toml``
judges A1's own files with it at 9.09 ns against the grade's locked limits, and ``make signoff-110``
runs it on the A1 build of ``make signoff-a1``. On a new machine A0 and A1 were built again at
5966ff4: the routed A0 DEF is the release's, and the A1 DEF equals the one that release 1.0's
scripts build (at 77b4000, on the same machine); their constraints read exactly as in release 1.0 in
every mode (``make sdc-unchanged``), and sign-off's timing of both repeats the recorded figures. The
whole run **grade_110** ran at 2c84134 on that A1 database, recorded. Its record is
`runs/09_speed_grade.rst <09_speed_grade.rst>`__. The release commit is tagged ``v1.1``.

.. list-table::
   :header-rows: 1

   * - Target of the grade (specification)
     - Measured
     - Run
     - Met
   * - ``clk`` 9.09 ns at slow_1p08V_125C, 5% OCV, 0.3 ns setup uncertainty
     - setup slack +0.304 ns worst (output port, typical corner), +0.315 ns at slow; MAC accumulators +0.688, SRAM reads +0.786
     - grade_110
     - yes
   * - ``out_clk`` 36.36 ns, output 8 ns per edge into 10 pF
     - all port paths pass; the output port sets the limit, so these masks meet 8.79 ns and no shorter
     - grade_110
     - yes
   * - hold 0.05 ns uncertainty, at fast too
     - +0.041 ns worst (fast, an SRAM data pin), as at 100 MHz
     - grade_110
     - yes
   * - throughput: one pixel every 8 cycles (13.75 Mpixel/s)
     - ``bench_pixel_cycles`` 9: the bench's controller sends every 80 ns, 8.8 cycles at 9.09 ns, and the output follows it; a probe outside the committed bench at the grade's cadence measured 8
     - grade_110
     - open (bench)
   * - latency at most 160 core cycles
     - ``bench_latency_cycles`` 110; run ``wide`` fails: its last four rows leave ahead of their extrapolated input words at the bench's 80 ns cadence
     - grade_110
     - open (bench)
   * - static IR drop within 3% per rail
     - 0.29% (3.5 mV) at the grade's power
     - grade_110
     - yes
   * - power (reported)
     - 49.3 mW at typical, workload at 9.09 ns with its input at 12.5 Mpixel/s
     - grade_110
     - 
   * - die area, signal layers, DRC, LVS, frozen masks
     - as A1; the A1 layout judged unchanged
     - grade_110
     - yes, except the ``tool:`` row

Release 1.0
-----------

Release 1.0 is made from one clean clone with an empty build folder. ``make signoff`` rebuilt A0 from
the RTL to GDS at commit f75c004, ran the whole sign-off with ``--record`` (run **release_a0**) and
the project's own checks; ``make signoff-a1 spare-map`` then ran on that same A0 database (the A1
build at e27f0f2 and the A1 run at 226d0b5, whose A0 inputs are those of f75c004): the change
script, its own checks, the bench and the whole A1 sign-off (run **release_a1**). Their records are
`runs/07_closure.rst <07_closure.rst>`__ and `runs/08_a1_release.rst <08_a1_release.rst>`__, and
``runs/signoff.csv`` holds the recorded figures of both. The release commit is tagged ``v1.0``.

.. list-table::
   :header-rows: 1

   * - Target (specification)
     - Measured
     - Run
     - Met
   * - ``clk`` 10 ns at slow_1p08V_125C, 5% OCV, 0.3 ns setup uncertainty
     - setup slack +1.225 ns in func, +0.373 ns worst over func, shift and capture
     - release_a0
     - yes
   * - hold 0.05 ns uncertainty, at fast too
     - hold slack +0.041 ns worst (fast, an SRAM data pin), +0.102 ns at slow
     - release_a0
     - yes
   * - port budgets (input 2 to 8 ns, output 8 ns into 10 pF, SPI 28 ns, scan 12 ns)
     - all port paths pass, and the registers on port paths meet the clock check's skew bound
     - release_a0
     - yes
   * - throughput: one pixel every 8 cycles
     - ``bench_pixel_cycles`` 8
     - release_a0
     - yes
   * - latency at most 160 core cycles, pad to pad
     - ``bench_latency_cycles`` 102 at LANES = 27; 121 to 128 at LANES = 18 and 24
     - release_a0; ``make bench-lanes`` at 65bb66b
     - yes
   * - about 33,000 cells at LANES = 27 (planned size as corrected: the estimate of about 31,000 cells fits LANES = 24, whose nine-cycle slot stretches the word period to twelve cycles and misses the throughput goal; 27 is the requirements' lane count and the smallest that keeps one pixel every eight cycles)
     - 33,075 synthesized cells; 31,314 logic cells and 43,639 placed instances after layout
     - release_a0
     - yes
   * - core 1.3:1 at 53% utilization after SRAMs, halos and keep-out; die at most 6,721,300 um²
     - core 2127.84 x 1636.74 um, die 2848 x 2360 um = 6,721,280 um²
     - release_a0
     - yes
   * - signals on Metal1 to Metal5
     - every signal wire (2,073,574 shapes); the check also reports the bond pads' own pins (``tool:`` row)
     - release_a0, floorplan check
     - open, ``tool:``
   * - static IR drop within 3% per rail
     - 0.27% (3.29 mV)
     - release_a0
     - yes
   * - spares: 2% of instances, 8 gates and 1 flop within 100 um of every cell
     - A0 5.02% (2,193 spares); A1 4.95% after its changes took 29; the reach rule holds in both
     - spare map of the release run
     - yes
   * - A1: each change within 30 gates, metal only, XOR-clean below Metal1
     - 15 gates; 13 gates and 1 flop; 0 differences on every layer below Metal1
     - release_a1 steps
     - yes
   * - DRC (no waiver), LVS
     - 0 markers outside the kit's black boxes; LVS passes
     - release_a0
     - yes
   * - coverage 90% of lines and branches; mutants
     - 99.5% and 99.4%; all mutants caught
     - release_a0
     - yes
   * - power (reported)
     - 46.8 mW at typical with the workload's activity
     - release_a0
     - 
