Stepping B0, first layouts
==========================

B0 is the A2 function with the datapath groups behind 114 clock gates in all (57 new ones and the
register file's 57), laid out afresh by the main flow with the scripts of ``b0/flow``
(``make b0-gds``). None of these runs is a whole sign-off run. Power and timing come from
sign-off's ``--only power`` and ``--only timing``, each in its own folder, on the routed DEF.

Outline and gates
-----------------

Synthesis gives 30,993 cells and 615,688 um² of standard cells with every flop as its scan twin,
against 632,190 um² for A0. The outline script predicts 51.5% in A0's core, inside the band of 53%
+-2, so B0 keeps A0's core (433 rows of 4433 sites), die and pad ring. The routed design measures
52.2% (floorplan check, ``--final-outline``). Every clock gate goes to the centroid of its flops
after global placement. Each memory's group at the tree is now its macro and the gate of its
capture band, two sinks under one ``clock_parent`` buffer, because ``clock_groups`` takes a band
behind a gate by the gate's clock input.

Spare flop upsized
------------------

The first B0 layout (DEF ``9a9a8c54``, at the merge of the B0 RTL) passed every timing check but
failed the spare check::

    FAIL spares/clusters: spare_208 lacks {'sg13g2_sdfrbp_1': 1} and has {'sg13g2_sdfrbp_2': 1} beyond the cluster
    FAIL spares/reach: 1 of 38893 cells fall short: load_slew11015 at (1196, 1794) um has 9 gates and 0 flops

Repair had upsized ``spare_208_flop``, whose scan output runs far to the next flop of its chain. A
spare flop can't be dont_touch, because that stops the tree builder, so B0 bars
``sg13g2_sdfrbp_2`` from repair (``b0/flow/cells.tcl``). The second layout (DEF ``617d61e6``, at
713020b) has no upsized flop, but two other faults came up there, and both are still open:

* the electrical check finds two pins over the slow corner's slew limit on one net,
  ``u_datapath.u_mac_array._19129_/Y`` (2.921 ns) and ``rebuffer5154/A`` (2.936 ns, at most 2.507);
* the spare check's ``spares/flops`` rule fails on ``spare_36_flop``, 203 um from its chain
  neighbours on chain 1, which holds none of its three nearest flops. Its cluster sits in the
  ``in_clk`` region, as in A0, where that rule passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - first layout (9a9a8c54)
     - second layout (617d61e6)
   * - setup slack, worst mode and corner (ns, sign-off)
     - +0.255
     - +0.474
   * - hold slack (ns, sign-off)
     - +0.073
     - +0.060
   * - electrical (slew, capacitance, fanout)
     - pass
     - 2 pins over the slew limit
   * - upsized scan flops
     - 108, ``spare_208_flop`` among them
     - 0
   * - spare check
     - fails clusters, reach (no flop) and ties
     - fails flops (``spare_36_flop``)
   * - power (mW, typical, workload)
     - 34.75
     - 35.09

Second layout
-------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow / typ / fast (ns)
     - Hold slow / typ / fast (ns)
   * - func
     - 1.243 / 1.219 / 1.263
     - 0.162 / 0.111 / 0.081
   * - shift
     - 0.474 / 3.214 / 4.603
     - 0.088 / 0.073 / 0.060
   * - capture
     - 0.474 / 3.214 / 4.603
     - 0.088 / 0.073 / 0.060

TNS is 0 everywhere. At placement the flow's report reads ``clk`` at +1.172 ns and the
``out_clk`` group at -3.421 ns with ideal clocks, as A0 does at that stage (-3.424). After the tree
the flow reads +1.274 ns (func) and +0.076 ns (shift, slow). Global routing leaves 657 gcell edges
over the adjusted capacity by 2,101 tracks, all with free tracks (A0: 371 by 1,202), and the
detailed router ends with no violation and no antenna fault.

Power is 35.09 mW against the goal of 37.5 mW (A0: 46.76):

.. list-table::
   :header-rows: 1

   * - Part
     - mW
   * - registers
     - 13.07
   * - pads
     - 8.78
   * - clock tree and clock gates
     - 6.07
   * - SRAMs
     - 3.89
   * - other logic
     - 3.29

The gated clock report (``make b0-clock-report``, flow extraction, 5% derate, functional mode)
gives the clk sinks' late arrival:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Slow (ns)
     - Skew slow (ns)
     - Fast (ns)
     - Skew fast (ns)
   * - behind a gate
     - 4,125
     - 2.215 to 2.559
     - 0.344
     - 0.908 to 1.061
     - 0.153
   * - free-running
     - 1,107
     - 2.222 to 2.612
     - 0.390
     - 0.932 to 1.086
     - 0.154
   * - memories
     - 9
     - 1.375 to 1.727
     - 0.352
     - 0.576 to 0.742
     - 0.166

The report first refused a copy of the database with ``spare_0_flop`` hung behind a gate.
Sign-off's own figures are 2.241 ns of latency, 1.111 ns of clock skew (memories included) and
0.567 ns of port skew, and its clocks check passes.

The spare gate pairs (29 pairs, 58 gates) give every cell at least ten spare gates within 100 um,
and spares are 5.33% of the instances. Scan shift through the four chains (5,586 flops), the
four-state reset, the routed floorplan check, the bond-pad terminals, the keep-out, the clock tree
check and the proof of the synthesized netlist against the B0 RTL pass, each after its self-test.
Not run: the whole sign-off run of B0, its DRC, LVS, IR drop, antenna and gate-level checks.
