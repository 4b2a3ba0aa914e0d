Stepping B1
===========

B1 is the first metal-only stepping of B0. It adds the temporal bypass (``CONTROL[5]``) and the
frame-done flag (``STATUS[5]``) from B0's spare cells, by a script on B0's released routed
database (DEF 8a6b8f2b), as A1 was made on A0's (Specification, section Stepping B1; Interface,
sections Temporal bypass and Frame end). The change is ``make eco-b1``, and the whole run
**release_b1** is ``make signoff-b1-run`` at 0c512c5, recorded.

Change and review
-----------------

The RTL patches (``eco/b1``) came first. The bypass forces the filter's product register to the
difference, which needs only the product's bits 8 to 19, the twelve that synthesis keeps. The flag
is set on the first quiet cycle after a busy one, quiet being the sequencer idle, no tap of the
datapath's token line, the output FIFO empty and ``out_valid`` low. The script takes the token
line from the weight access decode of B0, which already ORs the taps in groups: four group nets
cover 39 taps and the idle flag, and the last two taps are read at their registers.

The first run of the script placed the twelve product muxes by bit order, and the bypass stage
came out at +0.946 ns of setup at slow on the script's own extraction, from +2.067 ns in B0
(``product[19]``, from the weight register). The high bits end the multiplier's longest carry
paths, so the script now takes the nearest muxes for them first, which gave +1.766 ns.

The plan then went to a review (Design review, section Stepping B1). It found no fault of logic,
timing or wiring, and eight of text, rules and spares: the most serious is that a flag read
during the next frame's padding lines lets software clear ``run`` too early and lose weight
writes. The Interface now says what the flag reports and how long to wait, and the other rows are
answered in the review table.

Gates, layers and proof
-----------------------

``make eco-b1-gates`` (the report refuses B0's DEF as a changed one)::

    frame_done            17     2  5 sg13g2_inv_1, 1 sg13g2_mux2_1, 3 sg13g2_nand2_1, 8 sg13g2_nor2_1, 2 sg13g2_sdfrbp_1
    temporal_bypass       17     1  2 sg13g2_inv_1, 14 sg13g2_mux2_1, 1 sg13g2_nor2_1, 1 sg13g2_sdfrbp_1
    FIGURE eco_spares_left 2224

The script routes 117 nets again with no router or antenna violation, and its B1 DEF is cb7ed94a.
``make eco-b1-xor``: no difference on any layer below Metal1, and every metal difference touches a
net that the change rerouted (``xor_base: ... 274655 metal differences: PASS``, most of them fill
drawn again around the new wires). ``make eco-b1-layers``: the floorplan check passes and all 48
bond-pad terminals lie inside their pads.

The first proof of the B1 layout against the B1 RTL ended NOT-EQUIVALENT at the inputs of the 75
clock gates. The reference took ``scan_en``'s core net from the pad box, free, while the layout
copy held it at 0, and B0's gates read it as their test enable. With the reference's pad held at 0
too (``tools/equivalence.sh --tie-pad``), the planted copy (``STATUS[5]`` read-back mux swapped)
ends NOT-EQUIVALENT and the B1 layout EQUIVALENT. The A1 and A2 proofs ran again with the changed
script and stayed EQUIVALENT, and the synthesized B1 netlist is EQUIVALENT to the B1 RTL
(``make b1-synth-equivalence``).

Moving the A2 script's reach bookkeeping into ``eco/reach_rule.tcl``, which B1 shares, made A2's
change run again: its DEF is again ad1f1de5. The stage report now also times hold at fast, and the
A1 and A2 stage figures are unchanged (A2 at 9.09 ns: +3.912 and +5.447 ns, as in the A2 record).

Spares
------

The B1 spare check passes at eight gates with the 37 used spares counted as cells, and the map is
``doc/spares/b1`` (``make b1-spare-map-doc``). The fewest spare gates in reach of any cell drop
from 10 to 9 (18 cells, all near x = 1200 um, y = 920 um, beside the bypass select's second
relay), no cell is at eight or without a flop, and the east strip keeps 977 of its 978 gates and
all 122 flops. No spare ``mux2`` is left within 100 um of the product registers.

Timing of the new logic
-----------------------

Sign-off's timing of release_b1, functional mode, on its own extraction, by endpoint (the B0
figures are release_b0_21b's; the spare flops have no timed path in B0):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Setup at slow, B0 / B1 (ns)
     - Hold at fast, B0 / B1 (ns)
   * - ``product[8]`` to ``product[19]``
     - +2.178 / +1.884 (``product[19]`` from ``weight[4]``)
     - +0.462 / +0.254 (B1: ``product[18]`` from ``difference_delayed[10]``)
   * - ``read_misc[5]``
     - +4.602 / +3.753 (from ``access_address[1]``)
     - +0.188 / +0.291 (B1: from the flag)
   * - bypass flop, ``active``, flag
     - +8.160, +2.938, +2.472
     - +0.316, +0.662, +0.275

The worst new paths are thus the bypass's product stage, +1.884 ns of setup at slow, and its
difference register into a product mux, +0.254 ns of hold at fast. Neither is the design's worst,
which stays B0's: +0.424 ns of setup (shift and capture at slow) and +0.051 ns of hold (fast).

Whole run
---------

The first whole run, ``make signoff-b1-run`` at 0c512c5 (``--record -j 6``, 33 minutes), passed
29 checks and failed two, ``routing`` and ``equiv``::

    FAIL  routing      5 of 6 items passed, 433 s
    ERROR equiv        5 of 6 items passed, 910 s
            error registers: 2 of 5346 registers' next states are undecided: u_datapath.u_mac_array.lanes[15].lane_product[8], u_datapath.u_mac_array.lanes[18].lane_product[9]
    SIGNOFF FAIL timpani_b1 (not signed off): 29 passed; failed: equiv, routing; not applicable: rebuilt, levels, record

The top-layer item is the 48 bond-pad terminals of every level. The equiv item had shown in the
trial run b1_pre already, and a run with ``patience = 4`` left the same two registers undecided:
the layout's logic is B0's synthesis, while ``files.synth`` is the B1 RTL synthesized anew, and
synthesis draws a design's multipliers anew when any of its text changes. Both rows went into the
pending list with a ``tool:`` reason and the proofs that stand in (the B1 layout and the
synthesized B1 netlist, each EQUIVALENT to the B1 RTL, and sign-off's ``rtl`` check), but after
that run had read the list, so **release_b1** is the same target again at cc35d09, which changes
documents and the pending list only (34 minutes)::

    OPEN  routing      5 of 6 items passed, 476 s
    OPEN  equiv        5 of 6 items passed, 821 s
    PASS  gatesim      24 of 24 items passed, 1654 s
    PASS  mutants      2 of 2 items passed, 1959 s
    PASS  drc          3 of 3 items passed, 2075 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN timpani_b1 (not signed off): 29 passed; open: equiv, routing; not applicable: rebuilt, levels, record

Every figure of release_b1 equals b1_whole1's.

.. list-table::
   :header-rows: 1

   * - Figure
     - release_b0_21b
     - release_b1
   * - setup slack, worst (ns)
     - +0.424
     - +0.424
   * - hold slack, worst (ns)
     - +0.051
     - +0.051
   * - power, typical corner, workload (mW)
     - 34.437
     - 34.442
   * - registers, clock tree and gates, pads, SRAMs, other logic (mW)
     - 12.87, 5.82, 8.78, 3.88, 3.09
     - 12.87, 5.84, 8.78, 3.88, 3.07
   * - static IR drop, VDD
     - 0.24%
     - 0.24% (2.93 mV)
   * - cells added, removed, resized, moved; nets rerouted
     - 
     - 0, 0, 0, 0; 119
   * - bench_pixel_cycles, bench_latency_cycles
     - 8, 102
     - 8, 102
   * - coverage, lines and branches
     - 99.0%, 98.7%
     - 99.0%, 98.7%
   * - mutants, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - gatesim, DRC, LVS
     - 24 of 24, pass, pass
     - 24 of 24, pass, pass

The control survivor is B0's (``noise_capture`` stuck at 1, which no pin can show). The frozen
check finds nothing changed against B0's DEF but the excepted registers and spare flops.

Own checks
----------

``make b1-scan-sim``: the shift passes through all 5,586 flops of the four chains, after a copy
with one chain cut has failed. ``make b1-xprop-sim``: every control output is known 8 cycles after
``rst_n`` rises, on the synthesized B1 netlist and the stitched B1 layout netlist, after a copy
with the ``out_clk`` divider's reset cut has failed. ``make b1-gates``: the gate activity extra
bench passes its nine runs on the B1 RTL and both netlists. ``make eco-b1-layers`` and
``make eco-b1-spares`` pass. ``make b1-handoff`` passes the view check: its Liberty views give
minimum ``clk`` periods of 8.936, 5.648 and 3.738 ns at slow, typical and fast.

What was not run
----------------

``make signoff-b1`` was not run as one target; its steps ran one by one as above. ``make
b1-bench-synth`` and ``make bench-lanes`` were not run with this bench, the hand-off boundary
check was not run on B1, whole runs of A0, A1, A2, the grade and B0 were not repeated, and ``make signoff`` was not
run whole. The review's cases B1-1, B1-3 and B1-4 have no committed run.
