Verification
============

We check timpani at its pins. One self-checking testbench, ``timpani_tb``, plays the panel's
readout controller and its SPI master, and compares every output word with the reference model's
cases. It reaches nothing inside the chip, so the same runs go on the RTL, on the synthesized
netlist and on the netlist written from the layout. Each run is chosen with ``+test=NAME``, and
``+a1`` switches it to the expectations of the A1 stepping. The runs, their cases and the checks
made in every run are listed in the testbench's own README (Testbench, section Runs).

The sign-off command builds the bench in Verilator and runs the list in ``design.json`` on the
RTL. Its gate-level check runs the same list on the synthesized netlist and on the layout's
netlist, from three random starts and from all ones, with the kit's cells taken from their
Liberty models without delays. The list of the A1 stepping runs on the A1 RTL and on the A1
netlists in the same way. The sign-off command takes at most twelve runs per list, and all runs of
a list must finish within 40 seconds together.

Resets
------

Every reset is applied alone while words are moving through the chip, and the first access after
it ends comes at the earliest time the Interface allows (Interface, section Resets). The frame
that follows is checked in full against the model, latency included.

.. list-table::
   :header-rows: 1

   * - Reset
     - Run
     - Traffic when it is applied
     - First access after it ends
     - Checked
   * - ``rst_n`` low
     - ``hardresets``
     - a frame of ``basic``; ``rst_n`` falls in the middle of line 5 while words keep coming to
       the end of that line and rows 0 and 1 leave the output port
     - an SPI write to a weight, starting 100 ns after ``rst_n`` rises
     - the weight reads back; every RW register reads its reset value, also those the case had
       written; ``STATUS`` and ``DROP_COUNT`` read 0, since words during the reset are not seen;
       every ``out_clk`` phase is two core cycles from 10 cycles after the release; the case is
       loaded again and a frame is correct in full
   * - ``pipe_reset``
     - ``softresets``
     - a frame of ``basic``; the ``CONTROL`` write that sets the bit (``run`` stays 1) ends in the
       middle of line 5, and words keep coming to the end of that line
     - the first word of the next frame, with ``in_frame``, launched at the 12th rising edge of
       ``in_clk`` after the write that clears the bit
     - ``DROP_COUNT`` lies between the words sent after the reset surely held and those sent
       after the write began; ``STATUS.dropped`` is set; ``out_valid`` is 0 at every ``out_clk``
       rise from 12 core cycles after the write until the bit is cleared; the next frame is correct
   * - ``in_reset``
     - ``softresets``
     - as for ``pipe_reset``
     - as for ``pipe_reset``
     - ``DROP_COUNT`` holds at most the words sent before the reset held, none during it;
       ``STATUS`` shows no framing error; the next frame is correct
   * - ``spi_cs_n`` high
     - ``hardresets``
     - transfers cut after 24, 39, 30 and 8 clocks while a frame of ``basic`` is sent
     - a transfer starting 100 ns after ``spi_cs_n`` rises, the shortest gap allowed
     - the cut writes change nothing; the read after each cut returns the register's value, and a
       write after a cut takes effect; the frame is correct in full

The bench sends no word at the input port between the release of ``rst_n`` and the first SPI
access (see Open items).

Stepping A1
-----------

The A1 stepping changes the blend index and ``STATUS[3]`` (Specification, section Stepping A1).
These runs must pass on the A1 RTL with ``+a1``, and on the A0 RTL they must fail with ``+a1`` and
pass without it.

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows in A1
     - A0 RTL with ``+a1``
   * - ``+test=edge +a1``
     - an edge moving one column per frame over a static background; in the first frame the
       centre term beats the window sum on all 16 rows of the edge's new column, and every output
       word matches the model's A1 index
     - fails: 35 words differ, the whole edge column of the first frame among them, as many as
       the model's A0 index gives for the same inputs
   * - ``+test=requantizers +a1``
     - each of the ten requantizers saturates alone and sets ``STATUS[3]``; the read that returns
       the flag clears it; a saturation in the sampling cycle of the clearing read is not lost but
       shown by the next read; a saturation outside the frame leaves the flag at 0
     - fails: every saturation is lost
   * - ``+test=motion +a1``
     - a moving line, 262 pixels with a changed index
     - fails: 109 misses
   * - ``+test=saturation +a1``
     - the flag after a frame in which every requantizer saturates
     - fails: ``STATUS`` reads 0x0000 after the frame

The testbench's README (Testbench, section Saturation flag) explains how the requantizers run
finds the core cycle of the clearing read without looking inside the chip.

110 MHz grade
-------------

The grade's sign-off runs the A1 list (``designs/timpani_110.json``) with ``clk`` at 9.09 ns,
on the A1 RTL and on both A1 netlists. The bench is the released one, and its controller still
sends one word every two ``in_clk`` cycles, 8.8 core cycles at this clock. Eleven runs pass.
``wide`` fails on all three: its padding lines after line 15 start their slots every 8 core
cycles while its words came every 8.8, so from column 126 on the four last rows of the 1024-pixel
frame leave before the times that the Interface extrapolates for their input words (3,603 misses,
latency down to -723.88 core cycles). The workload gives 9 core cycles between output words, the
input's rate, and a latency of 110 cycles.

A probe outside the committed bench, a copy whose controller model sent a line's words at a
given number of words in a given number of ``in_clk`` cycles with word times and spread allowance
taken from that pattern, ran the workload on the A1 RTL at 9.09 ns. At 11 words in 20 cycles
every word matched the model, with no overflow, no dropped word, latencies of 100.8 to 108.8 core
cycles and a mean of 8.0009 core cycles between output words. At 16 words in 29 cycles, slightly
faster than the slots, the mean was 8.0000 and every word matched, but the copy's spread check
refused the 3-cycle backlog that builds up over a line. At 12 words in 20 the chip flagged the
overflow and counted all 720 dropped words. The same 11 in 20 at 10 ns overflowed, as it must.

Results
-------

All figures below come from runs of the working tree on the RTL of commit 4879c07, with the bench
built in Verilator as ``make eco-a1-bench`` builds it, in the build folder ``build/bench``.

.. list-table::
   :header-rows: 1

   * - Run
     - A0 RTL
     - A0 RTL, ``+a1``
     - A1 RTL, ``+a1``
     - A1 RTL
     - Seconds
   * - ``edge``
     - pass
     - fail, 35 misses
     - pass
     - fail, 31 misses
     - 1.4
   * - ``requantizers``
     - pass
     - fail, 12 misses
     - pass
     - fail, 11 misses
     - 2.7

With the changed bench, the twelve runs of ``design.json`` still pass on the A0 RTL in the
sign-off command's bench check (24.5 s of simulation for the twelve). Its gate-level check ran
``edge`` and ``requantizers`` with ``+a1`` on the A1 synthesized netlist and on the netlist of the
A1 layout, both from ``build/eco/a1``, from three random starts and from all ones. All sixteen
simulations passed, and the race offsets were those of the RTL: -106 for the network input, -98
for layer 1, -93 for layer 2 and -91 for layer 3. A gate-level run of ``requantizers`` took 14 to
20 s and one of ``edge`` 6 to 9 s.

Open items
----------

These gaps were found after release 1.0. The testbench is held as released for the 110 MHz grade,
so no run has been added for them yet.

.. list-table::
   :header-rows: 1

   * - Gap
     - What is missing
     - Test that would close it
   * - ``STATUS`` read cut after its 16th clock
     - The Interface (section SPI) carries out a read at its 16th clock, so a read cut short after
       that clears ``STATUS`` and ``DROP_COUNT``. The ``spi`` run cuts transfers, but no cut read
       of a clear-on-read register is checked.
     - Set a flag (an input overflow, say) and a drop count, read ``STATUS`` and ``DROP_COUNT``
       with ``spi_cs_n`` raised after the 15th, the 16th and the 24th rising edge of
       ``spi_sclk``, and read each in full afterwards: the register must still hold its value
       after the cut at the 15th edge and read 0 after the other two.
   * - Requantizer gating outside the frame
     - The ``requantizers`` run saturates only layer 3 at positions outside the frame (padding
       slots and padding lines) and checks that ``STATUS[3]`` stays 0. The network input, layer 1
       and layer 2 are not tried there.
     - One frame for each of the other requantizers, with inputs, weights and biases chosen so
       that it saturates at padding positions only, each ending with a ``STATUS`` read that must
       return 0.
   * - Input words in the first ``in_clk`` cycles after ``rst_n`` rises
     - The Interface gives ready times after the soft resets (the 12th rising edge of ``in_clk``)
       but none after ``rst_n``, and the bench sends no word between the release and the first
       SPI access, so neither the time from which a word is seen nor the count of words dropped
       before it is checked.
     - State the ready time after ``rst_n`` in the Interface (section Resets), then send a word
       with ``in_frame`` at each of the first rising edges of ``in_clk`` after the release in
       turn: words before the ready time must meet the outcome that the Interface then states
       (dropped and counted, as while the port is in reset), and the first word at the ready
       time must start a frame that matches the model.
   * - Controller cadence of the 110 MHz grade
     - The controller model sends one word every ``ceil(P/4)`` ``in_clk`` cycles only, so the
       grade's cadence of 11 words in 20 cycles, the pixel rate of 8 core cycles and the latency
       of the last four rows at 9.09 ns are seen only in the probe above.
     - A cadence given as words per ``in_clk`` cycles in the controller model, with word times,
       line period and spread allowance taken from the launch times it makes, and the grade's
       runs at 9.09 ns with it, ``wide`` at W = 1024 among them.
