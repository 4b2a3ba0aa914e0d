Core ring spacing on TopMetal2
==============================

Every layout up to B0 breaks the kit's rule TM2.bR at two places: 5 um of space beside a TopMetal2
line wider than 5 um over a parallel run of more than 50 um. The core ring's north and south sides
are on TopMetal2, 10 um wide, with the VSS side 3 um inside the VDD side over 2164 um. Sign-off's
DRC passed every layout. The kit's deck does run the rule (it is one of its recommended rules, and
its TopMetal2 table alone, run by hand on A0, B0 and release 2.3's B1, reports ``TM2.bR`` with 0
markers), but it measures the separation between all TopMetal2 and the wide part of it. Two wide
lines side by side both belong to that wide part, and the separation check finds nothing between
them. Two 10 um lines 3 um apart over 200 um pass the deck's TopMetal2 table, and a 10 um and a
4 um line at the same distance fail it.

The new check
-------------

``scripts/wide_spacing.py`` measures the kit's wide-line rules as the layout rules state them,
each wide line against every other line, wide ones included: M1.e and M1.f, M2.e to M5.f and
TM2.bR, on the chip GDS. Its self-test draws two 10 um TopMetal2 lines 3 um apart, which must
break TM2.bR, and 5 um apart, which must not. It is a step of every level's sign-off target
(``make wide-spacing-check``, ``eco-a1-wide-spacing``, ``eco-a2-wide-spacing``,
``b0-wide-spacing-check``, ``eco-b1-wide-spacing``). On the GDS of each released layout, rebuilt
on this machine with routed DEFs equal to the released ones:

.. list-table::
   :header-rows: 1

   * - Layout
     - TM2.bR markers
     - Other rules
   * - A0 (DEF 2b91ff2e), A1 (6932a945), A2 and the grade (ad1f1de5), B0 (8a6b8f2b)
     - 2 each, at (1423.92, 343.38) and (1423.92, 2019.12)
     - 0
   * - B1 of release 2.3 (DEF 04d1b428)
     - 2, at the same places
     - 0
   * - B1 of release 2.4 (DEF e65d49e6)
     - 0
     - 0

Each marker is the whole gap between the two sides, centred on the die's vertical axis.

Repair on B1
------------

Only B1 can still change, and only in metal. The VDD ring's two TopMetal2 sides give up 2 um on
their inner edge, from 10 um to 8 um, so exactly 5 um stand beside VSS. The TopVia2 arrays under
them, from the TopMetal1 stripes (4 x 10 um), the ring's corners (10 x 10 um) and the pad straps,
no longer fit the narrower side, so each loses one of its five rows of cuts and moves 1 um to the
side's middle: 56 arrays, 26 on the south side and 30 on the north. TopMetal1 keeps every shape,
so each stripe and strap still lands on the ring. The script is ``eco/b1/ring_spacing.tcl``,
sourced by the B1 change script before it routes, which reports::

   ECO: VDD ring side on TopMetal2 at y 336.88 um now 8.00 um wide, 5.00 um from VSS, 26 via arrays rebuilt
   ECO: VDD ring side on TopMetal2 at y 2025.62 um now 8.00 um wide, 5.00 um from VSS, 30 via arrays rebuilt

The XOR against B0 had counted only regular nets as changed, so the new ring showed 868 TopVia2
differences "away from changed nets". It now also counts a supply net whose special wiring
differs between the DEFs, and takes of it only the shapes that one DEF has and the other lacks,
whole, since the rest of the grid would excuse any difference near it. The A1 and A2 XORs give the
same reports as before. B1's XOR passes: nothing below Metal1 differs, and on the metal stack
TopMetal2 has 58 and TopVia2 1,240 differing pieces, all at the ring (``eco/b1/xor_b0.rst``).
B1's frozen check held TopMetal1 and TopMetal2 to B0's shapes. The new vias count on TopMetal1
there (``layer/TopMetal1: 1 changes: VDD (via6_7_10000_8000_4_5_1960_1960 new at 334 335.88)``),
so the B1 configuration now freezes only the base layers, logic, placement, pins and outline, as
the requirement for a metal-only stepping reads.

Sign-off on B1
--------------

The whole run **release_b1_24** (``make signoff-b1-run`` at df5b02f, recorded, DEF e65d49e6) gave
SIGNOFF OPEN, 28 passed, open only the two listed ``tool:`` rows (``routing:top_layer``, the same
48 bond-pad terminals, and ``equiv:registers``, the same two lane-multiplier registers). It ran
from a second checkout of df5b02f on the same build folder, where the lock check has nothing to
compare and was N/A; ``signoff run signoff/timpani_b1.toml --only lock`` passed at the project's
root. The ``frozen`` check passed its six items with the top metals free. From its output::

   PASS  frozen       6 of 6 items passed, 142 s
   OPEN  routing      5 of 6 items passed, 610 s
   OPEN  equiv        5 of 6 items passed, 971 s
   PASS  lvs          25 of 25 items passed, 1320 s
   PASS  ir           2 of 2 items passed, 1474 s
   PASS  drc          3 of 3 items passed, 1980 s
   SIGNOFF OPEN timpani_b1 (not signed off): 28 passed; open: equiv, routing; not applicable: lock, rebuilt, levels, record

and from its report:

.. list-table::
   :header-rows: 1

   * - Figure
     - release_b1_23 (3 um)
     - release_b1_24 (5 um)
   * - DRC markers (the kit's deck), LVS
     - 0, pass
     - 0, pass
   * - TM2.bR, own wide-spacing check
     - 2
     - 0
   * - static IR drop, VDD / VSS
     - 0.24% / 0.16%
     - 0.254% (3.05 mV at ``clkbuf_8_1__f__1338_``) / 0.164%
   * - setup / hold, worst over the modes
     - +0.424 / +0.052 ns
     - +0.424 / +0.052 ns
   * - ``scan_en`` setup at slow / hold at fast
     - +0.778 / +0.444 ns
     - +0.778 / +0.444 ns
   * - power on the workload
     - 34.44 mW
     - 34.44 mW

The B1 logic's stage slacks are unchanged to the picosecond (``product[19]`` +1.879 ns at slow,
``product[18]`` +0.256 ns at fast). The layout's netlist is the same file as release 2.3's (sha256
98f46207), so the gate-level checks that read only the netlist were not repeated
(``make b1-gates``). The project's own B1 steps ran again on the new layout at df5b02f: gate count,
stage timing, XOR, both proofs (EQUIVALENT), layers and bond-pad terminals, spares (2,218 left,
nine gates and a flop in reach), scan shift through 5,586 flops, four-state reset, the spare map
and the wide-spacing check.

What was not run: the kit's whole deck with its recommended rules on the new B1 GDS (a start on
release 2.3's B1 was stopped once the project's check had reproduced the two markers), ``make
signoff-b1`` as one target, and ``make bench-faults`` with the seven planted faults added in this
release (each was built and run by hand, see the Testbench's Mutants section).

Status flags through rst_n
--------------------------

The same release closes a gap of the testbench. ``status_refused`` without its reset passed every
run, because the simulator starts the flop at 0 and ``hardresets`` set no flag before its ``rst_n``.
The run now sets every STATUS flag of the stepping and DROP_COUNT, unread, before that ``rst_n``
(Testbench, section Mutants), and the function checks of every level ran again with it (run
bench_24 at 7beb026):

.. list-table::
   :header-rows: 1

   * - Level
     - Bench, gatesim
     - Lines, branches
     - Mutants, control
   * - A0, A1, A2, grade
     - 17 of 17, 24 of 24
     - 99.5%, 99.4%
     - 30 of 30, 20 of 20
   * - B0, B1
     - 17 of 17, 24 of 24
     - 99.5%, 99.3% (B0) and 99.4% (B1)
     - 30 of 30, 19 of 20 (B0's survivor)

After the release, ab77246 makes the ring script decide every narrowing before it replaces any
side, and parses a DEF's regular and supply nets in one pass in the XOR script. The B1 change at
ab77246 gave the same routed DEF (e65d49e6) and the same B1, A1 and A2 XOR reports. cdc3b00 makes
the wide-spacing check fail on a rule whose layer the GDS lacks, and it passed again on B1 (11 of
11 rules, 0 markers).
