Closure: DRC of the snapped fill, the top-layer row, hold and the recorded run
==============================================================================

The layout of b4a2443 is the base. The flow scripts were cleaned of repeated code afterwards and
give a byte-identical routed DEF (75e9247), so every run below is on the same routed design.

DRC
---

Run ``grid_drc``: ``signoff run ... --only drc,routing,lock,size`` on the GDS of 0bb7344, where the
fill tiles are snapped to the 5 nm grid. It took 74 minutes, most of it in one of the kit's extra
rule decks, which runs on one core. Every rule passes::

    FAIL  drc          3 of 4 items passed, 4441 s
            fail pending/rule/*: nothing fails under the pending row timpani:drc:rule/*: remove the row

    gds/wires  0 shapes of the database are missing from the GDS
    gds/cells  0 cells differ between the GDS and the database
    deck       ran 863 KLayout rules, density
    not counted: 734 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_*)

The only failure was the stale pending row, which then left signoff/pending. The markers that the
decks draw inside the kit's black boxes (2,582 of M2.b inside the 64x64 SRAMs, 516 of NW.b1, and
the Pad.fR rows where a bond pad meets its pad cell) are the same as in full1 and are not counted.

.. list-table:: Rules that failed in full1
   :header-rows: 1

   * - Rule
     - full1 (f69eabe)
     - grid_drc (fill of 0bb7344)
     - Fix
   * - metal2, metal4, metal5 and topmetal1 filler off the 5 nm grid
     - 3,524, 1,168, 124 and 11,536
     - 0
     - fill tiles snapped to the drawing grid
   * - AFil.c, AFil.c1, M1Fil.c, M3Fil.c, M4Fil.c, M5Fil.c, TM1Fil.c, TM2Fil.c
     - 2 to 9 each, in the seal ring's corners
     - 0
     - fill follows the ring's drawn inside
   * - M2Fil.h to M5Fil.h (25% in 800 um windows)
     - 2 to 5 each
     - 0
     - narrow strips between wires
   * - GFil.g (global GatPoly 15%)
     - 1 (12.3%)
     - 0 (16.5% by the kit's density deck)
     - Activ fill tile crossed by two poly strips

Routing above Metal5
--------------------

The routing check still reports 48 signal nets on TopMetal2. Each reported point is the centre of a
port terminal, and each terminal lies inside its own bond pad, whose pin the kit draws on every layer
from Metal2 to TopMetal2. ``make pad-terminals-check`` lists them from the routed DEF (excerpt)::

    clk  TopMetal2  1541.0 2220.0 1611.0 2290.0  IO_BOND_pad_clk  yes
    in_clk  TopMetal2  70.0 1185.0 140.0 1255.0  IO_BOND_pad_in_clk  yes
    in_data[0]  TopMetal2  70.0 527.0 140.0 597.0  IO_BOND_pad_in_data_0  yes
    ...
    PASS 48 of 48 top-metal port shapes lie inside a bond pad

No signal wire of the layout lies above Metal5. The floorplan check's layer rule, which stands in
for the sign-off item, counts every signal shape of the routed DEF and refuses a copy of that DEF
with one wire planted on TopMetal1 (``make routed-floorplan-check``)::

    FAIL layers/routing: 1 nets on TopMetal1, such as _0001_
    PASS layers/routing: 2073574 signal shapes, all on Metal1 to Metal5

The row stays in signoff/pending as a ``tool:`` row.

Hold
----

Worst hold endpoints at the fast corner, from the recorded run release_a0 (``timing/MODE/fast_1p32V_m40C``).
The same endpoints lead in the three modes, with three scan hops in the test modes.

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Endpoint
     - Start
     - Modes
   * - 0.041
     - ``u_weight2`` ``A_DIN[62]``
     - weight byte register, bank 2
     - all
   * - 0.050
     - ``u_weight2`` ``A_DIN[63]``
     - weight byte register, bank 2
     - all
   * - 0.074
     - ``u_in_port.port_word[13]`` ``SCD``
     - ``spare_229_flop``
     - shift, capture
   * - 0.075 to 0.085
     - ``u_lb_image`` ``A_DIN[21]``, ``[23]``, ``[24]``, ``[29]``
     - image line buffer read register
     - all
   * - 0.078
     - ``u_in_port.write_pointer[3]``, ``port_word[14]`` ``SCD``
     - ``spare_36_flop``, ``spare_228_flop``
     - shift, capture
   * - 0.085
     - ``u_lb_hidden2`` ``A_DIN[34]``
     - window register
     - all
   * - 0.089
     - ``u_state_delay`` ``A_BM[20]``, ``A_BM[21]``
     - field mask register
     - func

What limits hold is the SRAMs' own input hold time at the fast corner: their data and mask pins sit
a short wire from the registers that feed them. The route stage repairs hold with 0.1 ns of margin
on the global-route estimates; on the extracted routes the flow reads 0.046 ns at ``A_DIN[62]`` and
sign-off 0.041 ns (runs/correlation.rst). The scan hops into the input port's registers come next
in the test modes. No test clock mux or pad is among the worst ten, and every hold slack is
positive in every mode at every corner.

The recorded run
----------------

Run release_a0 is ``make signoff`` in a clean clone at f75c004, with an empty build folder: every
stage from synthesis to GDS, then ``signoff run signoff/timpani.toml --record -j 6`` (about 80 minutes, most of it DRC)
and the project's own checks. The routed DEF is byte for byte that of b4a2443 and of the
correlation run, and the GDS has the snapped fill of grid_drc. ::

    PASS  drc          3 of 3 items passed, 4817 s
    OPEN  routing      5 of 6 items passed, 1138 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_pixel_cycles=8 bench_latency_cycles=102 synth_cells=33075 die_area_um2=6.7213e+06
      ... power_mw=46.756 period_ns=10 setup_slack_ns=0.3735 hold_slack_ns=0.041483 ...
    SIGNOFF OPEN timpani (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, record
    ...
    signoff: 8 passed, 0 failed

.. list-table:: The checks that failed in full1
   :header-rows: 1

   * - Check
     - full1 (f69eabe)
     - release_a0
     - Cause and fix
   * - drc
     - 16,404 markers, all fill
     - 0
     - fill snapped to the grid, kept off the seal ring's corners, denser windows and poly fill
   * - clocks
     - clock pin slew 153.68 ps at typ (at most 150), ``u_spi_regs.miso_shift[15]``
     - 120.995 ps worst
     - passes since the layout of b4a2443, whose placement changed with the spares placed before the chains; the tree was rebuilt on it, and the pin was not traced further
   * - record
     - no ``runs/signoff.csv``
     - 16 figures recorded
     - ``make signoff`` runs with ``--record``
   * - routing
     - ``top_layer``, 48 nets
     - the same 48 nets, open as a ``tool:`` row
     - none possible in the design: the shapes are the bond pads' own pins (above)

Every other check passed in both runs. The project's own checks on the same database: scan shift
through the four chains (1397, 1395, 1395 and 1393 flops), four-state reset of the synthesized and
the stitched netlist, the spare check, the routed floorplan check with its planted TopMetal1 wire,
the bond-pad terminal listing, the keep-out check of the GDS and the clock tree report, all passing.
