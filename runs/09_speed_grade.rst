The 110 MHz grade of A1
=======================

The grade judges the A1 masks of release 1.0 with the core clock at 9.09 ns and ``out_clk`` at
36.36 ns, against the locked limits of the grade. Nothing of the layout was rebuilt for it. The A0
and A1 databases were built again on a new machine at 5966ff4 (A0 from the RTL, A1 by its change
script on that A0), and the whole run **grade_110** is ``make signoff-110`` at 2c84134 on that A1
database, recorded.

Constraints by grade
--------------------

The constraints now take the core period from ``CLK_PERIOD``, 10 ns unless it is set. It sets
``clk`` in the functional mode (and ``out_clk``, generated from it) and the four crossing bounds
and the ``rst_n`` bound, which were written as 10 ns. The output port's hold comment spoke of
10 ns and now of one core cycle. ``timpani_110.toml`` sets ``CLK_PERIOD = 9.09`` in the ``vars`` of
every mode, and make passes it to the hand-off views. The sign-off targets of A0 and A1 clear it,
so that their configurations alone decide their period.

``make sdc-unchanged`` writes each mode's constraints as the timer holds them on the routed A0
database, from the release's constraint files (d54b066) and from the current ones at the default
period. All three modes read the same, and the grade's functional mode differs from the release's
in exactly six lines::

    sdc-unchanged: at 9.09 ns, 6 lines of func differ from d54b066
    sdc-unchanged: func reads as in d54b066
    sdc-unchanged: shift reads as in d54b066
    sdc-unchanged: capture reads as in d54b066

    < create_clock -name clk -period 10.0000 [get_ports {clk}]
    > create_clock -name clk -period 9.0900 [get_ports {clk}]
    <     -from [get_ports {rst_n}] 10.0000
    >     -from [get_ports {rst_n}] 9.0900

(and the four crossing bounds alike). The same build gave the release's routed A0 DEF (sha256
2b91ff2e3d9cc293, as in release_a0) and an A1 DEF equal to the one built at 77b4000 before the
change. Sign-off's timing of both at 10 ns (``--only timing``) repeats the recorded figures: setup
+0.3735 and hold +0.0415 ns for A0, setup +0.3735 and hold +0.0409 ns for A1.

Timing at 9.09 ns
-----------------

Sign-off's timing of the grade (``--only timing``, then the whole run) passes every timing check:
setup +0.304 ns worst, hold +0.041 ns. ``make grade-paths`` times the A1 database once for each
mode and corner with sign-off's parasitics, at 10 ns and at 9.09 ns, and reports the worst path of
each class. On A0 it gave sign-off's own figures within 14 ps. The functional mode, setup (ns):

.. list-table::
   :header-rows: 1

   * - Class
     - Slow, 10 ns
     - Slow, 9.09 ns
     - Fast, 10 ns
     - Fast, 9.09 ns
     - Worst endpoint at 9.09 ns (slow)
   * - output port
     - +1.225
     - +0.315
     - +1.266
     - +0.356
     - ``out_data[3]`` (typ: +0.304)
   * - MAC accumulators
     - +1.598
     - +0.688
     - +6.377
     - +5.467
     - ``accumulator[8][22]``
   * - inverse transform
     - +1.678
     - +0.768
     - +6.486
     - +5.576
     - ``scaled_high[27]``
   * - SRAM reads
     - +1.696
     - +0.786
     - +6.776
     - +5.866
     - ``u_lb_hidden1`` ``read_data[2]``
   * - blend index (A1)
     - +3.562
     - +2.652
     - +7.550
     - +6.640
     - ``index[1]``
   * - recovery
     - +3.766
     - +2.856
     - +7.393
     - +6.483
     - weight bank 1 ``byte_data[5]``
   * - crossings (bound of one period)
     - +4.911
     - +4.001
     - +8.019
     - +7.109
     - ``u_sequencer.col[2]``
   * - SRAM inputs
     - +6.561
     - +5.651
     - +8.549
     - +7.639
     - ``u_lb_hidden2`` ``A_DIN[1]``
   * - ``rst_n`` (bound of one period)
     - +7.142
     - +6.232
     - +8.837
     - +7.927
     - receiver reset synchronizer

The input port and SPI do not move. The test modes keep the tester's 40 ns and read as at 100 MHz
(shift and capture +0.373 ns at slow, on ``spi_miso``). Hold does not move either, except at the
output port, whose check goes to the next launch one core cycle later: +8.449 to +7.539 ns at
slow. The worst hold stays +0.041 ns at fast on weight bank 2's ``A_DIN[62]``.

No path fails at 9.09 ns. The output port sets the limit: its window is the period less the
controller's 8 ns, 1.09 ns, of which the launch register and the pad take 0.786 ns at the typical
corner. These masks therefore meet 8.79 ns (113.8 MHz) and no shorter at the output port, and the
core paths (MAC accumulators, inverse transform, SRAM reads) would follow at 8.30 to 8.40 ns.

The bench at 9.09 ns
--------------------

The released bench runs with ``+period_ns=9.09``, and its controller model still sends a word every
two ``in_clk`` cycles, 8.8 core cycles. Run ``wide`` (W = 1024, H = 16) fails on the RTL and on both
netlists::

    MISS at 2290002.795 ns: frame 0 (12, 126): sent before its input word
    frame 0: 1024 x 16, latency 100.99 to 109.61 core cycles
    latency over the run -723.88 to 109.61 core cycles
    BENCH FAIL: 3603 misses

Cause: after line H-1 the sequencer runs four padding lines whose slots start every
``T = 4 * ceil(P/4)`` = 8 core cycles, the word period of a core clock four times ``in_clk``. At
9.09 ns that is 72.7 ns, while the controller's words came every 80 ns, so in rows 12 to 15 the
output of column c leaves 0.8c core cycles ahead of the time that the Interface extrapolates for
its input word. The first rows keep their latency of about 101 cycles, so from column 126 on the
latency turns negative. Every other run, among them ``workload`` at W = 128, stays just above zero.
Since every run must pass before coverage and mutants are measured, both are not measured at the
grade. The workload's output follows its input, 9 core cycles a word, which misses the
``bench_pixel_cycles`` goal of 8.

A probe outside the committed bench (a copy whose controller model sends a line's words as N
words in M ``in_clk`` cycles, with its word times and spread allowance taken from that pattern)
ran the workload on the A1 RTL at 9.09 ns:

.. list-table::
   :header-rows: 1

   * - Cadence
     - Result
   * - 1 word in 2 cycles (released)
     - passes; pixel_cycles 9, latency 110; FIFO peak 1
   * - 11 words in 20 cycles
     - every word matches, no overflow or drop, latency 100.8 to 108.8, mean 8.0009 cycles a word
       (printed as 9, since the bench rounds up)
   * - 16 words in 29 cycles
     - every word matches, mean 8.0000 cycles a word (pixel_cycles 8); the copy's spread check
       refuses a 3-cycle backlog that builds up over each line
   * - 12 words in 20 cycles
     - overflow flagged (``STATUS`` 0x0013) and all 720 dropped words counted
   * - 11 words in 20 cycles at 10 ns
     - overflow flagged, as it must be

Two ways close the miss, and neither is taken here, since the masks and the bench stay as
released for the grade:

* The controller sends each line at the grade's slot rate, 11 words in every 20 ``in_clk``
  cycles. That is what the grade's 13.75 Mpixel/s needs anyway. The Interface now states it for the
  grade (section Cadence and framing), and the bench would need a cadence that follows the
  clocks (Verification, section Open items).
* A metal-only fix makes the padding slots follow the 100 MHz cadence at 110 MHz: a spare flop as
  a new ``CONTROL`` bit, written by the existing ``CONTROL`` write strobe and read back through one
  gate into the register's read data; a count of padding slots modulo five in three spare flops;
  and the sequencer's word-ready compare (``since_slot >= 7``) raised to 8 for four of every five
  padding slots while the bit is set, a mean of 8.8 core cycles. That is about 15 gates and four
  flops from the spares around the sequencer, and a 100 MHz part leaves the bit at 0.

Whole run
---------

``make signoff-110`` (grade_110, ``--record -j 6``, 76 minutes, 68 of them in the DRC deck)::

    OPEN  routing      5 of 6 items passed, 1097 s
    PASS  ir           2 of 2 items passed, 1108 s
    PASS  drc          3 of 3 items passed, 4100 s
    OPEN  goals        2 of 3 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN timpani_110 (not signed off): 25 passed; open: bench, coverage, mutants,
      gatesim, routing, goals; not applicable: rebuilt, levels, record

Every open item is a row of the pending list under ``timpani_110``: the bond-pad ``tool:`` row as
for A1, run ``wide`` on the RTL and both netlists, coverage and mutants (not measured, since a run
fails), and ``bench_pixel_cycles``. Every timing, layout, power and frozen check passes, and the
frozen check finds the A1 masks of release 1.0 (no cell added, removed, resized or moved).

.. list-table::
   :header-rows: 1

   * - Figure
     - release_a1 (10 ns)
     - grade_110 (9.09 ns)
   * - setup slack, worst (ns)
     - +0.373 (shift, ``spi_miso``)
     - +0.304 (func, typ, ``out_data[3]``)
   * - hold slack, worst (ns)
     - +0.041
     - +0.041
   * - power, typical corner, workload (mW)
     - 46.73
     - 49.31
   * - static IR drop, worst rail
     - 0.27% (A0)
     - 0.29% (3.50 mV), VSS 0.25%
   * - bench_pixel_cycles, bench_latency_cycles
     - 8, 102
     - 9, 110
   * - DRC, LVS
     - pass, pass
     - pass, pass

The power rises by 5.5% where the clock rises by 10%. The workload feeds its input at 12.5 Mpixel/s
in both runs, so the logic between registers switches about as often per second, while the clock
tree and the registers follow the clock. Sign-off's breakdown, at 10 ns from a ``--only power``
run of A1 at 5966ff4 (46.73 mW, as recorded in release_a1) and at 9.09 ns from grade_110 (mW):

.. list-table::
   :header-rows: 1

   * - Part
     - 10 ns
     - 9.09 ns
   * - clock tree
     - 8.67
     - 9.52
   * - registers
     - 22.32
     - 24.05
   * - combinational logic
     - 3.07
     - 3.09
   * - SRAMs
     - 3.89
     - 3.56
   * - pads
     - 8.78
     - 9.09

The grade's own workload, at 13.75 Mpixel/s, would add to the logic, SRAM and pad parts, so
49.3 mW is a low figure for the grade.

Hand-off views
--------------

``make handoff-110`` writes every view of the A1 layout with the constraints at 9.09 ns into
``build/eco/a1/handoff_110``, and the view check passes. Against ``make handoff BUILD=build/eco/a1``
only ``timpani.func.sdc`` differs (20,274 against 20,280 bytes). The three Liberty views are byte
for byte equal: ``write_timing_model`` gives the chip's arcs and checks, which carry no clock
period. The GDS, LEF, netlist, SPEF, scan order and the test modes' SDC have no input that the
period changes.

The A1 change script's own timing
---------------------------------

The change script now writes its SPEF with ``write_corner_spef slow``, as the route stage does.
Setup slack of the blend index stage at the slow corner (ns):

.. list-table::
   :header-rows: 1

   * - Stepping
     - Change script's report (``make eco-a1-timing``)
     - Same timer, sign-off's parasitics
     - Sign-off, worst path to ``index[1]``
   * - A0
     - 6.991
     - 6.983
     - 6.984 (release_a0)
   * - A1, before
     - 4.060
     - 
     - 
   * - A1, now
     - 3.553
     - 3.562
     - 3.608 (release_a1)

The extraction now agrees within 9 ps. The other 46 ps lie between the two timers on the same
parasitics and the same DEF: the layout tool's timer finds ``sum[2]`` through ``rebuffer3898`` and
three spare mux2 to ``index[1]`` at 3.562 ns, where sign-off's worst path to the same pin starts at
``sum[3]`` with 3.608 ns (the layout tool's timer gives that path 3.608 ns too). The ``sum[2]`` path
carries two slow nets that the A1 change made, the 0.167 pF net of ``spare_21_nand2_1`` with a
1.57 ns slew among them, and the two timers' delay calculation differs most on such nets. In A0,
without them, the two agree within 1 ps. The stage keeps far more than the 3 ns that the plan set
aside either way.

Not run
-------

The A1 steps other than the index report (XOR, equivalence, bench, layers) ran again at 5966ff4 on
the rebuilt database (see the run table); the whole A0 and A1 runs were not repeated, since their
inputs other than the constraint files are unchanged and the constraints read the same. The
probe's cadences were tried on the workload case only, at exactly 40 ns of ``in_clk``, and with
two seeds.
