Integration notes
=================

timpani is a complete die with its own pad ring, seal ring and bond pads, so integration means
bonding it into a package and connecting it to the panel's readout controller, a host with an SPI
master, and a tester. This note gives what the board and the software must do. Pins, protocols and
registers are in the Interface document.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - Net
     - Voltage
     - Pads
   * - ``VDD`` / ``VSS``
     - 1.2 V core
     - west 1 + 1, north 1 + 1, south 2 + 2
   * - ``IOVDD`` / ``IOVSS``
     - 3.3 V pad ring
     - north 1 + 1, east 1 + 1, south 1 + 1

Every supply pad must be bonded: the static drop of the core grid is budgeted with all eight core
pads feeding the ring. The south side carries supplies only.

Clocks
------

``clk`` is the 100 MHz core clock. ``in_clk`` comes from the readout controller with the input
data, and ``spi_sclk`` from the host; both are asynchronous to ``clk`` and need no phase relation.
``out_clk`` is made on the die from ``clk`` and forwarded with the output data, so the controller
captures the output port on ``out_clk`` and never on its own clock.

Bring-up
--------

1. Hold ``rst_n`` low for at least ten ``clk`` cycles with ``clk`` running, ``test_mode`` and
   ``scan_en`` low.
2. Release ``rst_n``. The first SPI transfer may start 100 ns later.
3. Read ``CONFIG`` for LANES and P. The controller must send one word every ``ceil(P/4)``
   ``in_clk`` cycles.
4. Write ``WIDTH``, ``HEIGHT``, the transform, requantizer, filter and inverse transform
   registers, the biases and both tables.
5. Write the 216 weights while ``CONTROL.run`` is 0, at the addresses that the Interface's Weights
   section gives for this LANES.
6. Set ``CONTROL.run``. Frames are accepted from the next word with ``in_frame``.

To change parameters or weights, wait until the last output word of a frame has left, clear
``run``, write, and set ``run`` again. ``WIDTH`` and ``HEIGHT`` alone may be written at any time;
they take effect at the next frame.

Monitoring
----------

``STATUS`` and ``DROP_COUNT`` clear on read, so a host that polls them once per frame sees every
event exactly once. A framing error or overflow means the controller broke the cadence or the
framing rules; the chip recovers by itself at the next ``in_frame``.

Test
----

``test_mode`` = 1 puts every flop on ``clk`` and bypasses the reset synchronizers. With ``scan_en``
= 1 the flops form four chains from ``scan_in[i]`` to ``scan_out[i]``, shifted at 25 MHz. The
chains' lengths and order come with the hand-off views.

The square keep-out in the south-east corner of the core is reserved for the foundry's process
monitor and holds no cells, rows, supply metal, routing or fill of timpani.

Hand-off views
--------------

``make handoff`` builds the GDS, a LEF abstract, Liberty views at the three corners, the final
netlist, extracted parasitics and the SDC of each mode from a clean checkout.
