First whole sign-off run (full1)
================================

The first whole ``signoff run signoff/timpani.toml`` on the routed layout and GDS of commit f69eabe
(RTL of b75618e), in all three modes at the slow, typical and fast corners with extracted
parasitics. It took 76 minutes, most of it DRC. The bench files were being extended while it ran;
the committed bench of 65bb66b passed lock, design and bench on its own afterwards.

Verdict: SIGNOFF FAIL, 27 checks passed, failed: routing, drc, clocks, record.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst over modes and corners
     - +0.191 ns (shift and capture, slow); func slow +1.083 ns
   * - hold slack, worst
     - +0.055 ns (capture, fast); func fast +0.059 ns
   * - power on the workload, typical corner
     - 46.8 mW (pads 8.8 mW, SRAMs 3.9 mW)
   * - static IR drop
     - 0.28% (3.3 mV)
   * - coverage, lines and branches
     - 99.5% and 99.4%
   * - mutants caught
     - 100% of 30 and 100% of 20 in control logic
   * - synthesized cells
     - 33,075
   * - standard-cell area
     - 737,320 um² (43,558 placed cells)
   * - LVS
     - 25 of 25 items pass

The worst func path at the slow corner is the datapath reset's recovery::

    Startpoint: u_clock_reset.u_datapath_reset.stage[1]$_DFF_PP0_
    Endpoint: u_out_port.entry[1][4]$_DFFE_PP0P_
                                           11.8140   data required time
                                           -8.0271   data arrival time

The failing items, each now a row of ``signoff/pending``::

    fail top_layer: 48 nets above Metal5: clk on TopMetal2 at 1576.000 2255.000 um, in_clk on TopMetal2 at 105.000 1220.000 um ...
    fail slew/func/typ_1p20V_25C: 153.68 ps (at most 150), u_spi_regs.miso_shift[15]$_DFFE_NP0P_/CLK; 1 of 5580 pins over
    fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.' at (1424.00, 1180.00) in timpani
    fail rule/M2Fil.h: 5 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00'
    fail rule/topmetal1_filler_Offgrid: 11536 of '3.1 topmetal1_filler_Offgrid: topmetal1_filler layer is Offgrid'
    error run: runs/signoff.csv has no row for timpani: run once with --record, and commit it

Diagnosis:

* ``top_layer``: the pad ring joins each bond pad to its I/O cell on TopMetal2. Both pins also
  exist on Metal2 to Metal5, so the joint can move down to Metal5.
* ``clocks``: the SPI read shifter's falling-edge clock was moved near the root of the ``clk`` tree
  for the test modes (see the route closure record), and its last net is now slow at the typical
  corner by 3.7 ps.
* ``drc``: every failing rule is the project's own fill. The tile fill puts shapes off the 5 nm
  grid, runs into the seal ring's corners, leaves four 800 um windows of the east half below 25%
  on Metal2 to Metal5, and adds no GatPoly inside the core, so GatPoly stays at about 12% of the die
  against a 15% minimum. The kit's own cells, memories and pads are clean apart from the bond pad
  markers that the command does not count.
* ``record``: no run has been recorded yet.
