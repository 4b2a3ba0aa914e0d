A1 on the released A0 database
==============================

The A1 stepping was made on the routed A0 database of the release run (``make signoff`` in a clean
clone, commit f75c004 for A0). The A1 build (change, GDS, XOR, proof) ran at e27f0f2 and the A1
steps and whole run at 226d0b5; neither changed an input of A0. The change
script (``eco/a1/apply.tcl``) no longer names any synthesized gate. It finds the index register's
inputs and the sum and centre-term registers by their RTL names, the STATUS read strobe and the
inverted address decode by logic function in the fan-in of named registers, and the spares by
connectivity (inputs on a tie net, output free). Each query must match exactly one object, or the
script stops.

Spares taken
------------

``make eco-a1`` (gate count report, excerpt)::

    change             gates flops  cells
    blend_index           15     0  6 sg13g2_mux2_1, 7 sg13g2_nand2_1, 2 sg13g2_xor2_1
    saturation_flag       13     1  2 sg13g2_mux2_1, 3 sg13g2_nand2_1, 8 sg13g2_nor2_1, 1 sg13g2_sdfrbp_1
    FIGURE eco_spares_left 2164
    gate_count: PASS

Both changes stay well within 30 gates. The full list, with places, is in the spare map
(doc/spares/). The router rerouted the 84 touched nets and moved nine neighbouring nets, with no
router or antenna violation.

Timing of the blend index stage
-------------------------------

Setup slack at the slow corner from the stage's registers to the index register (func mode):

.. list-table::
   :header-rows: 1

   * - Stepping
     - Sign-off (ns)
     - Flow report, ``make eco-a1-timing`` (ns)
   * - A0 (release_a0)
     - 6.984, ``sum[2]`` to ``index[2]``
     - 6.991
   * - A1 (release_a1)
     - 3.608, ``sum[3]`` to ``index[1]``
     - 4.060

For A0 the two agree within 7 ps. For A1 the flow's figure reads 0.45 ns high because the change
script still extracts its SPEF with the platform's rules at nominal capacitance and the 2 ohm vias
of the placement estimates, not with ``write_corner_spef`` as the route stage now does; the stage
keeps more than the 3 ns that the plan set aside either way. The worst A1 path runs from ``sum[3]``
through the three mux2 of the compare's carry chain and two nand2 to ``index[1]``. The script took
those mux2 from clusters up to about 400 um from the stage instead of the six mux2 placed beside it,
because it places each gate by its signals.

Worst hold at the fast corner in release_a1: +0.041 ns at ``u_weight2`` ``A_DIN[62]`` in every mode,
as in A0.

Equivalence and bench
---------------------

The A1 layout's netlist against A0's RTL with both patches applied::

    Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants: scan_en=0; ...
    boxes, compared at their pins alone: 57

The self-test runs the A0 layout's netlist against the same RTL and ended INCONCLUSIVE (exit 2), not
NOT-EQUIVALENT. It shows that a wrong netlist is not certified; it does not show a counterexample.

``make eco-a1-bench``: the A0 RTL is refused on all four A1 runs (saturation, motion, edge and
requantizers with ``+a1``), and the A1 RTL passes all four.

XOR
---

``eco/a1/xor.rst`` (generated) lists every drawing layer below Metal1 from the kit's layer table,
with the Activ and GatPoly fill: 0 differences on each. On Metal1 and above, every difference of
drawing, pin or label lies within 1 um of a net that the change touched; the metal fill differs
widely, since the fill follows the wires, and is counted but not judged. The XOR's self-test found a
planted Activ box, and only there.

Sign-off
--------

Run release_a1 is ``make signoff-a1`` on this database: the A1 steps, then ``signoff run
signoff/timpani_a1.toml --record -j 6`` (about 85 minutes, most of it DRC). A first start of it was stopped after 25
minutes: its routing check failed rather than stood open, because the pending list named the
top-layer row only under A0's configuration name. The row was added under ``timpani-a1`` with its
own figures, and the run started again from the beginning. ::

    PASS  frozen       8 of 8 items passed, 422 s
    OPEN  routing      5 of 6 items passed, 1303 s
    PASS  drc          3 of 3 items passed, 4966 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_pixel_cycles=8 bench_latency_cycles=102 synth_cells=33027 die_area_um2=6.7213e+06
      ... power_mw=46.726 period_ns=10 setup_slack_ns=0.3735 hold_slack_ns=0.040911 ...
    SIGNOFF OPEN timpani-a1 (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, record
    signoff-a1: 7 passed, 0 failed

The only open item is the same ``tool:`` row as A0's. ``synth_cells`` is the synthesized A1 netlist
(33,027 cells), the golden of sign-off's own equivalence check; the bench and gate-level runs used
the A1 list of ``designs/timpani_a1.json``, with the edge and requantizer runs in place of rect and
saturation.
