Integration and production test
===============================

timpani is a complete die in IHP SG13G2 with its own pad ring, bond pads and seal ring. The panel's
readout controller sends raw pixels with their previous states into the west edge and takes display
pixels and new states back from the east edge. A host with an SPI master programs the chip through
the north edge, which also carries the clock, the reset and the test pins. Pins, protocols and
registers are defined in the Interface document. Coordinates and scan chain lengths below are read
from the routed layout of the release run (commit f75c004), whose routed DEF is byte for byte
that of b4a2443.

Die and pads
------------

The die is 2848 x 2360 um. Coordinates are in um from its south-west corner, seen from above with
north up. Going inwards from each edge come the kit's seal ring, whose inner edge lies 36.4 um from
the die edge (further in at its stepped corners), the bond pads from 70 to 140 um, the 180 um deep
pad cells and a 40 um margin for the core's supply ring. The core spans (360.00, 362.88) to
(2487.84, 1999.62), which is 2127.84 x 1636.74 um.

Each of the 62 pad cells (48 signals, 14 supplies) carries one of the kit's 70 x 70 um bond pads
(``bondpad_70x70``) on its outer edge, with its pin on TopMetal2. Bond pad centres lie 105 um from
the die edge, at a pitch of 94 um on the west and east edges, 108 um on the north edge and 326 um on
the south edge. The corners hold ``sg13g2_Corner`` cells and the gaps hold the kit's pad fillers.
Outputs are timed into a 10 pF board load, which is above the 2.1 pF limit of the output pad's
Liberty view but inside its delay tables (up to 15 pF). The table gives the bond pad centres, west
and east from south to north, north and south from west to east.

======  ================  ===================  ======  =======  =======
Edge    Pin               Pad cell             Dir     x (um)   y (um)
======  ================  ===================  ======  =======  =======
west    ``in_frame``      sg13g2_IOPadIn       in      105.0    374.0
west    ``in_valid``      sg13g2_IOPadIn       in      105.0    468.0
west    ``in_data[0]``    sg13g2_IOPadIn       in      105.0    562.0
west    ``in_data[1]``    sg13g2_IOPadIn       in      105.0    656.0
west    ``in_data[2]``    sg13g2_IOPadIn       in      105.0    750.0
west    ``in_data[3]``    sg13g2_IOPadIn       in      105.0    844.0
west    ``VDD``           sg13g2_IOPadVdd      supply  105.0    938.0
west    ``in_data[4]``    sg13g2_IOPadIn       in      105.0    1032.0
west    ``in_data[5]``    sg13g2_IOPadIn       in      105.0    1126.0
west    ``in_clk``        sg13g2_IOPadIn       in      105.0    1220.0
west    ``in_data[6]``    sg13g2_IOPadIn       in      105.0    1314.0
west    ``in_data[7]``    sg13g2_IOPadIn       in      105.0    1408.0
west    ``in_data[8]``    sg13g2_IOPadIn       in      105.0    1502.0
west    ``VSS``           sg13g2_IOPadVss      supply  105.0    1596.0
west    ``in_data[9]``    sg13g2_IOPadIn       in      105.0    1690.0
west    ``in_data[10]``   sg13g2_IOPadIn       in      105.0    1784.0
west    ``in_data[11]``   sg13g2_IOPadIn       in      105.0    1878.0
west    ``in_data[12]``   sg13g2_IOPadIn       in      105.0    1972.0
north   ``spi_cs_n``      sg13g2_IOPadIn       in      388.0    2255.0
north   ``spi_sclk``      sg13g2_IOPadIn       in      496.0    2255.0
north   ``spi_mosi``      sg13g2_IOPadIn       in      604.0    2255.0
north   ``spi_miso``      sg13g2_IOPadOut16mA  out     712.0    2255.0
north   ``IOVDD``         sg13g2_IOPadIOVdd    supply  820.0    2255.0
north   ``VDD``           sg13g2_IOPadVdd      supply  928.0    2255.0
north   ``scan_in[0]``    sg13g2_IOPadIn       in      1036.0   2255.0
north   ``scan_in[1]``    sg13g2_IOPadIn       in      1144.0   2255.0
north   ``scan_in[2]``    sg13g2_IOPadIn       in      1252.0   2255.0
north   ``scan_in[3]``    sg13g2_IOPadIn       in      1360.0   2255.0
north   ``rst_n``         sg13g2_IOPadIn       in      1468.0   2255.0
north   ``clk``           sg13g2_IOPadIn       in      1576.0   2255.0
north   ``test_mode``     sg13g2_IOPadIn       in      1684.0   2255.0
north   ``scan_en``       sg13g2_IOPadIn       in      1792.0   2255.0
north   ``scan_out[0]``   sg13g2_IOPadOut16mA  out     1900.0   2255.0
north   ``scan_out[1]``   sg13g2_IOPadOut16mA  out     2008.0   2255.0
north   ``scan_out[2]``   sg13g2_IOPadOut16mA  out     2116.0   2255.0
north   ``scan_out[3]``   sg13g2_IOPadOut16mA  out     2224.0   2255.0
north   ``VSS``           sg13g2_IOPadVss      supply  2332.0   2255.0
north   ``IOVSS``         sg13g2_IOPadIOVss    supply  2440.0   2255.0
east    ``out_frame``     sg13g2_IOPadOut16mA  out     2743.0   374.0
east    ``out_valid``     sg13g2_IOPadOut16mA  out     2743.0   468.0
east    ``out_data[0]``   sg13g2_IOPadOut16mA  out     2743.0   562.0
east    ``out_data[1]``   sg13g2_IOPadOut16mA  out     2743.0   656.0
east    ``out_data[2]``   sg13g2_IOPadOut16mA  out     2743.0   750.0
east    ``out_data[3]``   sg13g2_IOPadOut16mA  out     2743.0   844.0
east    ``IOVDD``         sg13g2_IOPadIOVdd    supply  2743.0   938.0
east    ``out_data[4]``   sg13g2_IOPadOut16mA  out     2743.0   1032.0
east    ``out_data[5]``   sg13g2_IOPadOut16mA  out     2743.0   1126.0
east    ``out_clk``       sg13g2_IOPadOut16mA  out     2743.0   1220.0
east    ``out_data[6]``   sg13g2_IOPadOut16mA  out     2743.0   1314.0
east    ``out_data[7]``   sg13g2_IOPadOut16mA  out     2743.0   1408.0
east    ``out_data[8]``   sg13g2_IOPadOut16mA  out     2743.0   1502.0
east    ``IOVSS``         sg13g2_IOPadIOVss    supply  2743.0   1596.0
east    ``out_data[9]``   sg13g2_IOPadOut16mA  out     2743.0   1690.0
east    ``out_data[10]``  sg13g2_IOPadOut16mA  out     2743.0   1784.0
east    ``out_data[11]``  sg13g2_IOPadOut16mA  out     2743.0   1878.0
east    ``out_data[12]``  sg13g2_IOPadOut16mA  out     2743.0   1972.0
south   ``VDD``           sg13g2_IOPadVdd      supply  606.0    105.0
south   ``VSS``           sg13g2_IOPadVss      supply  932.0    105.0
south   ``IOVDD``         sg13g2_IOPadIOVdd    supply  1258.0   105.0
south   ``IOVSS``         sg13g2_IOPadIOVss    supply  1584.0   105.0
south   ``VDD``           sg13g2_IOPadVdd      supply  1910.0   105.0
south   ``VSS``           sg13g2_IOPadVss      supply  2236.0   105.0
======  ================  ===================  ======  =======  =======

Process monitor keep-out
~~~~~~~~~~~~~~~~~~~~~~~~

The south-east corner of the core is reserved for the foundry's process monitor. The keep-out square
is a fifth of the core's shorter side (its height), 327.35 um on a side, and spans (2160.49, 362.88)
to (2487.84, 690.23). It holds nothing of timpani on any layer: no cells, rows, supply metal,
routing or fill. The layout blocks placement and Metal1 to TopMetal2 over a slightly larger
rectangle, (2160.48, 362.88) to (2487.84, 691.24), and the rows beside it end at x = 2160.00. The
project's keep-out check found no shape inside the square in the GDS of the release run, apart from
the two outline markers that cover the whole die.

Supplies
--------

=======================  ==============  ==============  ======================================
Net                      Voltage         Timed range     Pads
=======================  ==============  ==============  ======================================
``VDD`` / ``VSS``        1.2 V core      1.08 to 1.32 V  west 1 + 1, north 1 + 1, south 2 + 2
``IOVDD`` / ``IOVSS``    3.3 V pad ring  3.0 to 3.6 V    north 1 + 1, east 1 + 1, south 1 + 1
=======================  ==============  ==============  ======================================

Every supply pad must be bonded, because the static drop of the core grid (0.28% or 3.3 mV in the
sign-off run full1) was computed with all eight core pads feeding the core ring. The 3.3 V supply is
one ring through all pad cells, fed by three pairs for 21 output pads of 16 mA. No simultaneous
switching analysis has been made for it.

Clocks
------

``clk`` is the core clock, 100 MHz, or 110 MHz in the faster grade. ``in_clk`` (25 MHz, from the
readout controller) and ``spi_sclk`` (12.5 MHz at most, from the host) are asynchronous to it and
need no phase relation. ``out_clk`` is ``clk`` divided by four on the die and goes out with the
output data, so the controller captures the output port on ``out_clk`` and never on its own clock.

110 MHz grade
-------------

The 110 MHz grade is the A2 die signed off with ``clk`` at 9.09 ns (Specification, section Speed
grades). Release 1.1 binned the A1 die, which needs the 11-in-20 cadence below. For the board the
grade changes these things:

* ``out_clk`` runs at 27.5 MHz (36.36 ns). The output data still changes one core cycle after
  each ``out_clk`` edge, now 9.09 ns, and the controller keeps its 8 ns of setup and 0 ns of hold
  into 10 pF. The chip's worst output slack is 0.30 ns at the typical corner.
* ``in_clk`` stays at 25 MHz with the same 2 to 8 ns input window. The controller may keep the
  100 MHz cadence, one word every second cycle, for 12.5 Mpixel/s, with ``padding_stretch`` and
  ``exact_period`` set; or send each line at 11 words in every 20 ``in_clk`` cycles, for
  13.75 Mpixel/s, with ``exact_period`` set (Interface, section Cadence and framing).
* Power at the typical corner is 50.3 mW on the workload at 9.09 ns and 11 words in 20 cycles,
  against 46.7 mW at 10 ns (sign-off runs grade_a2 and release_a2). The static drop of the core
  grid is 0.30% (3.55 mV).
* Waits that the Interface counts in core cycles get shorter by a tenth, such as the weight access
  window after a frame (about 200 core cycles, 1.8 us). Waits given in ns or in ``in_clk`` cycles,
  such as the 100 ns before the first SPI transfer after ``rst_n``, stay as they are.

Power-up and reset
------------------

``rst_n`` is asserted asynchronously and released synchronously in each domain (Interface document,
section Resets). At power-up:

1. Ramp both supplies with ``rst_n``, ``test_mode`` and ``scan_en`` low. The design gives no order
   between the 1.2 V and 3.3 V supplies.
2. Start ``clk`` and ``in_clk`` and keep ``rst_n`` low for at least 10 ns (Interface document,
   section Resets). The testbench holds ``rst_n`` low for 20 ``clk`` periods with both clocks
   running, and that sequence is the one that has been simulated.
3. Release ``rst_n``. ``out_clk`` starts toggling, every register holds its reset value and
   ``CONTROL.run`` is 0, so input words are dropped and counted.
4. Start the first SPI transfer (``spi_cs_n`` falling) 100 ns or more after ``rst_n`` rises.

Programming
-----------

The SPI slave works in mode 0 with 40-clock transfers. ``spi_sclk`` must be low when ``spi_cs_n``
falls, and ``spi_cs_n`` must stay high for 100 ns between transfers. After reset the host goes
through these steps:

1. Reads ``CONFIG`` for LANES and P. The controller must send each line at exactly one word every
   ``ceil(P/4)`` ``in_clk`` cycles, which is every second cycle at LANES = 27.
2. Writes ``WIDTH``, ``HEIGHT``, the transform, requantizer, filter and inverse transform
   registers, the biases and both tables.
3. Writes the 216 weights while ``CONTROL.run`` and ``CONTROL.pipe_reset`` are 0. Weight ``k`` goes
   to ``0x800 + 32 * (k div LANES) + (k mod LANES)`` (Interface document, section Weights).
4. Sets ``CONTROL.run``, on an A2 part at 9.09 ns with ``exact_period`` and, with the two-cycle
   cadence, ``padding_stretch`` in the same write. The controller may launch the first
   word with ``in_frame`` at the second rising edge of ``in_clk`` after the write's 40th
   ``spi_sclk`` rise, or later (Interface, section Resets).

Parameters other than ``WIDTH`` and ``HEIGHT`` are used directly, so they are changed between
frames, after the last output word of the previous frame. ``WIDTH`` and ``HEIGHT`` may be written at
any time and take effect at the next frame. Weights can be accessed only while ``run`` is 0 and no
slot is in the pipeline, about 200 core cycles after the last word of a frame with its padding
lines. An access at another time is refused and sets ``STATUS.weight_refused``. Clearing ``run``
aborts a frame that is still open.

``STATUS`` and ``DROP_COUNT`` clear on read, so a host that polls them once per frame sees every
event exactly once. A framing error or an overflow means that the controller broke the cadence or
the framing rules. The chip recovers by itself at the next ``in_frame``.

Steppings
---------

A1 is a metal-only stepping of A0, and A2 one of A1, each built from spare cells that A0 already
carries (Specification, sections Stepping A1 and Stepping A2). Only the masks from Metal1 up change,
and every layer below Metal1 is the same in all three.

========  ========================  =================================  ============================
Stepping  Blend index               ``STATUS[3]``                      ``CONTROL[4:3]``
========  ========================  =================================  ============================
A0        ``min(sad, 31)``          reserved, reads 0                  read 0
A1        ``max(min(sad, 31), c)``  sticky, clear on read, set when    read 0
                                    any of the ten requantizers
                                    saturates inside the frame
A2        as A1                     as A1                              ``exact_period``,
                                                                       ``padding_stretch``
========  ========================  =================================  ============================

The parts ship as follows. A0 and A1 are 100 MHz parts. From release 1.2 the 110 MHz grade is a
bin of the A2 masks, and A2 also ships as a 100 MHz part.

==============  =============  ==================================  ===================================
Part            ``clk``        Controller cadence                  Software writes with ``run``
==============  =============  ==================================  ===================================
A0, A1          10 ns          one word every two ``in_clk``       nothing more
A2, 100 MHz     10 ns          one word every two ``in_clk``       nothing more
A2, 110 MHz     9.09 ns        one word every two ``in_clk``       ``exact_period``, ``padding_stretch``
A2, 110 MHz     9.09 ns        11 words in every 20 ``in_clk``     ``exact_period``
==============  =============  ==================================  ===================================

An A2 part whose software never writes the two bits behaves exactly as A1. At 9.09 ns
``exact_period`` keeps the last four rows of a frame within 2(j+1) core cycles of the other rows
instead of 4(j+1) (Interface, section Latency), and ``padding_stretch`` makes the padding slots
follow the 8.8-cycle word period that the 100 MHz controller gives at 9.09 ns. Software that runs on every stepping can
write the bits in any case, since A0 and A1 ignore them, and can tell A2 by reading them back.

Here ``c`` is four times the centre term ``|e| >> FILTER.motion_shift``, or 31 when that term is 8
or more. No register holds a stepping or an ID, and ``CONFIG`` reads the same in all three. ``STATUS[3]``
always reads 0 in A0, so software recognizes A1 by running a frame that saturates a requantizer and
then reading ``STATUS``. At the reset values of ``GAT_GAIN``, ``GAT_OFFSET``, ``IN_OFFSET`` and
``SHIFTS``, for example, ``z = isqrt(1024 x)``, and every raw pixel of 64 or more saturates the
network input. The testbench's saturation run with the A1 option checks that such a frame sets
``STATUS[3]`` and that the read clears it. The A1 GDS of the release run shows no difference from
A0's on any layer below Metal1 (``eco/a1/xor.rst``).

B0 is a base stepping with new masks on every layer. It has A2's pins, pads, registers and
function, so software written for A2 runs on it unchanged, and it fits A2's package and probe card:
the die, the pad ring and every pad position are A0's. What differs is power, the scan chains and
the cells. The datapath's registers sit behind 75 clock gates that open only in the cycles in
which their group loads, which takes the typical power on the released workload from 46.8 mW to
34.4 mW (Specification, section Stepping B0). The chains hold A2's registers, in
a new order with different lengths, and the spare cells sit in new places, so the scan patterns
and the spare map are B0's own (``doc/spares/b0``). B0 ships as a 100 MHz part. The 110 MHz grade
stays a bin of the A2 masks; B0 has not been judged at 9.09 ns.

B1 is a metal-only stepping of B0: every layer below Metal1 is B0's, so it fits B0's package,
probe card and pin order, and its scan chains and scan patterns are B0's, since the spare flops it
uses stay in their places in the chains. It adds two register bits and is otherwise B0. Its core
ring keeps 5 um between the VDD and VSS sides on TopMetal2, where A0 to B0 leave 3 um and break
the kit's rule TM2.bR (Specification, section Core ring spacing).

=========  ======================================  ==================================================
Stepping   ``CONTROL[5]``                          ``STATUS[5]``
=========  ======================================  ==================================================
A0 to B0   reads 0, writes ignored                 reads 0
B1         ``temporal_bypass``: the new state is   ``frame_done``: sticky, clear on read, set when the
           the denoised value ``y``                chip becomes quiet after a frame's last word
=========  ======================================  ==================================================

Software that changes parameters or weights between frames waits for ``frame_done`` instead of a
timed delay, as the Interface's section Frame end gives it: clear ``run`` where weights are to be
written, read ``STATUS`` once to discard an older flag, then wait, from the end of that read, for
the flag or four line periods and 100 core cycles. Software can tell B1 by writing ``CONTROL[5]``
and reading it back.
``temporal_bypass`` is written between frames like the other parameters. B1 ships as a 100 MHz
part, and its spare map is ``doc/spares/b1``.

Production test
---------------

``test_mode`` = 1 puts every flop on ``clk``, takes every reset straight from ``rst_n`` and holds
the clock gates open. ``rst_n`` stays high while the tester shifts and captures. ``in_clk`` and
``spi_sclk`` are not used, and the scan simulation holds them low.

Every flop is a scan flop in one of four chains from ``scan_in[i]`` to ``scan_out[i]``. The chains
are stitched by location after placement, so their order and lengths belong to one layout, and the
hand-off carries the order of the layout that it was built from. In the release layout they hold
5,580 flops, counted by following the scan path through its routed DEF, which has no SCANCHAINS
section.

=====  =====  ===========
Chain  Flops  Spare flops
=====  =====  ===========
0      1397   82
1      1395   45
2      1395   58
3      1393   58
=====  =====  ===========

Each chain starts with input port flops that capture on the falling edge of ``clk`` and ends on a
spare flop. The shorter chains are padded at the front of each load, and a full load takes 1397
shift cycles.

=======  ===========  ===============================
Phase    ``scan_en``  ``clk``
=======  ===========  ===============================
shift    1            25 MHz (40 ns period, 50% duty)
capture  0            one 40 ns cycle between loads
=======  ===========  ===============================

Timing in the shift and capture modes is closed for a tester that drives ``scan_in``, ``in_data``,
``in_valid``, ``in_frame``, ``spi_mosi`` and ``spi_cs_n`` between 0 and 12 ns after a rising edge
of ``clk``, and strobes ``scan_out``, ``out_clk``, ``out_data``, ``out_valid``, ``out_frame`` and
``spi_miso`` from 28 ns after that edge up to the next rising edge. Those two modes hold
``scan_en`` constant, and the scan mode times its change between them in the same 0 to 12 ns
window, from the pin to every scan enable and clock gate test enable. B1 meets it at every corner,
and its tester drives ``scan_en`` in that window like the other inputs. The earlier steppings miss
it, since their ``scan_en`` tree reaches the nearest scan enables before the clock's hold edge:

=========  =====================================  ==========================================
Stepping   ``scan_en`` in the scan mode           ``scan_en`` on the tester
=========  =====================================  ==========================================
A0         hold -1.257 ns at slow, -0.603 at      changes only while ``clk`` is stopped, at
           fast; setup -0.295 ns at slow, to the  least 40 ns after the last edge of ``clk``
           input port's falling-edge flops        and 40 ns before the next one
A1         hold -1.257 ns at slow, -0.603 at      as A0
           fast; setup -0.296 ns at slow
A2         hold -1.258 ns at slow, -0.603 at      as A0
           fast; setup -0.306 ns at slow
B0         hold -0.566 ns at slow, -0.376 at      as A0
           fast; setup +3.261 ns at slow
B1         hold +0.444 ns at fast, +1.885 at      between 0 and 12 ns after a rising edge of
           slow; setup +0.778 ns at slow          ``clk``
=========  =====================================  ==========================================

The figures are sign-off's worst slack of the paths from ``scan_en`` over the slow, typical and
fast corners (run scan_timing at 9ff35a8 for A0 to B0, the whole runs release_b1_23 and release_b1_24 for B1,
which gave the same figures).
The 110 MHz grade is tested as A2, since the test modes run ``clk`` at 40 ns in every grade. The scan shift
simulation of the stitched netlist strobes ``scan_out`` 15 ns after the rising edge and finds the
chain lengths above. The project makes no test patterns and has no fault coverage figure.

Hand-off views
--------------

``make handoff`` builds the A0 views from the routed design into ``build/timpani/handoff``. For A1,
``make eco-a1`` applies the metal changes to a copy of the routed A0 database and writes its GDS,
and ``make handoff BUILD=build/eco/a1`` then builds the same views into ``build/eco/a1/handoff``.
``make handoff-110`` builds the views of the 110 MHz grade from the A2 layout, on which the
grade now stands, into ``build/eco/a2/handoff_110``, every view with the constraints at 9.09 ns.
Only the functional mode's SDC differs from A2's. When the grade stood on the A1 masks (release
1.1), that SDC was 20,274 bytes and the Liberty views came out byte for byte equal to A1's,
because a timing model holds the chip's arcs and checks and no clock period, and the GDS, LEF,
netlist, SPEF, scan order and the test modes' SDC do not depend on the core clock.
The corners are slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, with the pad cells at 3.0 V,
3.3 V and 3.6 V. Each corner's Liberty view and SPEF and the SDC of each mode (func, shift, capture and
scan) are written in a session of their own. The Liberty views model the functional mode. Each SPEF is extracted with its corner's
model, the platform's extraction rules with vias at their LEF resistance and the capacitance at
112%, 100% and 88% for slow, typ and fast. Nets on a port are left out of the SPEF, because the pad
cells' Liberty pins already hold the bond pad's load. A view check, once it has refused a planted
fault of each kind, compares the pins of the LEF, netlist and Liberty views and the corner or mode
of each view. ``manifest.txt`` lists each view's SHA-256 and size.

``make b0-handoff`` builds the same views of B0 from its own routed design into
``build/b0/handoff``. From the layout of run release_b0 the view check passed, and the SPEF files
hold 42,585 nets each (491.0, 438.4 and 385.8 pF at slow, typ and fast). B0's scan order
(``timpani.scan``) is its own.

.. list-table:: Views of the release run (make handoff at f75c004 for A0, e27f0f2 for A1), sizes in bytes
   :header-rows: 1

   * - View
     - File
     - A0
     - A1
     - Written by
   * - layout
     - ``timpani.gds``
     - 108,145,228
     - 108,212,316
     - GDS stage, copied
   * - LEF abstract of the chip
     - ``timpani.lef``
     - 14,646
     - 14,646
     - ``write_abstract_lef``
   * - netlist
     - ``timpani.v``
     - 11,222,143
     - 11,224,809
     - ``write_verilog``, bond pads left out
   * - Liberty, slow corner
     - ``timpani.slow.lib``
     - 149,924
     - 149,908
     - ``write_timing_model``
   * - Liberty, typ corner
     - ``timpani.typ.lib``
     - 146,668
     - 146,711
     - ``write_timing_model``
   * - Liberty, fast corner
     - ``timpani.fast.lib``
     - 147,220
     - 147,208
     - ``write_timing_model``
   * - SPEF, slow corner
     - ``timpani.slow.spef``
     - 66,441,988
     - 66,606,414
     - ``write_corner_spef slow``
   * - SPEF, typ corner
     - ``timpani.typ.spef``
     - 66,441,979
     - 66,606,406
     - ``write_corner_spef typ``
   * - SPEF, fast corner
     - ``timpani.fast.spef``
     - 66,442,015
     - 66,606,437
     - ``write_corner_spef fast``
   * - SDC, func mode
     - ``timpani.func.sdc``
     - 20,280
     - 20,280
     - ``write_sdc``
   * - SDC, shift mode
     - ``timpani.shift.sdc``
     - 14,045
     - 14,045
     - ``write_sdc``
   * - SDC, capture mode
     - ``timpani.capture.sdc``
     - 14,045
     - 14,045
     - ``write_sdc``
   * - scan chain order
     - ``timpani.scan``
     - 378,020
     - 378,020
     - chain walk in ``flow/handoff.tcl``

Liberty views
~~~~~~~~~~~~~

Each Liberty view is one cell that holds the chip's port checks, its clock-to-output arcs and its
clock tree delays. It is written by ``write_timing_model`` in a session that reads only its own
corner's libraries (cells, pads and both memories) and its own corner's SPEF, so the recipe runs
three sessions for slow, typ and fast. We never write a view with a second corner loaded. In a trial
session that also held the slow libraries, the B0 fast view kept its fast output delays but took the
slow corner's minimum periods (8.94 ns for ``clk`` instead of 3.74 ns) and the memories' -55 C as
its temperature. The view check therefore asks, besides each corner's nominal voltage and
temperature, that every output's largest delay and every clock's minimum period fall by at least 5%
from slow to typ and from typ to fast. It passes on the views of A0, A1, A2 and B0 built at
80f593d.

An integrator times a view with ``timpani.func.sdc`` and drops its two ``set_disable_timing`` lines,
which name cells inside the die. The ``set_timing_derate`` lines must stay, because the view's delay
arcs carry no OCV derate while its checks already include it. ``make handoff-boundary`` (for B0
``make b0-handoff-boundary``) does exactly that. It places the view in a netlist of one instance,
times every port on it and on the routed design with its SPEF, and lists both slacks in
``handoff/boundary/report.txt``. The differences below are the view's slack less the design's, from
the views built at 80f593d. A1 and A2 give the same figures as A0.

===============================================  ======================  ======================
Ports                                            A0, slow / fast (ns)    B0, slow / fast (ns)
===============================================  ======================  ======================
inputs, ``scan_out``, ``spi_miso``, ``out_clk``  within 0.003 / 0.001    within 0.007 / 0.001
``out_data``, ``out_valid``, ``out_frame``       -0.20 / -0.09           -0.18 / -0.07
``scan_in``, setup                               +1.64 / +0.63           +1.76 / +0.78
``rst_n``, setup                                 +1.45 / +0.58           +1.56 / +0.61
===============================================  ======================  ======================

The output port reads less slack from the view, because the flops that launch ``out_data`` and the
divider that makes ``out_clk`` hang on one clock tree, and a timing model cannot credit their common
path. The routed design's hold path to ``out_data[7]`` at slow takes 0.20 ns of reconvergence
pessimism off, and the view shows exactly that much less slack, so the view is safe there. It is
optimistic on ``scan_in`` and ``rst_n``, whose only setup constraints are the one-period bounds
without clock latency. The view's check already subtracts the capture clock's latency, which the
bound then never adds back. Both bounds are internal to the die and are met on the routed design
(the report's first column), so an integrator should not read them from the view.

Two warnings are logged while each view is written, at every corner of every stepping, and neither
leaves the view wrong.

The first says that 48 nets have no parasitics. They are the 48 signal port nets, each joining a pad
cell's ``pad`` pin, its bond pad and the port, which the SPEF leaves out as described above, so the
timer gives them only their pin loads. The view's output tables are indexed by the load at the port,
and its input pins carry the pad cell's 0.19 to 0.24 pF, so the board, the package and the bond pad
itself are the integrator's load. Note that no view and no sign-off figure counts any capacitance
for the bond pad. The extractor read 1.62 pF on each of four such nets (``clk``, ``in_data[0]``,
``out_clk``, ``out_data[0]``) written out from the B0 layout at the typical corner. If all of it is
added to the 10 pF board load, ``make handoff-boundary BOUNDARY_LOAD=11.62`` (at 80f593d) lowers
the worst output setup slack of the views from 1.039 to 0.997 ns for A0 and from 1.285 to
1.267 ns for B0.

The second says that path exceptions with ``-through`` or ``-to`` are left out, so the model may be
too tight. The functional SDC has no ``-through``, and each of its ``-to`` names a clock: the
one-period bounds and hold false paths between ``clk``, ``in_clk`` and ``spi_sclk``, and the hold
multicycle from ``clk`` to ``out_clk``. A view written once from the SDC without these seven lines
was byte for byte the B0 slow view, so they are absent from the views, not applied wrongly. Most of
them join registers inside the die, where a view has no path. Two reach a port, and the integrator
takes them from ``timpani.func.sdc`` with the rest:

* The hold multicycle from ``clk`` to ``out_clk`` on ``out_data``, ``out_valid`` and ``out_frame``.
  A boundary run on the A0 views without that line showed hold misses of up to 1.76 ns at slow
  and 0.94 ns at fast, which the die does not have.
* The bound and the hold false path from ``clk`` to ``spi_sclk`` on ``scan_in``, whose paths in the
  functional mode end at flops of the SPI block.

Make targets
------------

Every target runs from the repository's root, and each stage reruns only when the content of its
inputs changes.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make layout``
     - synthesis, floorplan, placement, clock trees, routing and GDS under ``build/timpani/``
   * - ``make signoff``
     - every stage from a clean state to GDS, the whole recorded sign-off run and the project's own checks, then A1 (``signoff-a1``), A2 (``signoff-a2``), the spare maps and the grade (``signoff-110``), B0 (``signoff-b0``) and B1 (``signoff-b1`` and its spare map), one whole run after another
   * - ``make signoff-a1``
     - the A1 change on the routed A0 database, gate count, index-stage timing, XOR, equivalence, bench and the whole A1 sign-off run
   * - ``make handoff``
     - GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC per mode, with a check of the views; ``BUILD=build/eco/a1`` for A1
   * - ``make handoff-boundary``
     - port slack of the routed design against that of its Liberty views at slow and fast; ``b0-handoff-boundary`` for B0, ``BOUNDARY_LOAD=11.62`` for another load (pF) on every output
   * - ``make signoff-a2``
     - the A2 change on the routed A1 database, gate count, stage timing, XOR against A0 and A1, equivalence, bench lists, layers, the four-state padding run (``eco-a2-xprop``), spare check and the whole A2 sign-off run
   * - ``make eco-a2-bench``, ``make bench-faults``
     - the A2 bench lists at 10 and 9.09 ns; the planted faults, each of which its run must refuse
   * - ``make signoff-110``, ``make handoff-110``
     - the whole recorded sign-off run of the 110 MHz grade on the A2 build (built first if missing), and its hand-off views
   * - ``make grade-paths``, ``make sdc-unchanged``
     - the worst path of each class at 10 and 9.09 ns on sign-off's parasitics; the constraints of every mode against release 1.0's
   * - ``make spare-map``, ``make spare-map-doc``
     - the spare map of A0 and A1 with the spare check's figures; the copy in ``doc/spares/`` (``spare-map-a2``, ``spare-map-a2-doc`` for A2)
   * - ``make correlation``
     - the flow's post-route timing against sign-off's on the same DEF
   * - ``make bench-lanes``
     - every list's bench runs (A0, A1, A2, the grade and B0) with the chip built at LANES = 18, 24 and 32
   * - ``make b0-gates``, ``make b0-gate-faults``
     - the clock gate activity check of B0 on its RTL and both netlists; its planted faults
   * - ``make b0-route``, ``make signoff-b0``, ``make b0-handoff``, ``make b0-spare-map``
     - stepping B0: the main stages on the B0 RTL into ``build/b0/`` with the settings of ``b0/flow/``; the whole recorded B0 run and the A0 checks on B0's layout, with nine spare gates in reach and the gated clock report; B0's hand-off views; its spare map (``b0-spare-map-doc`` copies it to ``doc/spares/b0/``)
   * - ``make eco-b1``, ``make signoff-b1``, ``make b1-handoff``, ``make b1-spare-map``
     - stepping B1: the change on B0's routed database into ``build/b1/`` with its gate count, stage timing, XOR against B0, proofs and spare check; the B1 steps with scan shift, four-state reset, clock gate activity (``b1-gates``) and the whole recorded B1 run; B1's hand-off views; its spare map (``b1-spare-map-doc`` copies it to ``doc/spares/b1/``)
   * - ``make scan-sim xprop-sim spares-check``
     - scan shift through the four chains, four-state reset, spare distribution
   * - ``make wide-spacing-check``
     - the kit's spacing rules beside wide lines (Metal1 to Metal5 and TopMetal2's TM2.bR), wide lines against each other included, on A0's GDS; ``eco-a1-wide-spacing``, ``eco-a2-wide-spacing``, ``b0-wide-spacing-check`` and ``eco-b1-wide-spacing`` for the steppings
