First placement on the planned outline
======================================

The first synthesis of the whole chip at LANES = 27 (33,027 cells, 544,253 um² before scan) went
through floorplan, global placement with scan stitching and detailed placement on the plan's core of
2019.8 x 1553.6 um (die 2740 x 2277 um), with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``clk`` group, worst slack
     - +1.344 ns
   * - ``out_clk`` group, worst slack
     - -3.377 ns (TNS -49.0 ns)
   * - hold, before any tree
     - -0.61 ns
   * - row utilization after detailed placement
     - 63.7%

Worst paths, as read from the report:

* ``u_out_port.out_frame`` to ``out_frame``, -3.377 ns, and every ``out_data`` bit close behind.
  The output pad takes 4.56 ns into 10 pF, but the forwarded ``out_clk`` arrived with zero latency
  at its port because clocks were still ideal, although it passes the same kind of pad. This is an
  artifact of ideal clocks, and it went away with propagated clocks after the tree (the routed
  design has +1.08 ns of output setup margin).
* ``u_mac_array`` lane product to the first adder-tree level, +1.344 ns: about twenty cells of carry
  chain and a long last net to a far capture flop.
* SRAM reads of ``u_diff_lines`` and ``u_lb_image``, +1.47 and +1.49 ns: the macro alone takes
  7.66 ns from clock to ``A_DOUT`` at this corner.

What it decided: the timing was close enough to carry on to clock trees, but 63.7% utilization
before the tree and repairs was well above the 53% target. The core height was then derived from a
formula with the growth measured from netlist to routed design (see the next record) instead of the
plan's estimate. Equivalence of the synthesized netlist to the RTL passed.
