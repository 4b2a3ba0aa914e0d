Stepping A2
===========

A2 is the metal-only stepping that lets the 110 MHz grade run with the controller of the 100 MHz
grade. Release 1.1 had judged the A1 masks at 9.09 ns (grade_110): every timing, layout and power
check passed, but run ``wide`` failed on the RTL and both netlists, because the padding slots after
each line and the four padding lines after the last one start every T = 8 core cycles while the
controller's words come every 8.8. A2 adds two ``CONTROL`` bits, ``padding_stretch`` and
``exact_period`` (Specification, section Stepping A2), built from placed spares by a script on A1's
routed database (``make eco-a2``). The whole run **release_a2** is ``make signoff-a2-run`` at
403ce23, recorded.

Change and review
-----------------

The plan went through a review before the change script was written (Design review, section
Stepping A2). It moved the spec in several places: the 11-in-20 launch pattern and its wider
window, the ready edges of the input port after each reset, and the bounds of the last rows. It
also proposed ``exact_period`` at 10 ns, which was not taken, because at 10 ns the rounding
recovers the true period from a measurement within one cycle of it.

The first bench at 9.09 ns then found every padding line one core cycle early with
``exact_period`` set. The register holds the period minus one, and the patch had loaded the line
timer minus one, where the timer at the first word of a line already reads the period minus one.
The fix loads the timer's own low bits, except where they are both 0: there the upper bits of the
rounded value are one lower, and the period comes out one cycle short, which the Interface now
allows for.

The first trial sign-off run on the A2 layout (``--only logic,layout,timing``) failed ``equiv``
and ``rtl`` on 149 registers::

    fail registers: 149 of 5334 registers' next states differ from the RTL: u_in_port.read_gray[0], ...

The RTL held the slot when the phase register was not 000, the script when bit 0 or bit 2 was
set. The two differ only in state 010, which the register never reaches, but the proof compares
next states from any state. The RTL now reads bits 0 and 2 as the script does. The same run
listed 151 registers under ``frozen`` whose logic changed: every register that the held ready
term reaches. They are excepted with their reason.

Gates and spares
----------------

``make eco-a2-gates`` (the report refuses A1's DEF as a changed one, and a limit one gate below
the total):

.. list-table::
   :header-rows: 1

   * - Change
     - Gates
     - Flops
     - Cells
   * - padding stretch
     - 18
     - 4
     - 7 nor2, 5 nand2, 5 mux2, 1 inv, 4 scan flops
   * - exact period
     - 8
     - 1
     - 4 mux2, 2 nand2, 2 nor2, 1 scan flop

The script finds the slot counter's ready term (two nets in A1, both gated), the ``CONTROL``
address decode and the period register's load enable by function or structure, and keeps the
reach rule itself: it skips any spare whose use would leave a cell with fewer than eight spare
gates or one spare flop within 100 um, and any spare whose tie cell would lose its last load. A
first try without that screening took three flops from the clusters beside the sequencer and left
121 cells without a spare flop in reach, and two tie cells with no load. With it,
``make eco-a2-spares`` passes with A1's 29 and A2's 31 spares counted as logic, and the fewest
spare gates in reach of any cell stays at 8, as in A0. The map is ``doc/spares/a2``.

Timing of the changed stages
----------------------------

``make eco-a2-timing``: worst setup slack at the slow corner of the paths that end at the
registers the used spares reach, on the change script's own extraction, in A1 and in A2 (ns).

.. list-table::
   :header-rows: 1

   * - Stage
     - A1, 10 ns
     - A2, 10 ns
     - A1, 9.09 ns
     - A2, 9.09 ns
   * - padding stretch (sequencer, FIFO read side, ``read_misc[3]``)
     - +4.843
     - +4.822
     - +3.933
     - +3.912
   * - exact period (period register, ``read_misc[4]``)
     - +6.534
     - +6.357
     - +5.624
     - +5.447

The same report on sign-off's parasitics of release_a2 gives +4.887 and +6.382 ns at 10 ns, and
+3.977 and +5.472 ns at 9.09 ns, within 65 ps of the script's own. The worst path of the padding
stretch stage runs from a FIFO entry through the held ready term to ``u_sequencer.col[2]``. The
change costs 21 ps there and 177 ps on the period register, far from the limit: the A2 masks keep
the grade's worst paths of A1 (output port, MAC accumulators), which the change does not touch.

Layers and proof
----------------

``make eco-a2-xor``: against A0, 0 differences on every layer below Metal1, and every metal
difference within reach of the 188 nets that A1 and A2 touched or the router moved. Against A1,
the differences lie on Metal1 to Metal5 and Via1 to Via4 (574, 3,079, 1,523, 595 and 205 pieces
of wire on Metal1 to Metal5), all at changed nets, and the rest is fill redrawn around them
(``eco/a2/xor_a0.rst``, ``eco/a2/xor_a1.rst``).

``make eco-a2-equivalence``: a copy of the A2 layout's netlist with the two data inputs of the
``CONTROL[4]`` read-back mux swapped ends with a counterexample (NOT-EQUIVALENT, exit 1); the A2
layout against the A2 RTL ends EQUIVALENT. The A1 self-test had ended INCONCLUSIVE. From 632c26d
it plants the same kind of wrong change on A1's ``STATUS[3]`` read-back mux, and it ended
NOT-EQUIVALENT in about 40 s. ``make eco-a2-equivalence`` ran again with the shared ``eco/plant.py``
and gave the same two verdicts.

Bench
-----

The bench gained runs for A2 and for the open items of release 1.0 (Verification, sections
Stepping A2 and Open items), and each A2 list holds twelve runs, some of which name two tests. At
10 ns the A2 list runs with both bits clear, at 9.09 ns with the 100 MHz controller's cadence and
both bits set, and the workload at 11 words in 20 cycles with ``exact_period``. ``make
bench-faults`` gave all 20 verdicts it must give: each of seven planted faults fails its run, and
the A1 RTL fails the A2 runs. Run ``wide`` at 9.09 ns, before and after:

.. list-table::
   :header-rows: 1

   * - RTL and setting
     - ``wide`` at 9.09 ns, two-cycle cadence
   * - A1 (grade_110)
     - fails, 3,603 misses, latency down to -723.88 core cycles
   * - A2, both bits set
     - passes, latency 97.72 to 109.96 core cycles (grade_a2)

Whole run
---------

``make signoff-a2-run`` (release_a2, ``--record -j 6``, 71 minutes, most of them in the DRC
deck)::

    PASS  gatesim      24 of 24 items passed, 1858 s
    PASS  lvs          25 of 25 items passed, 2204 s
    PASS  mutants      2 of 2 items passed, 3591 s
    OPEN  routing      5 of 6 items passed, 1316 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN timpani-a2 (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, record

The only open item is the bond-pad ``tool:`` row of A0 and A1, under ``timpani-a2``. The frozen check
finds nothing changed against A0's start but the excepted registers, and no name in the except list
without a change. Coverage is 99.0% of lines and 98.8% of branches, and all 50 mutants are caught.

.. list-table::
   :header-rows: 1

   * - Figure
     - release_a1
     - release_a2
   * - setup slack, worst (ns)
     - +0.373
     - +0.373
   * - hold slack, worst (ns)
     - +0.041
     - +0.041
   * - power, typical corner, workload (mW)
     - 46.73
     - 46.74
   * - static IR drop, VDD and VSS
     - 0.27% (A0)
     - 0.27% (3.28 mV), 0.24%
   * - synthesized cells of the patched RTL
     - 33,027
     - 33,128
   * - bench_pixel_cycles, bench_latency_cycles
     - 8, 102
     - 8, 102
   * - DRC, LVS
     - pass, pass
     - pass, pass

The A2 views (``make handoff BUILD=build/eco/a2`` and ``make handoff-110``) pass the view check,
and only ``timpani.func.sdc`` differs between the two periods.

The 110 MHz grade on A2
-----------------------

The grade's configuration names the A2 files. Its whole run **grade_a2** is ``make signoff-110``
at 69ba1ba on the A2 build of this machine (routed DEF ad1f1de5, as in release_a2), recorded, with
``-j 6``. It took 35 minutes, of which the DRC deck took 2,116 s::

    PASS  bench        17 of 17 items passed, 373 s
    PASS  coverage     3 of 3 items passed, 519 s
    OPEN  routing      5 of 6 items passed, 521 s
    PASS  ir           2 of 2 items passed, 577 s
    PASS  gatesim      24 of 24 items passed, 1461 s
    PASS  mutants      2 of 2 items passed, 1699 s
    PASS  drc          3 of 3 items passed, 2116 s
    OPEN  goals        2 of 3 items passed, 0 s
            fail bench_pixel_cycles: 9 (at most 8) [open: ...]
    figures: bench_pixel_cycles=9 bench_latency_cycles=109 synth_cells=33128 ... power_mw=50.322
             period_ns=9.09 setup_slack_ns=0.30419 hold_slack_ns=0.040911
    SIGNOFF OPEN timpani_110 (not signed off): 29 passed; open: routing, goals; not applicable: rebuilt, levels, record

Both open items are rows of the pending list: the bond-pad ``tool:`` row and ``bench_pixel_cycles``.
The partial run of the same configuration at 403ce23 (``--only function,logic,layout,timing``) had
given the same timing, power, coverage and bench results. The record replaced the A1 grade's
``timpani_110`` rows of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - grade_110 (A1)
     - grade_a2 (A2)
   * - setup slack, worst (ns)
     - +0.304 (typ, ``out_data[3]``)
     - +0.304 (typ, ``out_data[3]``)
   * - hold slack, worst (ns)
     - +0.041
     - +0.041
   * - bench
     - ``wide`` fails on the RTL and both netlists
     - twelve runs pass on the RTL, and on both netlists from every start; ``wide`` latency
       97.72 to 109.96 core cycles
   * - coverage, mutants
     - not measured
     - 99.0% lines, 98.8% branches; 50 of 50 caught
   * - power, typical corner (mW)
     - 49.31, workload at 12.5 Mpixel/s
     - 50.32, workload at 13.75 Mpixel/s (11 words in 20 cycles)
   * - static IR drop, VDD and VSS
     - 0.29% (3.50 mV)
     - 0.30% (3.55 mV), 0.25% (3.05 mV)
   * - synthesized cells, wire length
     - 33,027; 2.916 m
     - 33,128; 2.927 m
   * - bench_pixel_cycles, bench_latency_cycles
     - 9, 110
     - 9, 109
   * - DRC, LVS
     - pass, pass
     - pass, pass

``bench_pixel_cycles`` stays 9 against the goal of 8. At 11 words in 20 cycles the output follows
the controller's 8.0008 core cycles a word (the workload's mean output interval within lines
reads 8.0009), and the figure is the mean interval rounded up, the same definition in every configuration
(Verification, section Open items). It is a listed row of the grade.

The top-layer check retried
---------------------------

With sign-off 1.6d the ``tool:`` row was tried again on the A2 layout of 68c4d6d (run
retry_routing_a2: ``signoff run signoff/timpani_a2.toml --only routing -j 8``, 448 s). Excerpt of
its report::

    OPEN  routing      5 of 6 items passed, 448 s
            fail top_layer: 48 nets above Metal5: clk on TopMetal2 at 1576.000 2255.000 um,
            in_clk on TopMetal2 at 105.000 1220.000 um, in_data[0] on TopMetal2 at 105.000 562.000 um,
            in_data[10] on TopMetal2 at 105.000 1784.000 um, in_data[11] on TopMetal2 at
            105.000 1878.000 um and 43 more
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    figures: wire_length_um=2.9273e+06

The same 48 bond-pad terminals are reported as before, so the rows stay pending with their
``tool:`` reasons. The A0 and A1 layouts, whose pads and top metals are the same, were judged
with 1.6d in recheck_a0 and recheck_a1 (below), which report the same 48 nets.

Four-state padding run and the wrong cadence
--------------------------------------------

Two review findings had no run. For A2-9 (the phase register's reset), ``make eco-a2-xprop`` at
cac7f8c ran the netlists of the A2 RTL and of the A2 layout from all-X in four states at 9.09 ns,
through one 16 x 16 frame and its padding lines with ``CONTROL`` = 0x19. Both passed, each in a few
seconds. Its self-test, the same run on the layout's netlist with the reset of the phase flop
``phase0`` (``spare_218_flop``) tied off, failed as it must. The same verdicts came again at 3024a86, after the two four-state benches took
their pins from one include. The bench then got ``pipe_reset`` in the middle of the frame's second
padding line and a second frame after it, and at f9992ac both netlists passed again:
237 words of the first frame came out before the reset, and 256 words and one frame marker after
it. The output of the cac7f8c version::

    == four-state padding self-test: phase flop reset cut
    out_valid: unknown in 7558 cycles
    out_frame: unknown in 7558 cycles
    output words: 0 of 256, frame markers: 0
    == four-state padding: netlist of the patched RTL
    output words: 256 of 256, frame markers: 1
    padding x-propagation: PASS, every control output known through the frame and its padding lines
    == four-state padding: netlist of the A2 layout
    output words: 256 of 256, frame markers: 1
    padding x-propagation: PASS, every control output known through the frame and its padding lines

For A2-3 (``padding_stretch`` at a cadence it does not fit), the bench run ``wrongcadence`` of
01a1575 sets the bit at 10 ns with one word every two ``in_clk`` cycles over a 1024 x 16 frame.
Every word matched, and the last pixel came out 3,161.56 core cycles after its word, so the four
padding lines each ran about 740 cycles past the line period and each waited for the one before.
The same frame with the bit cleared lay at 100.01 to 104.01 core cycles. Fault
``padding_line_overlap``, which lets a padding line start over the previous one, gave 7,909 wrong
words from (12, 940) on.

``make bench-faults`` at 01a1575, in a build folder of its own, gave all 23 verdicts it must give in
30 minutes, most of them in the ten bench builds. Besides the earlier 20, fault
``padding_line_overlap`` failed ``wrongcadence``, the A2 RTL passed it, and the A1 RTL failed it
because its last pixel came out only 97.56 core cycles after its word::

    ok    A1           test=wrongcadence,a1,a2,period_ns=10       FAIL    4.9 s  MISS ... wrongcadence: the last pixel came out 97.56 core cycles after its word, within the bound
    ok    padding_line_overlap test=wrongcadence,a1,a2,period_ns=10 FAIL  3.9 s  MISS ... frame 0 (12, 940): word 0x0d3030c, expected 0x1df4e58
    ok    A2           test=wrongcadence,a1,a2,period_ns=10       PASS    2.5 s
    23 of 23 runs gave the verdict they must give

A0 and A1 judged again
----------------------

On this machine A0 and A1 were built again from the committed scripts (``make route``, then
``make eco-a1-route eco-a1-synth eco-a1-gds``), and their routed DEFs equal the released ones
(2b91ff2e, 6932a945); the A2 DEF equals release_a2's (ad1f1de5). Both were then judged again by
whole recorded runs with the release 1.2 bench.

The first A0 run (``make signoff-run`` at fc9bbc8) ended in SIGNOFF FAIL, because only
``make route`` had been run and the A0 GDS did not exist::

    ERROR drc          0 of 1 items passed, 16 s
            error run: files.gds: there is no file build/timpani/gds/timpani.gds
    SIGNOFF FAIL timpani (not signed off): 27 passed; failed: drc, lvs; open: routing; ...

``make gds`` built it (3.6 minutes) and the run was made again as recheck_a0.

**recheck_a1** (``make signoff-a1-run`` at 3024a86, 44 minutes with other jobs running) ended as
release_a1 did::

    PASS  bench        17 of 17 items passed, 342 s
    PASS  frozen       8 of 8 items passed, 250 s
    OPEN  routing      5 of 6 items passed, 754 s
    PASS  drc          3 of 3 items passed, 2733 s
    SIGNOFF OPEN timpani-a1 (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, record

Its 16 recorded figures are those of release_a1 to the last digit, so ``runs/signoff.csv`` did not
change.

**recheck_a0** (``make signoff-run`` at 737f024, 37 minutes) ended as release_a0 did, and its 16
recorded figures are release_a0's to the last digit::

    PASS  bench        17 of 17 items passed, 225 s
    OPEN  routing      5 of 6 items passed, 561 s
    PASS  drc          3 of 3 items passed, 2150 s
    SIGNOFF OPEN timpani (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, record

The project's own checks of A0 passed again on the same database, each after its self-test had
failed as it must (``make scan-sim xprop-sim spares-check routed-floorplan-check
pad-terminals-check keepout-check clock-check``): four chains of 1397, 1395, 1395 and 1393 flops,
every control output known after reset, 48 of 48 bond-pad terminals inside their pads, and the
floorplan, keep-out and clock checks.

Not run
-------

The A2 lists at other LANES (``make bench-lanes`` ran again at 5dd5078 and passed all 36 runs of
the released list). The new tests on the A0 and A1 RTL since the Resets table changed.
``wrongcadence`` on the netlists, at 9.09 ns, or with the 11-in-20 cadence and the bit set.
