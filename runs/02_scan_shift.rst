Scan shift simulation: a chain lost its data
============================================

The first run of the scan shift simulation on the stitched, placed netlist (chains of 1412, 1378,
1382 and 1394 flops) passed chains 0 to 2 and failed chain 3: the pattern shifted in did not come
out.

Cause: four reset synchronizers of ``clock_reset`` took their asynchronous reset from the soft
reset registers (``pipe_reset``, ``in_reset``, the registered flush request and the write-side
ready flag). Those registers are scan flops. While a pattern shifted through them, every 1 reset
the synchronizer flops further down chain 3, which cleared the chain under the shift.

Fix: in test mode the four synchronizers take ``rst_n`` alone as their reset source
(``test_mode ? rst_n : ...``), as the module's outputs already did. The RTL change was made in the
commit that added the spare clusters and the simulations.

.. list-table::
   :header-rows: 1

   * - Run
     - Chain 0
     - Chain 1
     - Chain 2
     - Chain 3
   * - before the fix
     - pass
     - pass
     - pass
     - fail
   * - after the fix
     - pass (1410)
     - pass (1380)
     - pass (1381)
     - pass (1395)

The simulation's self-test, which ties one scan input low in a copy of the netlist, failed as it
should in both runs. The four-state reset simulation passed before and after.
