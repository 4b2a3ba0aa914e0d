Interface
=========

timpani has three ports: the input port from the panel's readout controller on the west side, the
output port back to that controller on the east side, and an SPI slave for registers and weights on
the north side. The core runs on ``clk`` at 100 MHz. This document gives everything that can be seen
at the pins and through the registers, with the numbers that verification needs. The arithmetic of
the pixel path is in the Specification, section Pixel arithmetic.

Pins
----

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Side
     - Clock
     - Function
   * - ``clk``
     - in
     - north
     - 
     - core clock, 100 MHz (25 MHz in scan shift)
   * - ``rst_n``
     - in
     - north
     - async
     - chip reset, active low
   * - ``test_mode``
     - in
     - north
     - static
     - 1 puts every flop on ``clk`` and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - north
     - ``clk``
     - scan shift enable
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - north
     - ``clk``
     - four scan chains
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - in
     - north
     - ``spi_sclk``
     - SPI mode 0, 12.5 MHz at most
   * - ``spi_miso``
     - out
     - north
     - ``spi_sclk``
     - SPI read data, driven low outside the read data phase
   * - ``in_clk``
     - in
     - west
     - 
     - input port clock, 25 MHz, asynchronous to ``clk``
   * - ``in_data[12:0]``
     - in
     - west
     - ``in_clk``, both edges
     - one word in two halves
   * - ``in_valid``, ``in_frame``
     - in
     - west
     - ``in_clk``, rising edge
     - word present, first word of a frame
   * - ``out_clk``
     - out
     - east
     - 
     - output port clock, ``clk`` divided by four
   * - ``out_data[12:0]``
     - out
     - east
     - ``out_clk``, both edges
     - one word in two halves, 0 when no word is sent
   * - ``out_valid``, ``out_frame``
     - out
     - east
     - ``out_clk``, rising edge
     - word present, first word of a frame

All digital pins use the kit's I/O cells: ``sg13g2_IOPadIn`` for inputs and ``sg13g2_IOPadOut16mA``
for outputs. ``test_mode`` and ``scan_en`` must be 0 in functional operation.

With ``test_mode`` = 1 and ``scan_en`` = 0 the chip runs on ``clk`` alone and every reset follows
``rst_n``. The input port then samples at the edges of ``clk`` instead of ``in_clk``, the first half
at a falling edge and the second half, ``in_valid`` and ``in_frame`` at the next rising edge. Words
come at the functional rates counted in core cycles, one every ``4 * ceil(P/4)`` cycles within a
line and with at least 128 cycles between lines. The clock gates of the ``BIAS``, ``BLEND`` and
``INV_BIAS`` registers are held open, so at every rising edge of ``clk`` each of these registers
loads the data of the last SPI write (its low byte for ``BLEND`` and ``INV_BIAS``). The SPI port
can't be used, because its shifter runs on ``clk`` and ignores ``spi_cs_n``. With ``spi_cs_n`` high
and ``spi_mosi`` held at 0 the shifter only reads ``CONFIG`` once, and ``spi_miso`` carries no
meaning.

Words
-----

A word on either port is 26 bits. On the input it holds the raw pixel and the previous state of
that pixel, which the controller keeps in its frame store. On the output it holds the display pixel
and the new state, which the controller writes back to its frame store.

.. list-table::
   :header-rows: 1

   * - Bits
     - Input word
     - Output word
   * - ``[13:0]``
     - raw pixel ``x`` (unsigned, 14 bits)
     - display pixel (unsigned, 14 bits)
   * - ``[25:14]``
     - previous state ``s`` (unsigned 8.4, 12 bits)
     - new state (unsigned 8.4, 12 bits)

A word is sent in two halves. The first half is ``word[12:0]`` and the second half is
``word[25:13]``. Bit ``i`` of a half is on ``in_data[i]`` or ``out_data[i]``.

Input port
----------

Timing
~~~~~~

The controller launches ``in_valid``, ``in_frame`` and the first half of a word at a rising edge
of ``in_clk``, and the second half at the following falling edge. Each launch reaches the pins
between 2 ns and 8 ns after its edge. timpani samples the first half at that falling edge, and the
second half, ``in_valid`` and ``in_frame`` at the next rising edge. A word is therefore complete at
the rising edge that ends the ``in_clk`` cycle in which it was launched.

::

   time (ns)        0         20        40        60        80
   in_clk           _/~~~~~~~~~\_________/~~~~~~~~~\_________/~~
   in_valid         ==X[  1  for word A  ]X[ 0 ...
   in_data          ==X[ A[12:0] ]X[ A[25:13] ]X[ idle ...
   launch           ^ A first half, valid   ^ A second half
                              (20) sample A[12:0]
                                        (40) sample A[25:13], in_valid, in_frame

In every half the data is stable from 8 ns after its launching edge to 2 ns after the next edge,
so each sampling edge sits inside a window of at least 12 ns setup and 2 ns hold at the pin.
``in_data`` and ``in_frame`` carry no meaning while ``in_valid`` is 0.

Cadence and framing
~~~~~~~~~~~~~~~~~~~

At 100 MHz the controller sends each line at exactly one word every ``ceil(P/4)`` ``in_clk``
cycles, where ``P = ceil(216/LANES)`` is the pixel slot length in core cycles (the ``CONFIG``
register gives both). A slower cadence breaks the latency rule. At LANES = 27 that is one word
every two ``in_clk`` cycles. The 110 MHz grade allows a
second cadence, given below. Words of a frame go in raster order, row by row and left to right.
Each line is exactly ``W`` words, sent at one cadence without a pause. Between two lines of a frame there are at least 32 ``in_clk`` cycles without a
word. Between the last word of one frame and the first word of the next there are at least eight
of the frame's last line period (from the first word of line H-2 to that of line H-1).

In the 110 MHz grade (Specification, section Speed grades) the core takes a word every 8 core
cycles of 9.09 ns (72.7 ns), which is 1.82 ``in_clk`` cycles. The controller may then keep the
cadence of the 100 MHz grade or send at the grade's slot rate. The padding slots after each line
and the padding lines after the last line (Specification, section Sequencing) must follow the same
word period, so ``CONTROL.padding_stretch`` tells the chip which cadence it gets. The padding lines
also start one measured line period after each other, and ``CONTROL.exact_period`` keeps that
period close to the measurement instead of rounding it (Latency section):

.. list-table::
   :header-rows: 1

   * - ``clk``
     - Controller cadence
     - ``padding_stretch``
     - ``exact_period``
     - Word period (core cycles)
     - Pixel rate
   * - 10 ns
     - one word every two ``in_clk`` cycles
     - 0
     - 0
     - 8
     - 12.5 Mpixel/s
   * - 9.09 ns
     - one word every two ``in_clk`` cycles
     - 1 (stepping A2)
     - 1 (stepping A2)
     - 8.80
     - 12.5 Mpixel/s
   * - 9.09 ns
     - 11 words in every 20 ``in_clk`` cycles
     - 0
     - 1 (stepping A2)
     - 8.0008
     - 13.75 Mpixel/s

At 11 words in 20 cycles, word k of a line is launched ``floor(20k/11)`` ``in_clk`` cycles after
the line's first word, so that some words follow in consecutive cycles. ``padding_stretch`` set
with any other cadence than the two-cycle one at 9.09 ns makes the padding slots later than the
controller's grid, and a padding line may then last longer than a line period. The next padding
line then starts once the previous one has started its last slot, every pixel value stays correct,
and the latency rule of the Latency section does not hold. 11 words in 20 cycles at 10 ns are
faster than the slot rate and overflow the FIFO, as the next paragraph describes. A1 has neither
bit, so at 110 MHz it needs the 11-in-20 cadence, and its last four rows get the wider spread that
the Latency section gives for a rounded period.

A controller that sends faster than one word every 8 core cycles on average fills the 8-word
input FIFO. Each word that finds the FIFO full is dropped, counted in ``DROP_COUNT`` and sets
``STATUS.overflow``. The rest of that frame's words then stand one place early for each dropped
word, so the frame's output is not specified from the first dropped word on, and the frame stays
open until the next word with ``in_frame``, which aborts it with a framing error and starts the
next frame normally. At 9.09 ns, 12 words in every 20 ``in_clk`` cycles (7.33 core cycles a word)
fill the FIFO at about the 85th word of a line, so lines of 128 words overflow, while the 32-cycle
line gap empties it again.

``in_frame`` is 1 with the first word of a frame (pixel (0, 0)) and 0 with every other word.
Lines are counted, not marked. ``W`` and ``H`` come from the ``WIDTH`` and ``HEIGHT`` registers,
which are copied into shadow registers when a word with ``in_frame`` is accepted. The copies hold
for that whole frame, so a write to ``WIDTH`` or ``HEIGHT`` during a frame takes effect from the
next frame.

Accepted and dropped words
~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame is open from an accepted ``in_frame`` word until its last word, pixel (H-1, W-1). A word is
accepted when ``CONTROL.run`` is 1, no reset holds the input path (``rst_n``, ``pipe_reset``,
``in_reset``), and either it carries ``in_frame`` or a frame is open. Every other word that the
receiver sees is dropped and counted in ``DROP_COUNT``. Words that arrive while ``rst_n`` or
``in_reset`` holds the receiver itself in reset are not seen and are not counted.

Framing errors set ``STATUS.framing``. They are flagged only while ``run`` is 1.

* A word with ``in_frame`` while a frame is still open, or while the previous frame's padding
  slots and padding lines are still being processed. The old frame is aborted and the new word
  starts a new frame, which is processed normally.
* A word without ``in_frame`` after the last word of a complete frame and before the next
  ``in_frame``, accepted or dropped. The word is dropped and counted. After an aborted frame, or
  after ``pipe_reset`` or ``in_reset``, such words are dropped and counted without an error.

A word that finds the input FIFO full sets ``STATUS.overflow`` and is dropped and counted. This
can only happen when the controller breaks the cadence.

When a frame is aborted (by an early ``in_frame``, by ``in_reset``, or by clearing
``CONTROL.run``), no further slot of it starts. ``in_reset`` and clearing ``run`` abort only an
open frame: once the last word of a frame has been accepted, its padding lines still run and its
last four rows are sent. Output words of the aborted frame that were already
in the pipeline may still be sent, in order and with correct values, before the output goes quiet;
no word of the aborted frame is sent after the first word of the next frame.

Output port
-----------

``out_clk`` is ``clk`` divided by four, 25 MHz, forwarded from a divider flop through an output
pad. It starts toggling after ``rst_n`` is released and keeps running through ``pipe_reset``. The
output port sends each word in one ``out_clk`` cycle. ``out_valid``, ``out_frame`` and the first
half of a word are launched one core cycle before a rising edge of ``out_clk``; the second half is
launched one core cycle after that rising edge, which is one core cycle before the falling edge.
Every half is therefore centred on the ``out_clk`` edge that samples it, with 10 ns (one core
cycle) on either side at the core, and the controller samples:

* the first half, ``out_valid`` and ``out_frame`` at the rising edge of ``out_clk``,
* the second half at the falling edge that follows.

::

   core edge         -1    0     1     2     3     4
   out_clk          _____/~~~~~~~~~~~\___________/~~~~
   out_valid        ==X[ 1 ..................... ]X
   out_data         ==X[ first half ]X[second half]X[ next first half
                          ^ rising edge samples   ^ falling edge samples

The pin budget is 8 ns of setup at the controller for every half, into 10 pF, and 0 ns of hold.
``out_data`` is 0 and ``out_frame`` is 0 while ``out_valid`` is 0. ``out_frame`` is 1 with the
word of pixel (0, 0) of each frame.

Within a line the output words follow the input cadence, at 100 MHz one word every
``4 * ceil(P/4)`` core cycles (eight at LANES = 27). Each word leaves on the ``out_clk`` grid of four
core cycles, so at 9.09 ns with the two-cycle cadence (8.8 core cycles a word) the words come 8 or
12 core cycles apart. The word of pixel (r, c) leaves at a fixed delay after the input word of
pixel (r+4, c), as the next section defines.

Latency
-------

The latency of output pixel (r, c) is the time from the rising edge of ``in_clk`` that launches the
first half of input word (r+4, c) to the rising edge of ``out_clk`` at which the first half of
output word (r, c) is sampled, counted in core cycles (10 ns, or 9.09 ns in the 110 MHz grade). For the last four rows, where
input row r+4 does not exist, the input word is taken to arrive where it would have arrived had
the controller sent four more lines at the same line period and cadence as its last line.

The latency is at most 160 core cycles for every pixel of a frame, at every LANES from 18 to 32.
Within a frame, rows 0 to H-5 stay within one ``out_clk`` period (four core cycles) of each other,
because ``in_clk`` and ``clk`` are asynchronous and the output is aligned to ``out_clk``, plus
W x (P - word period) core cycles where a fast ``in_clk`` brings words faster than one every P core
cycles (about 1.2 at +150 ppm on a 1024-word line at LANES = 27). The last six
columns of a line come from padding slots timed by ``clk``, so they may also move by the drift of
``in_clk`` against ``clk`` over six word periods. The last four rows come from padding lines
(Specification, section Sequencing) whose start is extrapolated from a line period measured in
whole core cycles, between the first words of lines H-2 and H-1, each taken from the FIFO with up
to one cycle of the synchronizers' jitter. At 10 ns the line period is a multiple of four core
cycles, and the sequencer rounds the measurement to such a multiple, which recovers the period
exactly. Row H-4+j (j = 0 to 3) may then lie up to j+1 core cycles further outside the window of
the other rows, plus the drift of the two clocks over one line. With both clocks at their nominal
frequencies the drift is zero, and the frame's whole spread is at most eight core cycles. A slow
``in_clk`` together with the jitter can stretch a measurement by two cycles, which the rounding
turns into four per padding line, so the bound with drift is 4(j+1).

In the 110 MHz grade ``in_clk`` is 4.4 core cycles and the period is in general no multiple of
four, so the rounding (A0, A1, and A2 with ``exact_period`` clear) errs by up to four core cycles
per padding line and row H-4+j may lie up to 4(j+1) core cycles outside the window. With
``exact_period`` set the period follows the measurement, except that a measurement whose two low
bits are 0 comes out one cycle short, so each padding line starts between two cycles early and one
late, and row H-4+j lies between 2(j+1) core cycles before the window and j+1 after it.

The other cadences and settings widen the window as follows, with both clocks at their nominal
frequencies:

.. list-table::
   :header-rows: 1

   * - ``clk``, cadence, bits
     - Rows 0 to H-5
     - Last six columns
     - Padding lines (row H-4+j)
     - Frame spread
   * - 9.09 ns, two cycles, both bits
     - 4
     - up to 0.8 further outside
     - 2(j+1) before to j+1 after, and -1.7 to +0.8 within a line
     - about 14
   * - 9.09 ns, 11 in 20, ``exact_period``
     - 8
     - as rows 0 to H-5
     - 2(j+1) before to j+1 after
     - about 16

At 11 words in 20 cycles a word that follows its neighbour in the next ``in_clk`` cycle waits in the
FIFO for up to four core cycles, which widens the window of rows 0 to H-5. With ``padding_stretch``
set, four of every five padding slots take nine core cycles and the fifth eight, so each padding
slot starts within 0.8 core cycles of the controller's grid. Over a padding line of 1030 slots the
chip's 8.8 cycles run 0.9 cycles ahead of the controller's 8.8008.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Source
     - Resets
     - Afterwards
   * - ``rst_n`` low for at least 10 ns
     - pin, asynchronous assert, synchronous release in each domain
     - everything, registers to their reset values, ``out_clk`` divider
     - ``CONTROL.run`` is 0, so input words are dropped and counted until software sets it;
       ``STATUS.frame_done`` (B1) is 0
   * - ``CONTROL.pipe_reset`` = 1
     - register
     - the ``clk`` datapath, the output port (not its divider) and the input FIFO on both sides
     - the receiver drops and counts words while the bit is 1, and afterwards until the next
       ``in_frame``; in B1 an emptied frame sets ``STATUS.frame_done`` (Frame end)
   * - ``CONTROL.in_reset`` = 1
     - register
     - the ``in_clk`` receiver and the input FIFO on both sides, and aborts the open frame (no framing error)
     - words are not seen while the bit is 1; afterwards they are dropped until the next
       ``in_frame``; in B1 the aborted frame sets ``STATUS.frame_done`` once its slots have left
       (Frame end)
   * - ``spi_cs_n`` high
     - pin
     - the SPI shifter and bit counter, asynchronously
     - the next transfer starts at bit 0

``pipe_reset`` and ``in_reset`` are levels: the domain stays in reset while the bit is 1. Neither
touches the register file or the weights. ``out_valid`` and ``out_frame`` fall at the first rising
edge of ``out_clk`` after ``pipe_reset`` is written to 1, and ``out_clk`` keeps toggling.

Ready times count rising edges of ``in_clk`` from the end of the event. A word is launched at the
rising edge that starts its first half, as in the Timing section above.

.. list-table::
   :header-rows: 1

   * - Event
     - Edge 1 is the first rising edge of ``in_clk``
     - Words launched before the ready edge
     - Ready edge
   * - ``rst_n`` rises
     - at least 5 ns after ``rst_n`` rises
     - at edge 1: not seen and not counted, unless another edge came less than 5 ns after ``rst_n``
       rose, which can release the receiver one edge early (the word is then seen and counted)
     - edge 2: the word is seen, and dropped and counted because ``run`` is 0
   * - SPI write that sets ``CONTROL.run``
     - after the write's 40th ``spi_sclk`` rise
     - dropped and counted, or accepted
     - edge 2: accepted
   * - SPI write that clears ``pipe_reset``
     - after the write's 40th ``spi_sclk`` rise
     - dropped and counted, or with ``in_frame`` accepted
     - edge 6: a word with ``in_frame`` is accepted
   * - SPI write that clears ``in_reset``
     - after the write's 40th ``spi_sclk`` rise
     - not seen, dropped and counted, or with ``in_frame`` accepted
     - edge 6: a word with ``in_frame`` is accepted

The write itself takes effect between the 40th ``spi_sclk`` rise and 10 core cycles later, and the
input FIFO's write side leaves its flush two ``in_clk`` edges after that, so the last edge at
which a word may still be dropped moves with the phase of the clocks. ``run`` is checked when a
word leaves the input FIFO in ``clk``, at least two ``in_clk`` cycles and two core cycles after its
launch. Before the ready edge a word
without ``in_frame`` is never accepted after ``pipe_reset`` or ``in_reset``, because the write side
waits for ``in_frame`` after every flush. The first SPI transfer may start (``spi_cs_n`` fall)
100 ns after ``rst_n`` rises.

SPI
---

The SPI slave works in mode 0: ``spi_sclk`` idles low, ``spi_mosi`` is sampled at rising edges and
``spi_miso`` changes at falling edges. A transfer is 40 clocks with ``spi_cs_n`` low, most
significant bit first:

.. list-table::
   :header-rows: 1

   * - Clocks
     - ``spi_mosi``
     - ``spi_miso``
   * - 1
     - 1 for a write, 0 for a read
     - 0
   * - 2 to 16
     - register address ``[14:0]``
     - 0
   * - 17 to 24
     - ignored (turnaround)
     - 0
   * - 25 to 40
     - write data ``[15:0]`` (ignored on a read)
     - read data ``[15:0]`` on a read, else 0

A write needs all 40 clocks: a shorter write transfer does nothing. A read is carried out at
the 16th rising edge of ``spi_sclk``, so a read transfer cut short after that edge, also while
``spi_sclk`` is still high, still reads the register and, for ``STATUS`` and ``DROP_COUNT``,
clears it. Clocks after the 40th are ignored. A write
takes effect within 10 core cycles after the 40th rising edge of ``spi_sclk``. A read returns the
register's value as of one core cycle between the 16th and the 24th rising edge. ``spi_cs_n`` must
stay high for at least 100 ns between transfers. ``spi_sclk`` must be low when ``spi_cs_n`` falls.
Addresses with no register read 0, and writes to them are ignored. Read-only fields ignore writes.

Registers
---------

Registers are 16 bits. Fields not listed read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Access
     - Meaning
   * - 0x000
     - ``CONFIG``
     - ``[5:0]`` LANES, ``[11:8]`` P
     - LANES, P
     - R
     - build parameters
   * - 0x001
     - ``CONTROL``
     - ``[0]`` run, ``[1]`` pipe_reset, ``[2]`` in_reset, ``[3]`` padding_stretch (A2), ``[4]`` exact_period (A2),
       ``[5]`` temporal_bypass (B1)
     - 0
     - RW
     - see Resets; clearing run aborts the open frame; bits 3 and 4 see Cadence and framing, bit 5
       Temporal bypass
   * - 0x002
     - ``STATUS``
     - ``[0]`` overflow, ``[1]`` framing, ``[2]`` weight_refused, ``[3]`` reserved, ``[4]`` dropped,
       ``[5]`` frame_done (B1)
     - 0
     - R, clear on read
     - sticky event flags; bit 5 see Frame end
   * - 0x003
     - ``DROP_COUNT``
     - ``[15:0]``
     - 0
     - R, clear on read
     - dropped input words, saturating at 0xFFFF
   * - 0x004
     - ``WIDTH``
     - ``[10:0]``
     - 1024
     - RW
     - line width W; a write is clamped into 16 to 1024
   * - 0x005
     - ``HEIGHT``
     - ``[10:0]``
     - 1024
     - RW
     - frame height H; a write is clamped into 16 to 1024
   * - 0x008
     - ``GAT_GAIN``
     - ``[15:0]``
     - 0x4000
     - RW
     - transform gain, unsigned 12.4
   * - 0x009
     - ``GAT_OFFSET_LO``
     - ``[15:0]``
     - 0
     - RW
     - transform offset bits 15:0
   * - 0x00A
     - ``GAT_OFFSET_HI``
     - ``[9:0]``
     - 0
     - RW
     - transform offset bits 25:16; the offset is signed 26 bits
   * - 0x00B
     - ``IN_OFFSET``
     - ``[11:0]``
     - 0
     - RW
     - layer-1 input offset, unsigned 8.4
   * - 0x00C
     - ``SHIFTS``
     - ``[2:0]`` input, ``[7:4]`` layer 1, ``[11:8]`` layer 2, ``[15:12]`` layer 3
     - 0
     - RW
     - right shifts of the four requantizers
   * - 0x00D
     - ``FILTER``
     - ``[2:0]`` residual shift, ``[6:4]`` motion shift
     - 0
     - RW
     - noise estimate scaling and motion difference scaling
   * - 0x00E
     - ``INV_GAIN``
     - ``[15:0]``
     - 0x0400
     - RW
     - inverse transform gain
   * - 0x00F
     - ``INV_OFFSET``
     - ``[15:0]``
     - 0
     - RW
     - inverse transform offset, signed
   * - 0x010 to 0x018
     - ``BIAS0`` to ``BIAS8``
     - ``[15:0]``
     - 0
     - RW
     - signed biases: layer 1 channels 0 to 3, layer 2 channels 0 to 3, layer 3
   * - 0x020 to 0x03F
     - ``BLEND0`` to ``BLEND31``
     - ``[7:0]``
     - 0
     - RW
     - blend weight w for motion index 0 to 31, unsigned, in 1/256
   * - 0x040 to 0x04F
     - ``INV_BIAS0`` to ``INV_BIAS15``
     - ``[7:0]``
     - 0
     - RW
     - signed bias correction for state bits ``[11:8]`` = 0 to 15
   * - 0x800 to 0xFFF
     - ``WEIGHT``
     - ``[7:0]``
     - unknown
     - RW while stopped
     - weight bytes, address 0x800 + 32 * row + byte

Status flags are set by events and cleared when ``STATUS`` is read. An event in the same core cycle
as the read's sampling cycle is not lost: the read returns the flag as it was before that cycle, and
the flag stays set for the next read. ``DROP_COUNT`` behaves alike: the read returns the count
before the sampling cycle, and drops counted in that cycle remain in the counter. ``STATUS[4]`` is
set by every dropped word, also while ``DROP_COUNT`` stays at 0xFFFF. ``CONTROL[4:3]`` read 0 and ignore writes in steppings A0 and A1. In stepping A2 they are
``padding_stretch`` and ``exact_period``. ``padding_stretch`` takes effect from the next padding
slot, and ``exact_period`` from the next line period measured. The latency rule holds for a frame
only when both bits stay the same from its first word to its last padding slot, so software writes
them with ``run`` or between frames. ``STATUS[3]`` is reserved and reads 0 in stepping A0. In stepping A1 it is a sticky flag that any
requantizer's saturation on a pixel inside the frame sets (Specification, section Stepping A1).
``CONTROL[5]`` and ``STATUS[5]`` read 0 and ignore writes in steppings A0 to B0. In stepping B1 they
are ``temporal_bypass`` and ``frame_done``, described below.

Temporal bypass
~~~~~~~~~~~~~~~

While ``temporal_bypass`` is 1, the recursive filter takes the denoised value alone: the new state
of every pixel is ``y`` (Specification, section Motion and temporal filter), whatever the blend
table and the motion index, and the display pixel is the inverse transform of ``y``. The previous
state still arrives on the input port and still forms the difference ``e``, and the motion index is
still computed, but neither changes the output. With the bit at 0 the filter is the recursion
``s_new = s_prev + ((w * e) >> 8)``. The largest blend weight is 255/256, so the recursion alone
reaches ``y`` only where the shift, which rounds toward minus infinity, makes up the rest: for a
falling pixel at w = 255 with ``e`` from -255 to -1. Elsewhere part of the previous state stays in
``s_new``. The bypass shows the network's output without the previous frame, and a run's first
frame can start from it.

Like the other parameters the bit is used directly, so software writes it between frames, after
``STATUS.frame_done`` has been set for the previous frame. A write during a frame changes the
output from a pixel that is not specified. The first frame after the bit is cleared is filtered
against the previous states that the controller sends, which are then the bypassed frame's ``y``.

Frame end
~~~~~~~~~

``frame_done`` tells software that a frame's last output word has been sent and that no slot of
it remains in the chip, so that parameters and weights may be changed. The chip is quiet in a core
cycle in which all of these hold: the sequencer has no frame, right-edge slot or padding line in
progress, no slot remains in the datapath, the output port's holding FIFO is empty, and
``out_valid`` is 0. The flag is set at the end of the first quiet cycle that follows a cycle that
was not quiet, with the same rule for the read's sampling cycle as the other flags.

For a frame that ends normally, the chip stays busy from the frame's first slot through the gaps
between lines and the four padding lines, and becomes quiet when ``out_valid`` falls after the
word of pixel (H-1, W-1). ``out_valid`` falls one core cycle before the rising edge of ``out_clk``
that samples it low, and the flag is set at that rising edge, about 50 core cycles after the last
padding slot starts. An ``in_frame`` that reaches the sequencer before then finds the chip still
busy, so two frames closer together than the input port's frame gap (eight line times) may share
one flag. A frame whose words are all dropped, for instance with ``run`` at 0, starts no slot and
sets nothing, and neither does a reset of a chip that is already quiet. The flag therefore
reports that the chip has become quiet since the last ``STATUS`` read, not which frame ended.

.. list-table::
   :header-rows: 1

   * - Frame ended by
     - ``frame_done``
   * - its last padding line (normal end)
     - set when ``out_valid`` falls after the frame's last word
   * - ``run`` cleared, or ``in_reset`` set, while the frame is open
     - the frame stops without right-edge slots or padding lines; set once the slots already
       started have left the datapath and their words have been sent
   * - ``run`` cleared, or ``in_reset`` set, during the padding lines
     - the padding lines run to their end; set as for a normal end
   * - ``pipe_reset`` set
     - the sequencer, datapath and holding FIFO are emptied; if the chip was not quiet (a frame,
       right-edge slot or padding line open, a slot in the datapath or a word in the output
       port), set at the end of the first cycle of the reset in which ``out_valid`` is 0: at the
       next rising edge of ``out_clk`` if a word is on the pins, else one cycle after the reset
       takes effect
   * - a frame that loses words (overflow) or whose controller stops before H lines
     - the frame stays open and the chip busy, so the flag is set only when ``run`` is cleared or
       ``in_reset`` set (as above), or at the end of a later frame
   * - ``in_frame`` before the frame's H lines, or during its padding lines (framing error)
     - the next frame starts at once, so the chip does not become quiet between the two frames and
       the flag is set only at the end of the next frame
   * - ``rst_n``
     - cleared, and not set until a slot has run

When the flag is set while ``run`` is already 0 and ``pipe_reset`` is 0, a weight access is
accepted from the next core cycle on, since with ``run`` at 0 no slot starts and the weight store's
condition (no slot in progress or in the pipeline) holds. Clearing ``run`` does not stop the last
line's right-edge slots or the padding lines, which then still run for up to four line periods
and six slots after the frame's last word, and a chip that is already quiet when ``run`` is cleared sets no flag. Before a weight access
software therefore clears ``run``, reads ``STATUS`` to discard an older flag, and then waits, from
the end of that read, until ``frame_done`` reads 1 or four line periods and 100 core cycles have
passed, whichever comes first. After a ``pipe_reset`` the access must also wait until the bit is cleared.

Weights
~~~~~~~

The weight store holds 64 rows of 32 signed bytes. Row ``t`` is read in cycle ``t`` of every pixel
slot, and byte ``j`` of it feeds lane ``j``. The 216 products of a pixel are numbered as the
Specification's section Pixel arithmetic gives, and product ``k`` is computed in cycle
``k div LANES`` by lane ``k mod LANES``. Software therefore writes weight ``k`` to address
``0x800 + 32 * (k div LANES) + (k mod LANES)``, after reading LANES from ``CONFIG``. Bytes of unused
lanes and rows are never read.

The weights may be written and read only while ``CONTROL.run`` is 0 and no pixel slot is in
progress or in the pipeline (about 200 core cycles after the last word of a frame, its padding
lines included; in B1 ``STATUS.frame_done`` shows it, see Frame end). A weight access at any other time is refused: a write is ignored, a read returns
0, and either sets ``STATUS.weight_refused``. A weight access while ``pipe_reset`` is 1 is
refused likewise, since the weight store's port is then in reset.

Parameter writes during a frame
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``WIDTH`` and ``HEIGHT`` are shadowed, as the input port section says. Every other parameter
(transform, offsets, shifts, biases, tables) is used directly: a write during a frame changes the
output from a pixel that is not specified. Software changes them between frames, after the last
output word of the previous frame, which B1 shows with ``STATUS.frame_done``.
