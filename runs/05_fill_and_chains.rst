Fill density and balanced chains
================================

Two faults of the first full pass were found by the project's own checks before the sign-off DRC of
full1 reported them, and were fixed on a second layout (build folder ``next``, commit b4a2443).

Scan chains. With the spare flops inserted into the chains after stitching, the chains were 1416,
1382, 1389 and 1393 flops long, and the floorplan check failed::

    FAIL scan/chains: chain lengths 1382 to 1416 are not balanced

The spare clusters are now created before the chains are stitched, so the stitcher orders their
flops by location with the others: 1397, 1395, 1395 and 1393. The scan shift simulation, the
four-state reset simulation and the spare check pass on the placed and on the routed database.

Fill. The tile fill left GatPoly at 12.3% of the die against the decks' 15% minimum, because fill
can only go outside cell outlines. Decap cells would not help: the kit's fill cells already carry
dummy poly (36% of a ``fill_8`` against 40% of a ``decap_8``). A denser Activ tile crossed by two
poly strips raised GatPoly fill from 2.4% to 6.6% of the die. The fill also entered the seal
ring's stepped corners, and four 800 um windows of Metal2 to Metal5 stayed between 20 and 25%; fill
now follows the ring's drawn inside, and a second pass of narrow strips between wires lifts the
windows. The kit's density deck (``run_drc.py --density_only``) then passes all 37 rules.

.. list-table::
   :header-rows: 1

   * - Layer
     - Global before
     - Global after
     - Worst 800 um window after
   * - GatPoly
     - 12.3%
     - 16.5%
     - 
   * - Metal2
     - 35.8%
     - 38.1%
     - 26.3%
   * - Metal3
     - 45.0%
     - 47.7%
     - 27.1%
   * - Metal4
     - 45.9%
     - 50.7%
     - 33.1%
   * - Metal5
     - 44.9%
     - 51.9%
     - 35.0%

On the same layout, the sign-off command's slack and electrical checks pass: setup +0.374 ns,
hold +0.041 ns. The whole DRC of this GDS had not been run when this record was written.

Fill off the drawing grid. The back-end DRC of this GDS, still running at the time of writing,
had already reported fill shapes off the 5 nm grid on Metal2, Metal3, Metal4 and TopMetal1, as full1
did: KLayout's ``fill_region`` lines its tiles up with each region, so they land on any database
unit. Every fill tile is now moved onto the 5 nm grid after placing, by at most 2 nm, well inside
the clearance margins of the fill. On a GDS rebuilt with that change (build folder ``grid``, the
layout of b4a2443 otherwise unchanged), a count of the fill shapes with KLayout found none off the
grid, against 8,515 of 1,303,268 on the GDS before the change. The whole DRC has not been run on the
rebuilt GDS.
