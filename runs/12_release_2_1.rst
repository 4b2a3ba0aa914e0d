Release 2.1: the new bench at every level
==========================================

Release 2.1 changes no stepping. The routed DEFs of A0, A1, A2 and B0 are the released ones
(sha256 beginning 2b91ff2e, 6932a945, ad1f1de5 and 8a6b8f2b). What changed is the bench: the gate
activity check of B0 (Verification, section Stepping B0), later tests of a multi-test run at their
own ``in_clk`` phase, the padding-row bound taken from the Interface, ``exactperiod``,
``controlbits``, a fourth cut of ``cutread``, a two-sided bound on ``DROP_COUNT`` at overflow, and
a frame that ``readyedges`` must see dropped (Verification, section Open items). Every level was
judged again with that bench, and B0 had a whole recorded run.

Bench items at every level
--------------------------

Each level ran sign-off's function checks alone, with its own output folder: ``signoff run
signoff/NAME.toml --only lock,design,bench,coverage,mutants,gatesim -j 4 --out
build/bench21/NAME`` (sign-off 1.6d, 23 December 2026). The first set, bench21_a0 to bench21_b0,
ran on the tree of e3a61f1, and every check passed at every level:

.. list-table::
   :header-rows: 1

   * - Run
     - Level, RTL
     - Bench (simulation s)
     - Gate-level
     - Lines / branches (%)
     - Mutants (all / control)
     - Survivors and set aside
     - Wall time (s)
   * - bench21_a0
     - ``timpani``, A0
     - 12 of 12 (11.7)
     - 24 of 24
     - 99.5 / 99.4
     - 30 of 30 / 20 of 20
     - none (4 proved equivalent)
     - 641
   * - bench21_a1
     - ``timpani-a1``, A1
     - 12 of 12 (13.0)
     - 24 of 24
     - 99.0 / 98.8
     - 30 of 30 / 20 of 20
     - none (5 proved equivalent, among them ``noise_capture`` stuck at 1)
     - 669
   * - bench21_a2
     - ``timpani-a2``, A2 at 10 ns
     - 12 of 12 (18.1)
     - 24 of 24
     - 99.0 / 98.8
     - 30 of 30 / 20 of 20
     - none (5 proved equivalent)
     - 835
   * - bench21_110
     - ``timpani_110``, A2 at 9.09 ns
     - 12 of 12 (19.3)
     - 24 of 24
     - 99.0 / 98.8
     - 30 of 30 / 20 of 20
     - none (5 proved equivalent)
     - 883
   * - bench21_b0
     - ``timpani_b0``, B0, with the gate activity bench as extra bench
     - 12 of 12 (29.3)
     - 24 of 24
     - 99.0 / 98.7
     - 30 of 30 / 19 of 20
     - ``noise_capture`` stuck at 1 for ``noise_saturated`` (control, survived); bit 9 of the
       hidden-1 buffer's address pins inverted (set aside)
     - 995

The gate-level check ran the new tests on the synthesized and the final netlist of every level,
from three random starts and from all ones, which Verification had listed as not run. The figures
``bench_pixel_cycles`` and ``bench_latency_cycles`` are those of the released runs: 8 and 102 at
10 ns, 9 and 109 for the grade, since the workload's stimulus is the locked one.

Sign-off counts the extra bench for coverage and mutants, but not at a release. By the design's
own bench alone, B0's mutants read 96.7% of the general draw and 95.0% in control logic, the
release_b0 figures, so at a release both B0 survivors of release 2.0 still stand. The gate
activity check catches ``row_arrival`` stuck at 1, and ``noise_capture`` stuck at 1 cannot show
at any pin (Verification, section Stepping B0). The same ``noise_capture`` mutant was proved
equivalent on A1, A2 and the grade, whose MAC array has no datapath gates.

B0's list took 29.3 s of the 40 s that sign-off allows, with four other runs on the machine, and
27.4 s on a quiet machine. Verification, section Open items, keeps the list time open.

The monitor's fix, and the runs again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After that set, ``make bench-lanes`` still showed ``overflow`` at LANES = 18 losing the whole
frame after the overflowing one on the A2, grade and B0 lists. The cause was the output monitor.
At P = 12 the overflowing frame keeps fewer than four rows, so the next ``in_frame`` aborts it
before its output row 0 can start and it sends no word, which the Interface allows. The monitor
gave the next ``out_frame`` to the overflowing frame, whose words it only counts, so the next
frame's 3,072 words were never checked. From 7e82dc2 an unchecked frame may send no word, and an
``out_frame`` from the launch of the next frame's input word (4, 0) on belongs to the next frame
(Testbench, section Other LANES). Since the monitor serves every run, every level ran again at
4aecf41, as bench21b_a0 to bench21b_b0 with ``--out build/bench21b/NAME`` (three runs side by
side, ``-j 3``; A2 and B0 at ``-j 4``), and B0 had its whole run again (below):

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Bench (simulation s)
     - Gate-level
     - Lines / branches (%)
     - Mutants (all / control)
     - Wall time (s)
   * - bench21b_a0
     - ``timpani``
     - 12 of 12 (14.1)
     - 24 of 24
     - 99.5 / 99.4
     - 30 of 30 / 20 of 20
     - 729
   * - bench21b_a1
     - ``timpani-a1``
     - 12 of 12 (12.6)
     - 24 of 24
     - 99.0 / 98.8
     - 30 of 30 / 20 of 20
     - 777
   * - bench21b_a2
     - ``timpani-a2``
     - 12 of 12 (16.8)
     - 24 of 24
     - 99.0 / 98.8
     - 30 of 30 / 20 of 20
     - 759
   * - bench21b_110
     - ``timpani_110``
     - 12 of 12 (20.9)
     - 24 of 24
     - 99.0 / 98.8
     - 30 of 30 / 20 of 20
     - 968
   * - bench21b_b0
     - ``timpani_b0``
     - 12 of 12 (29.4)
     - 24 of 24
     - 99.0 / 98.7
     - 30 of 30 / 19 of 20
     - 979

The verdicts, survivors and proved mutants are those of the first set, and the figures of the
workload did not move.

Whole run of B0
---------------

Run **release_b0_21** is ``make signoff-b0`` at 1dd2c0c with a clean B0 build folder: every B0
stage rebuilt from the RTL to GDS, sign-off's whole run (recorded) and the project's own checks.
It took 47 minutes. The rebuilt routed DEF is again 8a6b8f2b, so the layout is release_b0's::

    PASS  mutants      2 of 2 items passed, 2064 s
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
            note: control: 95.0% by the design's own bench alone, which is what binds at a release
    figures: bench_pixel_cycles=8 bench_latency_cycles=102 synth_cells=31049 ... power_mw=34.437
             period_ns=10 setup_slack_ns=0.42382 hold_slack_ns=0.051106
    SIGNOFF OPEN timpani_b0 (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, record
    signoff-b0: 10 passed, 0 failed

The only open item is the listed ``tool:`` row of the top layer, tried again in this run: the
same 48 port terminals inside their bond pads are reported on TopMetal2. Every other figure equals
release_b0's, and the recorded figures in ``runs/signoff.csv`` did not change.

.. list-table::
   :header-rows: 1

   * - Figure
     - release_b0 (41f4052)
     - release_b0_21 (1dd2c0c), release_b0_21b (4aecf41)
   * - verdict
     - SIGNOFF OPEN, 29 passed
     - SIGNOFF OPEN, 29 passed
   * - power (mW)
     - 34.44
     - 34.44
   * - setup / hold slack (ns)
     - +0.424 / +0.051
     - +0.424 / +0.051
   * - mutants, general / control (with the extra bench)
     - 29 of 30 / 19 of 20
     - 30 of 30 / 19 of 20
   * - bench simulation (s)
     - not recorded here
     - 30.0, 30.8
   * - DRC, LVS, IR drop
     - pass, pass, 0.24%
     - pass, pass, 0.24%
   * - own checks
     - 10 of 10
     - 10 of 10

With the monitor's fix, run **release_b0_21b** is ``make signoff-b0`` again at 4aecf41, the
release's bench, in 40 minutes. It gives the same verdict and figures (SIGNOFF OPEN, 29 passed,
open only on the listed ``tool:`` row, tried again with the same 48 nets; 34.437 mW, setup
+0.42382 ns, hold +0.051106 ns; mutants 30 of 30 and 19 of 20 with the extra bench, 96.7% and
95.0% by the design's own bench; bench simulation 30.8 s; own checks 10 of 10), and the routed
DEF is again 8a6b8f2b. The setup and hold reports of all nine modes and corners are byte-equal to
release_b0's. The worst paths of every mode and corner, read from this run's reports, are in the
B0 run record (section Worst paths).

Not run
-------

The whole runs of A0, A1, A2 and the grade were not repeated: their layouts did not change, and
their function checks ran with the new bench (above). ``make signoff`` was not run whole.
