Specification
=============

timpani denoises fluoroscopy frames as they stream from the panel's readout controller. Every raw
14-bit pixel passes a generalized Anscombe transform (GAT) that makes its noise roughly constant,
a three-layer 3x3 convolutional network estimates the noise in the transformed image, and the
estimate is subtracted. A recursive filter then blends the result with the pixel's previous state,
with a blend weight chosen by a local motion measure, and an inverse transform gives the display
pixel. The new state goes back to the controller's frame store with the display pixel.

The chip runs at 100 MHz and computes one pixel every ``P = ceil(216/LANES)`` core cycles, with
LANES multipliers in the MAC array. LANES is a build parameter from 18 to 32. At LANES = 27, P is 8
and a 1024 x 1024 frame takes 84 ms, enough for 10 pulses per second.

Pixel arithmetic
----------------

All values are integers. ``>>`` is an arithmetic right shift (rounding toward minus infinity),
``clamp(v, lo, hi)`` limits v to the range, and ``isqrt(v)`` is the floor of the square root. Rows
``r`` run from 0 to H-1 and columns ``c`` from 0 to W-1. Register names are those of the Interface
document, section Registers.

Transform
~~~~~~~~~

For raw pixel ``x`` (0 to 16383)::

   t = ((GAT_GAIN * x) >> 4) + GAT_OFFSET          (GAT_OFFSET signed 26 bits)
   z = isqrt(clamp(t, 0, 2^24 - 1))                (0 to 4095, unsigned 8.4)

With a panel gain of ``a`` ADU per electron, offset ``g`` and read-noise variance ``s2``, the
transform ``2/a * sqrt(a*x + 3/8*a^2 + s2 - a*g)`` in 8.4 format is obtained with
``GAT_GAIN = 16384/a`` and ``GAT_OFFSET = 1024*(3/8 + (s2 - a*g)/a^2)``. At a = 1 and no offset the
reset values give ``z = isqrt(1024 x)``, so a noise of one electron maps to 16 LSB of z.

Network input
~~~~~~~~~~~~~

::

   v  = (z - IN_OFFSET) >> SHIFTS.input
   a1 = clamp(v, 0, 255)
   saturated when v > 255

Layers
~~~~~~

Layer 1 maps the single input channel ``a1`` to four hidden channels ``h1``, layer 2 maps four to
four (``h2``), and layer 3 maps four channels to one noise estimate ``n``. Each output is a 3x3
convolution with zero padding: an input value outside the frame is 0. For output channel ``o`` of
layer ``l`` at (r, c)::

   acc = BIAS[o] + sum over i, dy, dx of W[k] * in_i(r + dy - 1, c + dx - 1)
   v   = acc >> SHIFTS.layer_l
   h1, h2:  clamp(v, 0, 255), saturated when v > 255
   n:       clamp(v, -128, 127), saturated when v > 127 or v < -128

Zero padding applies to the layer inputs themselves: ``a1``, ``h1`` and ``h2`` are 0 at every
position outside the frame, whatever the transform of a zero pixel would give, and a layer's result
at a position outside the frame is never used. Weights ``W[k]`` are signed 8-bit and activations unsigned 8-bit. ``dy`` and ``dx`` run from 0 to
2, and the tap is ``t = 3*dy + dx``. The product index ``k`` fixes the order of the MAC schedule
and the weight layout:

.. list-table::
   :header-rows: 1

   * - Layer
     - Products
     - k
     - Bias register
   * - 1 (in: a1, out: o = 0..3)
     - 36
     - ``9*o + t``
     - ``BIAS0`` to ``BIAS3``
   * - 2 (in: i = 0..3, out: o = 0..3)
     - 144
     - ``36 + 36*o + 9*i + t``
     - ``BIAS4`` to ``BIAS7``
   * - 3 (in: i = 0..3, out: n)
     - 36
     - ``180 + 9*i + t``
     - ``BIAS8``

The sum of 36 products lies within 22 signed bits, and with the bias within 23.

Residual
~~~~~~~~

::

   y = clamp(z(r, c) - (n << FILTER.residual_shift), 0, 4095)

Motion and temporal filter
~~~~~~~~~~~~~~~~~~~~~~~~~~

``s`` is the previous state that arrived with the input word of (r, c)::

   e     = y - s                                       (signed, 13 bits)
   m     = |e| >> FILTER.motion_shift
   sad   = sum of m over the 3x3 window around (r, c), with m = 0 outside the frame
   index = min(sad, 31)
   w     = BLEND[index]
   s_new = s + ((w * e) >> 8)

In stepping B1, ``CONTROL.temporal_bypass`` set makes ``s_new = y`` (section Stepping B1).
``s_new`` always lies between ``s`` and ``y``, so it needs no clamp. The motion shift lets software
put the index's range above the residual noise: with noise of 16 LSB per electron in z, a shift of
3 or 4 keeps a static area's index low while a moving edge still reaches 31.

Inverse transform
~~~~~~~~~~~~~~~~~

::

   d = clamp(((INV_GAIN * s_new * s_new) >> 20) + INV_OFFSET + INV_BIAS[s_new >> 8], 0, 16383)

``INV_BIAS`` entries are signed 8-bit. The output word of (r, c) holds ``d`` and ``s_new``.

Saturation signals
~~~~~~~~~~~~~~~~~~

Each of the ten requantizers (network input, four channels of layer 1, four of layer 2, layer 3)
gives a saturation signal for every pixel. A0 brings them out of the MAC array unused, and
``STATUS[3]`` reads 0. The A1 stepping turns that bit into a clear-on-read flag that records any of
them.

Sequencing
----------

The sequencer runs one pixel slot of P core cycles for each input word. Within a line, input words
come one every ``T = 4 * ceil(P/4)`` core cycles, so the sequencer waits for each word and starts its
slot when the word leaves the input FIFO.

The three layers are packed into one slot. In the slot of input pixel (R, C), layer 1 computes
(R-1, C-1), layer 2 computes (R-2, C-3) from layer-1 results of earlier slots, and layer 3 computes
(R-3, C-5); the motion window then closes for (R-4, C-6). Each layer needs the one below it one row
and one column ahead, and it takes that from the previous slot. The output of (r, c) therefore
comes from the slot of input word (r+4, c+6), six slots after word (r+4, c): the look-ahead is
``k = 6`` slots.

To finish the last six columns of a line, the sequencer runs six padding slots after the W-th word,
with a zero input. After line H-1 it runs four padding lines of W + 6 padding slots each. Every
padding slot starts T core cycles after the previous slot, in right-edge padding and in padding
lines alike, so that it stands exactly where an input word would have started one (A2 can stretch
them, see Stepping A2). Each padding line starts one line period after the previous line, where
the line period is the number of core cycles from the first word of line H-2 to the first word of
line H-1 of the same frame, rounded up to a multiple of four. The rounding hides the one-cycle
uncertainty of the FIFO's synchronizers when it shortens the measurement, but turns one extra
cycle into four (Interface, section Latency). A padding line also waits until the previous one has
started its last slot, which matters only when its slots are slower than the input words. The
minimum line gap of 32 ``in_clk`` cycles leaves room for the six padding slots (at most 72 core
cycles against 128).

Latency
~~~~~~~

The latency of the Interface document is ``k * T`` plus a fixed pipeline:

.. list-table::
   :header-rows: 1

   * - Part
     - Core cycles
   * - six slots of look-ahead, ``6 * T``
     - 48 at LANES = 27, 72 at LANES = 18
   * - pipeline (port, FIFO, transform, slot, filter, output alignment)
     - at most 72 (49 to 56 measured at LANES = 18 and 24)
   * - padding rows, as measured periods add up over four padding lines
     - at most 16

LANES = 18 sets the bound: 72 + 72 + 16 = 160. The pipeline figures come from ``make bench-lanes``
(latency 121 to 128 core cycles at T = 12).

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit (module)
     - Clock
     - Job
   * - ``in_port``
     - ``in_clk``, ``clk``
     - DDR capture, word assembly, 8-deep asynchronous FIFO with Gray pointers into ``clk``;
       overflow and write-side drops
   * - ``sequencer``
     - ``clk``
     - framing, shadowed W and H, row and column counters, one slot per word, six padding slots
       per line and four padding lines paced at T
   * - ``datapath``
     - ``clk``
     - holds the pixel units below, from the raw pixel to the output word
   * - ``gat``
     - ``clk``
     - transform with a pipelined integer square root
   * - ``line_buffer`` (x3)
     - ``clk``
     - previous lines per column in one 64-bit word: three lines of z, two lines of each hidden
       layer (4 channels x 8 bits)
   * - ``window``
     - ``clk``
     - 3x3 windows of the three layers with zero padding
   * - ``mac_array``
     - ``clk``
     - LANES int8 x uint8 lanes on the static schedule, segmented reduction into nine channel
       accumulators, bias and requantizers with saturation signals
   * - ``weight_store``
     - ``clk``
     - four 64x64 banks read every cycle as one 256-bit row; SPI access while idle
   * - ``residual``, ``state_delay``, ``motion``, ``temporal``, ``inverse_gat``
     - ``clk``
     - the filter stages of the Pixel arithmetic section
   * - ``out_port``
     - ``clk``
     - ``out_clk`` divider, 2-word holding FIFO, centre-aligned DDR launch
   * - ``spi_regs``
     - ``spi_sclk``, ``clk``
     - SPI slave, register file, status, weight access
   * - ``clock_reset``
     - all
     - test-mode clock muxes, reset synchronizers, soft resets

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Contents
     - Accesses
   * - ``u_lb_image``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - z of three lines (36 bits)
     - one read and one write per slot
   * - ``u_lb_hidden1``, ``u_lb_hidden2``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - two lines of four 8-bit channels (64 bits)
     - one read and one write per slot
   * - ``u_state_delay``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - previous states of earlier lines
     - one read and one write per slot
   * - ``u_diff_lines``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - e for two lines and the previous state for one line
     - one read and one write per slot
   * - ``u_weight0`` to ``u_weight3``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - weight bytes 0-7, 8-15, 16-23 and 24-31 of each row
     - one read every cycle while running

Each SRAM sits behind a wrapper (``sram_1024x64``, ``sram_64x64``) that ties ``A_DLY`` to 1 and the
BIST inputs to 0. At the slow corner a 1024x64 read takes up to 7.4 ns, or 7.8 ns with the 5% late
derate. Of the 10 ns period, 0.3 ns goes to uncertainty and about 0.1 ns to setup, which leaves
about 1.8 ns for wire and clock skew. Its read data is therefore captured by flops with no logic
in front of them, placed along the macro's pin edge, and the macro and its capture band hang under
one parent clock buffer. The 64x64 read takes 5.2 ns; its row is registered at the pins and again
beside the lanes, which costs only flops because the row address is known a cycle ahead.

The 1024x64 capture flops have no enable: they load ``A_DOUT`` on every clock edge, also in the
cycles of a slot that only write or do nothing. This relies on ``A_DOUT`` keeping the last read
word until the next read. The timing waveform of the macro's datasheet in the kit's SRAM library
(RM_IHPSG13_1P_1024x64_c2_bm_bist, section Timing Diagrams) shows exactly this: ``A_DOUT`` changes
only a clock-to-output time after a READ or WRITE-THROUGH edge, and stays unchanged through the
WRITE and NO OPERATION cycles. The kit's simulation model behaves the same way.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Notes
   * - ``clk``
     - pad ``clk``, north
     - 10 ns (func), 40 ns (shift)
     - core; every flop in test mode
   * - ``in_clk``
     - pad ``in_clk``, west
     - 40 ns
     - input port, asynchronous to ``clk``, both edges
   * - ``spi_sclk``
     - pad ``spi_sclk``, north
     - 80 ns
     - SPI, asynchronous to ``clk``
   * - ``out_clk``
     - divider flop in ``clk``, forwarded on pad ``out_clk``, east
     - 40 ns
     - output port

The functional mode has ``test_mode`` = 0 and ``scan_en`` = 0. In test mode a clock mux per domain
puts every flop on ``clk``, every reset comes straight from ``rst_n``, and the clock gates are held
open by their test enable. The shift mode has ``scan_en`` = 1 with ``clk`` at 40 ns, and the
capture mode ``scan_en`` = 0, also at 40 ns, where the domains' flops are timed against each
other on one clock. The scan mode, also at 40 ns, leaves ``scan_en`` free as a tester input in the
0 to 12 ns window, so that its path to every scan enable and clock gate test enable is timed when
it switches between shift and capture. The flow repairs timing in the first three modes only, and
sign-off times all four.

The input port's clock tree is small: 270 registers on the rising edge of ``in_clk`` and 13 that
capture the first half of each word on its falling edge. The plan aimed at about 0.9 ns of
insertion for the falling-edge branch, to keep the 2 ns input hold. Sign-off measures more, from
the ``in_clk`` pin through its input pad to the register clock pins, but the port budgets count from
the mean arrival at the port registers, so insertion alone does not eat into them. The margins
below are sign-off's slack of the ``in_data``, ``in_valid`` and ``in_frame`` inputs in the
functional mode on the layout of the recorded run (see the run table).

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion, rising-edge registers (ns)
     - Insertion, falling-edge registers (ns)
     - Setup slack, rising / falling edge (ns)
     - Hold slack, rising / falling edge (ns)
   * - slow_1p08V_125C
     - 1.78 to 1.81
     - 2.05 to 2.06
     - 6.69 / 10.31
     - 3.17 / 0.49
   * - typ_1p20V_25C
     - 1.10 to 1.12
     - 1.27
     - 8.57 / 10.86
     - 2.73 / 1.04
   * - fast_1p32V_m40C
     - 0.70 to 0.72
     - 0.82
     - 9.61 / 11.16
     - 2.51 / 1.36

Crossings between the domains go through two-flop synchronizers (``sync_cell``): Gray pointers of
the input FIFO, toggle handshakes of the SPI requests, toggles that count dropped words, and the
soft resets. Data that crosses beside them (FIFO entries, SPI address and data, read data) is held
stable until the handshake has been seen.

Size and LANES
--------------

The first synthesis of the whole chip at LANES = 27 (RTL of commit b75618e, slow corner, before
scan and layout) gave these cells, not counting the nine SRAMs and 62 pads:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um²)
   * - ``u_datapath.u_mac_array``
     - 16,215
     - 224,712
   * - ``u_datapath.u_inverse_gat``
     - 2,406
     - 30,832
   * - ``u_datapath.u_gat``
     - 1,662
     - 24,950
   * - ``u_datapath`` windows (three)
     - 2,594
     - 51,326
   * - ``u_datapath``, the rest
     - 4,927
     - 97,962
   * - ``u_spi_regs``
     - 2,625
     - 66,848
   * - ``u_in_port``, ``u_sequencer``, ``u_out_port``, ``u_clock_reset``
     - 2,157
     - 43,570
   * - top-level glue
     - 441
     - 4,053
   * - total
     - 33,027
     - 544,253

Each lane costs about 640 cells (LANES = 18 gave 22,000 cells for the datapath against 27,800 at
27). LANES = 24 would come nearest 31,000 cells, but its slot of nine cycles stretches the word
period to twelve cycles, which gives 8.3 Mpixel/s and misses both the throughput goal of one pixel
every eight cycles and the 10 pulses per second of a 1024 x 1024 frame. LANES = 27 is the smallest
value that keeps P at 8, and of the values that do it comes nearest 31,000 cells, so it stays.

Stepping A1
-----------

A1 is a metal-only stepping of A0: every layer below Metal1 stays as it is, and no cell is added,
moved or resized. It changes two things, each from spare cells that A0 already carries.

* The blend index becomes ``max(min(sad, 31), c)``, where ``c = 31`` if
  ``|e(r, c)| >> FILTER.motion_shift`` is 8 or more and ``4 * (|e(r, c)| >> FILTER.motion_shift)``
  otherwise, so that a moving guidewire tip, which shows in the centre difference before the sum
  grows, is not smeared. A0 registers the saturated sum and the pre-saturated centre term side by
  side and keeps both, and the stage from them to the index register is a plain register-to-register
  stage with room for the change.
* ``STATUS[3]`` becomes a clear-on-read flag, set when any of the ten requantizers saturates on a
  pixel inside the frame, with the same-cycle rule as the other flags. A0 brings the ten
  saturation signals to the register file and reads the bit as 0.

Both changes are scripts on A0's routed database (``eco/a1/``), proved equivalent to A0's RTL with
the patches of ``eco/a1/`` applied, and signed off with A0's limits by their own configuration. The
reference model takes the A1 index as an option, and the bench runs the A1 copies of the cases with
``+a1``. The script finds what it connects by query (registers by their RTL names, the STATUS read
strobe and address decode by their logic function, spares by their tied inputs), so a new
synthesis of A0 does not break it. On the release database the blend index takes 15 spare gates
and the flag 13 gates and one flop, and the index stage keeps 3.61 ns of setup slack at the slow
corner in sign-off (6.98 ns in A0).

Stepping A2
-----------

A2 is a metal-only stepping of A1 under the same rules: nothing below Metal1 differs from A0, no
cell is added, moved or resized, and each change is built from placed spare cells within 30 gates.
It lets the 110 MHz grade run with the controller of the 100 MHz grade, which sends a word every
two ``in_clk`` cycles, 8.8 core cycles at 9.09 ns. In A1 every padding slot starts T = 8 core
cycles after the previous slot, so at that cadence the padding lines run ahead of the input grid
by 0.8 core cycles a column. A2 adds two bits to ``CONTROL``. Both reset to 0, and with both at 0
A2 behaves exactly as A1, so a 100 MHz part whose software never writes them is an A1 part.

* ``padding_stretch`` (``CONTROL[3]``) makes four of every five padding slots nine core cycles
  long and the fifth eight, 8.8 on average. A three-bit shift register with period five (000,
  001, 011, 110, 100) steps one cycle after each padding slot starts. While the bit is set and the
  register is not 000, the slot that would start when the slot counter reaches T waits one cycle.
  This applies to the six right-edge slots after every line, the first one included, whose phase
  the line's last word has already stepped, and to the padding lines alike. The slot counter
  keeps counting, so the slot starts at T + 1. The hold is gated with the padding state (a padding
  line running or right-edge slots left), so the slots of real words keep T whatever the phase.
  The phase register is reset with the sequencer (``rst_n`` and ``pipe_reset``), and its states
  010, 101 and 111, which it never reaches, lead back into the cycle within two steps. The
  controller's word period at 9.09 ns is 80 / 9.09 = 8.8009 core cycles, so over any run of
  padding slots the slots stay within 0.8 core cycles of the controller's grid, and a padding line
  of 1030 slots runs 0.9 cycles further ahead.
* ``exact_period`` (``CONTROL[4]``) makes the padding lines follow the measured line period
  instead of the period rounded to a multiple of four core cycles. At 10 ns the true period is
  such a multiple and the rounding recovers it, but at 4.4 core cycles an ``in_clk`` cycle it errs
  by up to four cycles per padding line in every frame. The register holds the period minus one,
  and the rounded value keeps the measurement's upper bits unless the measurement's two low bits
  are 0. The change therefore only loads the two low bits from the line timer, when they are not
  both 0, and a measurement that ends in two zero bits comes out one cycle short (Interface,
  section Latency).

Software sets ``exact_period`` at 9.09 ns with either cadence, and ``padding_stretch`` only at
9.09 ns with the two-cycle cadence (Interface, section Cadence and framing). A write that changes either bit during
a frame changes the timing of the padding slots or lines that follow, never a pixel value.

The sequencer sits in the west half of the core, about x = 610 to 960 um and y = 1300 to 1570 um,
and the register file's read sampling and ``CONTROL`` write strobe near x = 2030 to 2230 um,
y = 1570 to 1620 um. The phase register, the hold and the period bits use spare clusters around
the sequencer, and the two register bits with their read-back use clusters beside the read
sampling registers, so one long wire carries each bit west. The spares are chosen so that every
cell keeps eight spare gates and one spare flop within 100 um (the reach rule of the
requirements), counting the spares that A1 and A2 use as logic.

.. list-table::
   :header-rows: 1

   * - Change
     - Logic
     - Gates (planned)
     - Flops
   * - padding stretch
     - phase register with its enables, the hold and its gating, ``CONTROL[3]`` with its write
       and read-back, and the ``CONTROL`` address decode of the read sampling
     - 18
     - 4
   * - exact period
     - two low period bits from the line timer, ``CONTROL[4]`` with its write and read-back
     - 8
     - 1

Like A1, the change is a script on A1's routed database (``eco/a2/``) that finds registers by their
RTL names, the load enable of the period register and the read sampling's address bits by their
logic function, and spares by their tied inputs. It is proved equivalent to the A1 RTL with the
patches of ``eco/a2/`` applied and signed off with A0's limits at 10 ns and with the grade's limits
at 9.09 ns.

Speed grades
------------

The masks are sold in two speed grades, which differ only in the core clock at which they are
signed off. Release 1.1 binned A1 at 110 MHz, and from release 1.2 the 110 MHz grade is a bin of
A2, while A1 stays a 100 MHz part. The layout, the registers, the port budgets and every figure counted in core cycles
(the slot of P = 8 cycles, the latency bound of 160 cycles) stay the same, so the pixel rate scales
with the clock.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk``
     - ``out_clk``
     - Pixel rate
     - 1024 x 1024 frame
   * - 100 MHz
     - 10 ns
     - 40 ns (25 MHz)
     - 12.5 Mpixel/s
     - 83.9 ms
   * - 110 MHz
     - 9.09 ns
     - 36.36 ns (27.5 MHz)
     - 13.75 Mpixel/s
     - 76.3 ms

``in_clk``, ``spi_sclk`` and the tester's ``clk`` stay at 40, 80 and 40 ns. The constraints take
the core period from ``CLK_PERIOD`` (10 ns unless it is set), which sets ``clk`` in the functional
mode, and with it ``out_clk``, and the one-cycle bounds on the crossings and on ``rst_n``.

Every path between ``clk`` registers and every path to the output port loses the 0.91 ns by which
the period shrinks. The table gives the worst setup slack of each class that sets the limit, in the
functional mode, on the A1 layout with sign-off's parasitics (``make grade-paths``; the worst
corner is named). The last column is the period at which the class would reach zero slack.

.. list-table::
   :header-rows: 1

   * - Path class
     - At 10 ns
     - At 9.09 ns
     - Shortest period
   * - output port, ``out_data[3]`` (typ)
     - +1.214
     - +0.304
     - 8.79 ns
   * - MAC accumulators, ``accumulator[8][22]`` (slow)
     - +1.598
     - +0.688
     - 8.40 ns
   * - inverse transform, ``scaled_high[27]`` (slow)
     - +1.678
     - +0.768
     - 8.32 ns
   * - 1024x64 SRAM read into its capture flops, ``u_lb_hidden1`` (slow)
     - +1.696
     - +0.786
     - 8.30 ns

The output port sets the limit. Its data leaves one core cycle after an ``out_clk`` edge and must
reach the pin 8 ns before the next edge, which leaves the core period minus 8 ns: 2 ns at 100 MHz and 1.09 ns at
110 MHz. The launch register, its pad and the board load take 0.79 ns of that beyond the edge of
``out_clk`` at its own pin, so these masks meet a core period of 8.79 ns (113.8 MHz) and no
shorter. Hold does not depend on the period, except at the output port, whose hold is checked
against the next launch one core cycle later (+7.54 ns at 9.09 ns, slow corner).

At 110 MHz the chip takes an input word every T = 8 core cycles, 72.7 ns. The controller's cadence
of the 100 MHz grade, one word every two ``in_clk`` cycles (80 ns), keeps the pixel rate at
12.5 Mpixel/s. In A1 it also leaves the padding slots, which still start every T core cycles,
ahead of where the controller's words would have started: the six right-edge slots by up to 4.8
core cycles, and the four padding lines by 0.8 core cycles a column, up to 824 cycles (7.5 us) at
the end of a 1024-pixel line. The last four rows of a frame then leave early, which the
Interface's latency rule does not allow. A1 at 110 MHz therefore needs the controller to send
each line at the slot rate, 11 words in every 20 ``in_clk`` cycles, which also gives the grade's
13.75 Mpixel/s. A2 follows either cadence (Stepping A2, and Interface, section Cadence and
framing), and from release 1.2 the 110 MHz grade is a bin of the A2 masks.

Stepping B0
-----------

B0 is a base stepping: new RTL, synthesis, floorplan, clock tree, routing and masks. Its function
is A2's, register for register and port for port, with the A1 and A2 changes written into the RTL,
so no spare cell of B0 carries logic. It exists to cut power. Software written for A2 runs on B0
unchanged.

B0's RTL is the A2 copy of the RTL (``rtl/`` with the patches of ``eco/a1`` and ``eco/a2``) with the
patches of ``b0/rtl`` applied on top, one patch per unit that changes. Modules that B0 does not
change come from the A2 copy, so there is no second copy of them. B0's flow settings that differ
from A0's are the scripts in ``b0/flow``.

Power analysis
~~~~~~~~~~~~~~

Sign-off's power of the A0 release database on the workload is 46.76 mW at the typical corner
(run power_a0 of the Stepping B0 run record). By part:

.. list-table::
   :header-rows: 1

   * - Part
     - mW
   * - registers (5,555 scan flops)
     - 22.18
   * - pads
     - 8.79
   * - clock tree and clock gates
     - 8.65
   * - SRAMs
     - 3.90
   * - other logic
     - 3.24

A flop that sees every ``clk`` edge draws about 3.3 uW from its clock pin alone, whatever its data
does, and the leaf buffers of the tree add about 1.1 uW per flop. Most datapath registers load
once per slot, in the cycle named by a slot token, and the workload keeps the pipeline busy 45% of
the time (the duty of ``stage_active``), so a slot token is high in 5.6% of the cycles. A register
group behind a clock gate keeps its data power and the rate times its clock power. Applied group by
group (``scripts/power_groups.py`` on the same run), this gives:

.. list-table::
   :header-rows: 1

   * - Group
     - Flops
     - A0 flops + leaves (mW)
     - Enable
     - Load rate
     - B0 estimate (mW)
   * - position holds (``info``, ``image_oldest``), input pixel
     - 234
     - 1.07
     - ``slot_start``, ``tap[6k]``
     - 0.056
     - 0.09
   * - transform stages
     - 203
     - 1.02
     - ``tap[1]`` to ``tap[8]``
     - 0.056
     - 0.17
   * - windows of layers 1, 2 and 3
     - 647
     - 3.15
     - the window's load token
     - 0.056
     - 0.44
   * - line and state-delay captures
     - 285
     - 1.38
     - the token two cycles after the read (``state_delayed``: ``select``, three after)
     - 0.056
     - 0.17
   * - residual, motion window and stages, filter and inverse stages
     - 369
     - 1.79
     - the token of each stage
     - 0.056
     - 0.23
   * - lane operands and products, adder trees
     - 1,324
     - 9.53
     - ``stage_active[3]`` to ``[7]``
     - 0.448
     - 6.30
   * - channel accumulators
     - 207
     - 1.08
     - per channel, stage 8 of its cycles
     - 0.06 to 0.11
     - 0.20
   * - weight row capture
     - 253
     - 2.00
     - ``stage_active[2]`` or an SPI read
     - 0.448
     - 1.36
   * - weight write fields
     - 64
     - 0.31
     - an SPI access to the bank
     - 0
     - 0.03
   * - total of the gated groups
     - 3,586
     - 21.33
     -
     -
     - 9.00

The saving is 12.3 mW, so B0 comes to about 34.4 mW plus 0.1 mW for the 75 new gates, 3 mW
under the goal of 37.5 mW. The estimate assumes that the part of the tree above the leaves keeps
its A0 power (3.1 mW).
The MAC lanes dominate what remains, and they do real work in every busy cycle, so gating cannot
take them further. The pads (8.8 mW) carry the 10 pF board load of the output port and stay.

Flops that stay on the free-running clock, and why:

* the slot tokens, ``stage_active`` and the MAC schedule state, which are the enables themselves;
* the SRAM pin registers (enable, write and read clear every cycle; the address registers are 8 to
  10 flops each, less than a gate's worth of saving);
* the motion sum and blend index, the result and saturation strobes, the noise estimate (under 15
  flops each);
* the sequencer's counters and timers, the input and output ports and every synchronizer, which
  step every cycle of their clock;
* the register file, whose tables have had gates since A0 and whose other registers are small;
* the spare flops, so that a metal-only change can use them for logic clocked every cycle.

The SRAMs already see their chip enable only in the cycles that access them, so B0 leaves them as
they are. The multipliers take their operands from gated registers, which hold still while the
pipeline is idle, so no further operand isolation is needed.

Gates
~~~~~

Every gate is a ``clock_gate`` wrapper (``sg13g2_slgcp_1``, a latch and an AND). Its enable comes
from a register of the schedule, at most through the decode of a few bits (the accumulators' channel
cycles, the weight banks' SPI select for the write fields), and is true in the cycle at whose end
the group loads. The weight row capture of a bank loads one cycle after the bank's ``read`` pin,
that is on ``stage_active[2]`` or ``read_pending[1]``, so that a register-file read returns the row
that the macro has just read. The 1,289 flops of these groups that had a load enable in A2 lose
their enable mux. One gate serves each pipeline stage of a group, one each line buffer and weight
bank, and one each accumulator channel. Groups that spread over the MAC area are split further,
so that no gate's flops spread much beyond 300 um: the lane registers by the weight bank that
feeds them (lanes 0 to 7, 8 to 15, 16 to 23 and 24 to 26), the adder trees by segment slot, and
the layer-2 and layer-3 windows by channel. That makes 75 new gates: 7 for the slot inputs and
position holds, 8 for the transform, 10 for the windows, 6 for the line and state-delay captures,
10 for the residual, motion, filter and inverse stages, 17 for the lanes and adder trees, 9 for the
accumulators and 8 for the weight banks.

The new gates' test enable is ``scan_en``. In shift every gate is open, so the chains shift
through every group. In capture, and in test-mode operation with ``scan_en`` at 0, each gate
follows its functional enable, so a capture pulse loads a gated group only when its enable is set,
and the chip processes frames in test mode as A2 does (Interface, section Pins). The enable logic
is then observed by capture like any other logic. The register file's table gates keep
``test_mode`` as their test enable, as the Interface describes.

Registers without reset stay without reset. A register behind a closed gate holds its last value
where A2's loaded a copy of its unchanged input, and a reader only reads it in the cycles after the
token that loads it. ``rst_n`` and ``pipe_reset`` clear the tokens with the sequencer, and
``in_reset`` lets the slots already started run to their end, as in A2. Flops with an asynchronous
reset behind a gate still reset while the gate is closed.

Clocking
~~~~~~~~

The ``clk`` tree runs from the root through each gate to its group: the tree builder builds a
subtree under each gate's output and balances the gated flops with the free-running ones, so each
gate's clock pin is early by its subtree's insertion. A gate is placed at the centre of its group.
Stage-to-stage paths without logic (``info``, ``image_oldest``, the transform's remainder bits, the
filter and inverse stages) now cross two subtrees where A0 had a common path, so the skew between
gated and free-running sinks is reported on its own by the clock script, and hold repair at the fast
corner covers what the tree leaves. The free-running tree keeps leaves in the gated regions for the
spare flops. Each 1024x64 SRAM and the gate of its capture band hang under one parent buffer, so the
read path keeps a common clock path down to that buffer, and the capture flops' clock arrives one
gate and one leaf later than the macro's, which adds to the read's setup margin. The weight banks
and their capture gates do the same.

The gate's own clock arrives ahead of its flops' clocks by the subtree's insertion, so an enable
path has that much less than a period. Enables come straight from registers, so this costs nothing
that matters at 10 ns. Hold between a gated and a free-running branch is repaired at the fast
corner like any other hold path. The project's clock script reports the insertion delay and skew of
the gated and the free-running sinks separately.

Outline and spares
~~~~~~~~~~~~~~~~~~

Gating removes the load mux of 1,289 flops, but the split leaves and hold cells take back part of
that, so B0's area is measured, not assumed. If its routed utilization in A0's outline stays within
the floorplan check's band of 53% (2 points), B0 keeps A0's outline and pad ring, so the package and
the probe card stay. Otherwise the outline is derived again at 53% and 1.3:1 by the equation of the
Floorplan section, and the pads keep their order.

B0 routes signals and clocks on Metal2 to Metal5 and reaches the cells' Metal1 pins by vias. The
deck's rule M1.e asks for 0.22 um beside a Metal1 line wider than 0.15 um over a parallel run of
more than 1 um, which the router's rules leave out, and the first whole run of B0 found two such
places between long Metal1 wires in the channel between the memory columns.

Spare clusters are A0's: two nand2, two nor2, an inverter, a mux2, an a21oi and an xor2 with tied
inputs, and one scan flop. Every spare flop hangs on the free-running ``clk`` tree, never behind a
gate. A spare flop that stands in for a gated flop in a later metal-only change needs the cluster's
``mux2`` as a hold loop on the stage's token. In A0, 134 cells had exactly eight spare gates within
100 um, so a change there could use every gate in reach and nothing would be left. B0 adds spare
gates where the reach count of a cell would be eight, so that every cell has at least nine.

Floorplan
---------

The die holds the pad ring, the seal ring and one core. Data enters on the west and leaves on the
east, so the core is laid out in two columns of SRAMs with the logic in the channels between them.

.. list-table::
   :header-rows: 1

   * - Column
     - Top to bottom
   * - west
     - ``u_lb_image`` (R0, pins down) at the top edge; channel C1 with the input port, transform
       and windows; ``u_lb_hidden1`` (MX); channel C2; ``u_lb_hidden2`` (MX) at the bottom edge
   * - gap, 100 um
     - a vertical routing channel that joins C1, C3 and C2/C4
   * - east
     - ``u_state_delay`` (R0) at the top edge; C1; ``u_weight0`` (MX) over ``u_weight1`` (R0);
       channel C3 with the MAC array; ``u_weight2`` (MX) over ``u_weight3`` (R0); C4;
       ``u_diff_lines`` (MX) at the bottom edge
   * - east strip
     - residual, motion, temporal filter, inverse transform and output port beside the output
       pads, with the process monitor's keep-out square in its south-east corner

Every SRAM pin edge faces a channel of at least 150 um, and every SRAM has a 40 um halo. The
keep-out square, a fifth of the core height on a side, holds no rows, cells, supply metal, routing
or fill. Power comes from a TopMetal1 and TopMetal2 ring on the core, TopMetal1 vertical and
TopMetal2 horizontal stripes at about 75 um pitch, Metal1 followpins, and Metal5 straps onto each
SRAM's Metal4 supply pins. Signals route on Metal1 to Metal5.

The core height H follows from the measured cell area A (every flop counted as its scan twin),
the growth G from netlist to routed design, the target utilization U = 0.53 and the area B of the
two SRAM columns with their halos::

   1.3 * H^2 - (H/5)^2 - B = G * A / U

With A = 631,404 um², G = 1.17 (measured from netlist to routed design) and B = 1,975,883 um²,
H is 1635.4 um, which rounds to 433 rows: a core of 2127.84 x 1636.74 um. The routed design then
holds 737,287 um² of cells, 52.7% of the core less the SRAMs, halos and keep-out.

RTL freeze
----------

The RTL and the outline above are frozen. The die is 2848 x 2360 um with the pad ring (180 um
I/O cells), the bond pads and the seal ring. Its area, 6,721,280 um², is now a sign-off goal
(``die_area_um2`` at most 6,721,300 um² in the limits), so a layout that grows the die fails
sign-off. Tests may still be added; a change to the RTL needs a
reason from a sign-off report, a review finding or a failing test, and goes through the same
review as the plan.

Stepping B1
-----------

B1 is a metal-only stepping of B0 under the rules of A1 and A2: nothing below Metal1 differs from
B0, no cell is added, moved or resized, and each change is built from B0's placed spare cells
within 30 gates. It adds a bypass of the recursive filter and a flag for the end of a frame
(Interface, sections Temporal bypass and Frame end). Both bits reset to 0, and with the bypass at 0
and the flag unread B1 behaves as B0.

B1's RTL is B0's RTL with the two patches of ``eco/b1`` applied, and the change is a script on a
copy of B0's routed database (``eco/b1/apply.tcl``). Like the A1 and A2 scripts it finds registers
by their RTL names, decodes and group terms by their logic function, and spares by their tied
inputs.

Temporal bypass
~~~~~~~~~~~~~~~

The filter's second stage registers ``product = w * e`` and the third adds ``product >> 8`` to the
state and keeps 12 bits. Only the product's bits 8 to 19 reach those 12 bits, and synthesis keeps
only those 12 registers. With the bypass set, each of them loads bit ``k - 8`` of the difference
instead of the multiplier's bit ``k``, so the sum is ``s + e = y`` modulo 4096, which is ``y``
itself. The filter receives ``e`` and ``s`` but never ``y``, so this is the one place where ``y`` can be
formed without an adder.

``CONTROL[5]`` is a spare flop beside the register file's write strobe, with the cluster's ``mux2``
as its load enable, and reads back through a second ``mux2`` on the misc read register's bit 5,
selected by the read strobe and the CONTROL decode of the address's low four bits. The register
file sits near x = 1250 to 1480 um, y = 1170 to 1340 um, and the product registers near x = 710
to 990 um, y = 770 to 800 um, about 900 um away. The select reaches the filter through two spare
inverters, halfway and three quarters of the way, and each carries six of the twelve product muxes,
so half of them see the bit inverted and take their inputs the other way round. The muxes are
taken nearest their registers, the high bits first, since those end the multiplier's longest carry
paths.

Frame done
~~~~~~~~~~

The chip is quiet when the sequencer is idle (no frame, right-edge slot or padding line open), no
tap of the datapath's token line is set (``slot_start`` and tokens 1 to 40), the output FIFO is
empty and ``out_valid`` is 0. A spare flop ``active`` stores the complement of quiet, so that its
reset value reads as quiet, and the flag is set when the chip is quiet and ``active`` is 1. The
flag's own flop follows the STATUS rules: ``flag_next = event | (flag & ~status_read)``. The weight
access condition of B0 already ORs the taps in groups of 4 to 16, one of them with the idle flag,
so the script takes the four largest group nets (39 taps and idle), reads the other two taps at their
registers, and joins them with the FIFO's empty term and ``out_valid`` in a tree of two-input gates.
The empty term and ``out_valid`` come from the east side of the core, 930 and 1,600 um away, so each
leaves its source through a spare inverter, and ``out_valid`` passes a second one halfway. The
register file's decode of STATUS on the low address bits selects the flag into the read-back mux
after the CONTROL one.

Scan enable hold
~~~~~~~~~~~~~~~~

B0's ``scan_en`` tree is shorter than the clock tree at the flops it reaches. With the tester's
0 ns minimum input delay, a rising ``scan_en`` reaches the nearest scan enables before the hold
edge of the clock that launched it, by up to 0.566 ns at slow and 0.376 ns at fast, and the
setup side has some 3 ns to spare. B1 therefore delays the whole tree at its root: the pad's net
drives a chain of six spare gates (one nand2 and five nor2, each with its inputs joined, so that
each inverts), and the last one drives the tree's two first buffers (``eco/b1/scan_enable.tcl``).
Spare gates side by side add only about 0.05 ns each, so the chain runs back and forth between the
tree's first buffers and spare clusters 150 um to the west, and each drive-1 gate carries that
wire. A nor2 output rises through two series transistors and a nand2 output falls through two, so
the leading nand2 makes the rising edge, which holds the least, the slower one. The chain costs
the scan enables of the input port and SPI shifter, which capture on the falling edge 8 ns after
the tester's latest change, some 2.5 ns of their setup slack.

The spares come from the clusters nearest the tree's root, and every cell keeps at least nine
spare gates and a spare flop within 100 um.

Core ring spacing
~~~~~~~~~~~~~~~~~

The core ring's north and south sides are on TopMetal2, each 10 um wide, with VDD outside and VSS
3 um inside it. The kit asks for 5 um beside a TopMetal2 line wider than 5 um over a parallel run
of more than 50 um (rule TM2.bR), and the two sides run side by side for 2164 um. The kit's DRC
deck measures that rule only from a narrow line to a wide one, so two wide lines pass it, and
sign-off's DRC showed nothing. The project's wide-spacing check (``make wide-spacing-check``)
measures wide lines against each other too, and finds the two places on every layout up to B0.

B1 narrows the VDD ring's two TopMetal2 sides to 8 um on their inner edge, which leaves exactly
5 um to VSS (``eco/b1/ring_spacing.tcl``, sourced by the change script before it routes). The
56 TopVia2 arrays under those sides, from the TopMetal1 stripes, the ring's corners and the pad
straps, lose one of their five rows of cuts and move to the middle of the narrower side. TopMetal1
keeps its shapes, so every stripe and strap still lands on the ring. The TopMetal2 sides carry
little current along their length, since every 75.6 um a TopMetal1 stripe joins them.

Spares and timing
~~~~~~~~~~~~~~~~~

The figures below come from sign-off's timing of the B1 layout and of B0's released layout (DEF
8a6b8f2b), functional mode, setup at slow with the 5% OCV derates and hold at fast, on sign-off's
own extraction (the whole run release_b1_24 at df5b02f on the DEF e65d49e6, and release_b0_21b for
B0). Release 2.3's layout, with the ring's 3 um, gave the same figures (run release_b1_23), and
release 2.2's, without the ``scan_en`` delay, figures within 0.02 ns of these (run release_b1). The spare flops' D pins have no timed path in B0, since their inputs are tied.

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Setup at slow, B0 / B1 (ns)
     - Hold at fast, B0 / B1 (ns)
   * - product register bits 8 to 19 (bypass)
     - +2.178 / +1.879, ``product[19]`` from the weight register
     - +0.462 / +0.256; B0 ``product[19]`` from ``difference_delayed[12]``, B1 ``product[18]`` from
       ``difference_delayed[10]`` through its mux
   * - misc read register bit 5 (both read-backs)
     - +4.602 / +3.738, from ``access_address[1]``
     - +0.188 / +0.291; B0 its own hold loop, B1 from the flag
   * - bypass flop
     - none / +8.161, from the ``CONTROL`` write strobe
     - none / +0.316, from ``access_data[5]``
   * - ``active`` flop
     - none / +2.944, from ``tokens[5]``
     - none / +0.659, from ``tokens[40]``
   * - flag flop
     - none / +2.479, from ``tokens[5]``
     - none / +0.276, from ``active``

.. list-table::
   :header-rows: 1

   * - Change
     - Gates
     - Flops
   * - temporal bypass
     - 17: 14 mux2, one nor2, two inverters
     - 1
   * - frame done
     - 17: eight nor2, three nand2, five inverters, one mux2
     - 2
   * - scan enable hold
     - 6: five nor2, one nand2
     - 0

``make eco-b1-timing`` gives the same picture on the change script's own extraction (bypass
+1.762 ns setup at ``product[19]``, +0.258 ns hold at ``product[18]``). The longest new wire is the
first relay of the bypass select, 1,199 um from its inverter to the second relay and six muxes:
0.19 pF and a 1.20 ns transition at slow, within the cells' 0.3 pF and 2.5 ns. The bypass flop
launches on the free-running ``clk`` tree into the product registers behind their stage gate, the
kind of path of review finding B0-2. Its path passes 1,200 um of wire and two inverters before the
mux, so it keeps +0.688 ns of hold at fast (stage report), while the tightest new hold path is
the difference register into a product mux, both behind stage gates.

The bypass takes the twelve spare clusters nearest the product registers, so after B1 no free
``mux2`` lies within 100 um of them (the nearest are 237 to 473 um away). A later change that puts a
spare flop into a gated filter stage can build its hold loop from three nand2 and an inverter in
reach instead of the cluster's ``mux2``. Every cell still has at least nine spare gates and a
spare flop within 100 um (``doc/spares/b1``).

