Clock trees and routing: closing slack and slew
===============================================

With the outline from the growth formula (core 2127.84 x 1636.74 um), the layout went through
clock trees, repair in all three modes at both corners, routing and fill. Between layouts only the
sign-off command's slack and electrical checks were run (``--only slack,electrical``).

The first routed layout missed in two places::

    fail slew/func/slow_1p08V_125C: 4 pins over; worst u_datapath.u_mac_array._19360_/B 3.403 ns (at most 2.507)
    fail output_setup/shift/slow_1p08V_125C: -0.51049 ns (at least 0), u_spi_regs.miso_shift[15]$_DFFE_NP0P_/Q to spi_miso

Diagnosis:

* The slew misses were left by hold repair, which ran after the slew repair and loaded four nets
  of the MAC array's adder tree with delay cells. The repair now keeps a fifth of each slew limit in
  hand after hold repair.
* ``spi_miso`` launches on the falling edge. In the test modes the SPI domain runs on ``clk`` at
  40 ns, so the read shifter has half a period, 20 ns, against a 12 ns tester budget and a 4.5 ns
  output pad. The SPI test mux took ``clk`` from a leaf of the tree; it now takes it near the root.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst setup (ns)
     - Worst hold (ns)
     - Slew misses
   * - so_1
     - -0.510
     - +0.066
     - 4
   * - so_2
     - -0.12
     - 
     - 0
   * - so_3
     - +0.159
     - +0.055
     - 0
   * - so_5 (commit f69eabe)
     - +0.191
     - +0.055
     - 0

At so_5 every one of the 51 slack items and 28 electrical items passes. Func at the slow corner has
+1.262 ns of setup, and the worst setup item is ``spi_miso`` in the test modes.

The flow's own post-route timing reads about twice too late on the pad wires: its extraction gives
the bond-pad-to-pad wires about 1.9 pF against 0.23 pF in the sign-off command's extraction. The
sign-off figures are the ones used.
