Scan enable timing
==================

Until this run the constraints held ``scan_en`` by case analysis in every mode: 0 in func and
capture, 1 in shift. The timer treats such a port as a constant, so the tester's 0 to 12 ns on
``scan_en`` timed no path, and the change of ``scan_en`` between shift and capture, which reaches
5,586 scan enables and, from B0 on, 75 clock gate test enables, was never checked. The constraints
now have a fourth mode, scan, with ``test_mode`` at 1, ``clk`` at 40 ns and ``scan_en`` free in the
tester's window (Specification, section Clocks, resets and modes). Every level's sign-off
configuration times it. The flow still repairs only func, shift and capture, so every released
layout rebuilds as it was (A0 2b91ff2e, A1 6932a945, A2 ad1f1de5, B0 8a6b8f2b).

Released layouts in the scan mode
---------------------------------

Sign-off's timing group (``--only timing``) ran on each released layout, run scan_timing at
9ff35a8. The scan mode fails hold at every corner on every level before B1, and A0's layouts
also fail setup at slow. The worst paths from ``scan_en``:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at slow (ns)
     - Hold at slow / typical / fast (ns)
     - Hold misses at fast
   * - A0 (``timpani``)
     - -0.295, ``u_in_port.first_half[0]`` (falling edge)
     - -1.257 / -0.847 / -0.603
     - 1,040 of 17,493 endpoints
   * - A1 (``timpani-a1``)
     - -0.296, ``u_in_port.first_half[0]``
     - -1.257 / -0.847 / -0.603
     - 1,038 of 17,494 endpoints
   * - A2 (``timpani-a2``)
     - -0.306, ``u_in_port.first_half[0]``
     - -1.258 / -0.848 / -0.603
     - 1,038 of 17,499 endpoints
   * - 110 MHz grade on A2 (``timpani_110``)
     - as A2
     - as A2
     - as A2
   * - B0 (``timpani_b0``)
     - +3.261, ``u_spi_regs.miso_shift[5]`` (falling edge)
     - -0.566 / -0.449 / -0.376
     - 575 of 17,661 endpoints

Every other check of the timing group passes on each of them, and the other modes' figures are
unchanged. The cause is the same everywhere. The clock reaches the flops through a tree of 12 to 16
levels, 2.3 ns at slow, while ``scan_en`` reaches the nearest scan enables through its pad and
three buffers, 1.5 ns. B0 at slow (``hold.rpt`` of the scan mode)::

    0.0000    0.0000 ^ input external delay
    0.2181    0.2181 ^ scan_en (in)
    0.1841    0.4022 ^ pad_scan_en/p2c (sg13g2_IOPadIn)
    0.4531    0.8553 ^ rebuffer19/X (sg13g2_buf_1)
    0.3607    1.2161 v rebuffer6827/Y (sg13g2_inv_1)
    0.2945    1.5106 ^ rebuffer912/Y (sg13g2_inv_1)
    0.0025    1.5131 ^ spare_171_flop/SCE (sg13g2_sdfrbp_1)
    ...
    0.0071    2.3349 ^ spare_171_flop/CLK (sg13g2_sdfrbp_1)
    0.0500    2.3849   clock uncertainty
   -0.3059    2.0790   library hold time
             -0.5660   slack (VIOLATED)

A0's tree is deeper (about 20 levels to the input port), so its falling-edge flops, which
capture 8 ns after the tester's latest change, miss setup as well.

Only B1 can still change, and only in metal. The earlier steppings keep the miss, listed in the
pending list, and their tester changes ``scan_en`` only while ``clk`` is stopped, at least 40 ns
from any edge of ``clk`` (Integration notes, section Production test).

Repair on B1
------------

The whole tree is early by the same amount, so the delay goes at its root, between the pad's net
and the tree's two first buffers. The chain was judged on the change script's own extraction with
a scratch timing script (scan mode, not kept), at slow and fast:

.. list-table::
   :header-rows: 1

   * - Chain
     - Worst hold from ``scan_en``, slow / fast (ns)
     - Worst setup at slow (ns)
   * - none (B0)
     - -0.556 / -0.374
     - +3.234
   * - nor2, nand2, nor2, nand2, side by side
     - -0.42 / -0.33
     - not read
   * - nor2, nand2 three times, back and forth over 150 um
     - -0.03 / -0.21
     - -0.26
   * - four nor2, back and forth over 150 um
     - +0.328 / -0.078
     - +1.751
   * - nand2 and five nor2, back and forth over 150 um (kept)
     - +1.369 / +0.292
     - +0.657

Spare gates side by side add about 0.05 ns each, so the chain has to carry wire. Alternating nor2
and nand2 made one edge of ``scan_en`` pass only fast transitions (parallel transistors) and the
other only slow ones (series transistors), which cost setup and gained no hold at fast. Four nor2
give each edge two slow rises, but the rising edge still held too little at fast. A leading nand2
makes the rising edge, the one that holds least, the slower one. The kept chain is
``eco/b1/scan_enable.tcl``, sourced by the B1 change script before it routes, so the B1 layout is
built in one step from B0's database. It takes six spare gates near the tree's root, and the
whole B1 change now routes 127 nets again, eight more than release 2.2's.

The spare check followed ``scan_en`` back from each spare flop through buffers and inverters only,
and failed on the first B1 layout with the chain (240 spare flops "not on scan_en"). It now also
passes a NAND or NOR gate whose inputs all sit on one net, and its self-test refuses a copy in
which one input of the chain's first gate is moved to a tie net.

Sign-off on B1
--------------

``--only timing`` on the B1 layout (DEF 04d1b428) passed every item, and the whole run
**release_b1_23** (``make signoff-b1-run``, recorded, at 6bcdd26) gave SIGNOFF OPEN, 29 passed, with only its two listed ``tool:``
rows open (``routing:top_layer``, ``equiv:registers``), as release 2.2. From
``scan_en``:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, B0 / B1 (ns)
     - Hold, B0 / B1 (ns)
   * - slow_1p08V_125C
     - +3.261 / +0.778
     - -0.566 / +1.885
   * - typ_1p20V_25C
     - +5.176 / +3.753
     - -0.449 / +0.947
   * - fast_1p32V_m40C
     - +6.184 / +5.345
     - -0.376 / +0.444

The whole run against release 2.2's (run release_b1 at cc35d09, DEF cb7ed94a):

.. list-table::
   :header-rows: 1

   * - Figure
     - release_b1
     - release_b1_23
   * - verdict
     - OPEN, 29 passed
     - OPEN, 29 passed
   * - power (mW)
     - 34.44
     - 34.44
   * - worst setup / hold, every mode (ns)
     - +0.424 / +0.051 (no scan mode)
     - +0.424 / +0.052
   * - timed endpoints
     - 37,888
     - 55,573
   * - wire length (um)
     - 2,897,640
     - 2,898,700
   * - nets routed again by the B1 change
     - 119
     - 127
   * - spares left
     - 2,224
     - 2,218

The run's last lines::

    PASS  slack        66 of 66 items passed, 769 s
    PASS  drc          3 of 3 items passed, 2254 s
    SIGNOFF OPEN timpani_b1 (not signed off): 29 passed; open: equiv, routing; not applicable: rebuilt, levels, record

The project's own checks of B1 ran on the same layout at d2917fd, each step as its own make target:
gate count (6 gates for the ``scan_en`` delay), stage timing, XOR against B0 (PASS, 129 nets
differ), equivalence of the layout and of the synthesized netlist to the B1 RTL (both EQUIVALENT,
after the planted change ends NOT-EQUIVALENT), signal layers, spares (2,218 left, every cell with
nine gates and a flop in reach), scan shift through 5,586 flops, the four-state reset on both
netlists, gate activity (9 of 9 runs), the spare map and the hand-off views with the scan mode's
SDC. ``make signoff-b1`` was not run as one target.

An earlier start of the whole run, at b45e7e8, was cut off by a restart of the machine after its
first eight groups had passed; nothing of it is kept. The ``tool:`` rows of the earlier levels were tried again with
``--only routing`` on their released layouts (run retry_routing_23 at 97226d2), and each still
reports the 48 bond-pad terminals on TopMetal2. Not run again on the earlier levels: their
whole runs. Only sign-off's timing group saw the new mode there (run scan_timing). The flow's own
timing repair does not include the scan mode, so a new base layout would have to add it to the
flow's modes before it can be expected to meet it.
