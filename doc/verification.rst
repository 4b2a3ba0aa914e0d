Verification
============

We check timpani at its pins. One self-checking testbench, ``timpani_tb``, plays the panel's
readout controller and its SPI master, and compares every output word with the reference model's
cases. It reaches nothing inside the chip, so the same runs go on the RTL, on the synthesized
netlist and on the netlist written from the layout. Each run is chosen with ``+test=NAME``, and
``+a1`` or ``+a2`` switches it to the expectations of the A1 or A2 stepping. Further plusargs set
the controller's cadence and the two ``CONTROL`` bits of A2. The runs, their cases, the plusargs
and the checks made in every run are listed in the testbench's own README (Testbench, section
Runs).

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
       written; ``STATUS`` and ``DROP_COUNT`` read 0, although every flag of the stepping and the count were set
       and unread when ``rst_n`` fell;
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

The ``readyedges`` run sends words at the ready edges of the Interface's Resets table and at the
edge before, after ``rst_n`` and after the writes that set ``run`` and clear ``pipe_reset`` and
``in_reset`` (Testbench, section Ready edges). Every frame sent from a ready edge passes in
full, and the drop counts are those of the table, on A2 at 10 ns and 9.09 ns. A frame that starts
at the edge before the ready edge may be accepted or dropped, and at the phases tried it was always
accepted. One more frame starts two edges before edge 1 after ``pipe_reset`` is cleared. Its first
word is complete while the bit still holds, so the frame must be dropped whole, and on the A2 RTL
all 256 of its words were counted and none came out.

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

Stepping A2
-----------

A2 adds ``CONTROL[3]`` (``padding_stretch``) and ``CONTROL[4]`` (``exact_period``) to A1
(Specification, section Stepping A2). With ``+a2`` the bench takes A1's expectations and checks
the two bits as RW with reset value 0. ``+padding_stretch`` and ``+exact_period`` set them in
every ``CONTROL`` write, and the latency allowance follows them (Testbench, section Latency
spread). The list of ``designs/timpani_a2.json`` runs the twelve released runs and six new ones
with ``+a1 +a2`` at 10 ns, where software leaves both bits clear.

Sign-off takes at most twelve runs per list, so six runs of each A2 list name two tests, which
follow each other in one simulation, each from its own ``rst_n`` pulse: ``basic,controlchange``,
``motion,padsaturation``, ``widthchange,controlbits``, ``softresets,readyedges``, ``spi,cutread``
and ``framing,overflow``. The released test comes first and keeps its stimulus. The new one starts
from its own ``rst_n`` pulse and its own ``in_clk`` phase, so it gets the stimulus it has when run
alone (Testbench, section Several tests in one run). The grade's list runs ``exactperiod`` and
``controlbits`` after ``widthchange``.

.. list-table::
   :header-rows: 1

   * - Test
     - What it shows
     - A1 RTL (first bench version)
   * - ``spi +a2``
     - ``CONTROL[4:3]`` read back, reset to 0
     - fails: ``CONTROL`` reads 0x0007 after a write of all ones
   * - ``cutread``
     - a ``STATUS`` or ``DROP_COUNT`` read cut after 16 or 24 clocks, or while the 16th clock is
       still high, clears the register, one cut after 15 clocks leaves it
     - passes
   * - ``padsaturation``
     - layer 1 and layer 2 saturating outside the frame leave ``STATUS[3]`` at 0, inside they set it
     - passes
   * - ``readyedges``
     - the ready edges of the Interface's Resets table
     - not run since the table changed
   * - ``overflow``
     - 12 words in 20 ``in_clk`` cycles overflow the FIFO on every line, ``DROP_COUNT`` lies
       within the bounds that the FIFO depth and the slot length give (Testbench, section
       Overflow count), and the next frame aborts the open one and comes out in full
     - passes
   * - ``controlchange``
     - a write of ``CONTROL[4:3]`` during the padding lines changes no output word, and the frame
       stays within 160 core cycles (up to 118.06 at 10 ns, 84.11 to 110.20 at 9.09 ns)
     - passes at 10 ns; fails at 9.09 ns with both bits, where A1 leaves the padding slots at T
   * - ``exactperiod``
     - at 9.09 ns with both bits, a line period of 286.06 core cycles, at which every padding line
       must start between 0.06 cycles early and 0.94 late
     - not run; A1 has no ``exact_period``
   * - ``controlbits``
     - ``CONTROL[3]`` or ``CONTROL[4]`` changed alone, in the padding lines and during a frame's
       own words, changes no output word and keeps the frame within 160 core cycles, and a frame
       with one bit inverted passes every check
     - A1 RTL at 2b3aa53: passes at 10 ns; fails at 9.09 ns with both bits, for the same reason

Each new test has been seen to fail on a planted fault with ``make bench-faults`` (Testbench,
section Stepping A2 and planted faults), and passes on the A2 RTL at the same period.

``wrongcadence`` runs the case of review finding A2-3, ``padding_stretch`` set at 10 ns, where
the controller's two-cycle cadence is 8 core cycles a word. Each padding line of a 1024-pixel frame
then takes 1030 slots of 8.8 cycles, about 740 cycles more than the line period, and the next one
must wait for its last slot. The run is in no list, because both A2 lists already lie close to
sign-off's 40 s, and ``make bench-faults`` runs it. On the A2 RTL every word of the 1024 x 16 frame
matched the model and its last pixel came out 3,161.56 core cycles after its word. The same frame
after the bit was cleared lay at 100.01 to 104.01 core cycles. With fault
``padding_line_overlap`` the second padding line starts over the first at column 940, and 7,909
words are wrong.

The phase register of ``padding_stretch`` is new state that only the padding slots step, so a
missing reset would stay hidden until the first padding line. ``make eco-a2-xprop`` therefore runs
the netlists of the A2 RTL and of the A2 layout from all-X in four states at 9.09 ns. After
``rst_n`` it writes ``WIDTH`` and ``HEIGHT`` of 16 and ``CONTROL`` = 0x19 (``run``, both bits) and
sends a frame at one word every two ``in_clk`` cycles. In the middle of that frame's second padding
line it sets ``pipe_reset`` and clears it again, and then sends a second frame and waits twelve
line periods. Every control output must stay known throughout. The first frame must have come out
beyond row H-5 but not in full, and exactly 256 words and one frame marker must come out after the
reset.
The weights are never written, so ``out_data`` is unknown and is not checked. Before the two
runs, the same run on a copy of the layout's netlist with the reset of the phase flop
``phase0`` tied off must fail.

110 MHz grade
-------------

The grade runs on the A2 RTL. Its list (``designs/timpani_110.json``) runs every test at
9.09 ns with ``+a1 +a2``, the cadence of the 100 MHz controller and both ``CONTROL`` bits set,
as the Interface's table of cadences gives them (Interface, section Cadence and framing).
``requantizers`` keeps the bits clear, because it locks ``in_clk`` to four core cycles and its
words come every 8 core cycles. The workload runs at ``+words=11 +cycles=20 +exact_period``,
the grade's own cadence, and gives the throughput figure.

The first bench version found every padding line one core cycle early with ``exact_period``. The
A2 RTL now takes the line timer's own low bits, and the Interface's Latency section gives the
window per cadence that the bench applies. With ``exact_period`` the bench bounds each padding
line by what a count of the line period within one cycle of the bench's own can give, and
``exactperiod`` runs at a line period where the first version misses that bound (Testbench,
section Latency spread). All twelve runs of the list pass. Over the frames of the list, columns 0
to W-7 of rows 0 to H-5 spread over at most 4.00 core cycles at the two-cycle cadence (105.63 to
109.54 in the first frame of ``basic``) and 8.00 at 11 words in 20. The padding rows kept at
least 0.13 core cycles to their bounds (in ``widthchange``, at a line period of 453.29), and 1.47
in ``exactperiod``.

The last six columns lie up to 0.8 plus the drift over six slots beyond the other columns, which
is 0.811 core cycles with the bench's ``in_clk`` of 40.004 ns. They reached 0.803 in ``overflow``
and 0.784 in ``readyedges``. Before the tests of a run started at their own phase, ``readyedges``
reached 0.81 (frame 10, 104.88 against columns from 105.69), which this document called a margin
of 0.001. That value is the bound itself. Six padding slots of 8, 9, 9, 9, 9 and 8 core
cycles take 52 cycles against 6 x 8.8018 = 52.811 of the controller, so the sixth starts 0.811
early, and since 52 cycles are 13 ``out_clk`` periods, its output word leaves on the same phase
of the ``out_clk`` grid as the line's last word. In the A2 RTL the phase register of
``padding_stretch`` is reset with the datapath, by ``rst_n`` and ``pipe_reset``, so we expect the
first line after either to get this pattern, and ``readyedges`` sends its frames right after
resets. The run does not print which line reached the figure, so that part is reasoning, not a
measurement. No other bound applies here: the
Interface's Resets table says when a frame is accepted, and an accepted frame keeps the Latency
section's bounds. The check also judges the last six columns against a window of 4 cycles rather
than against the columns seen, so in frame 10 it had 0.08 cycles to spare, and each frame now
prints both figures.

The workload at 11 words in 20 cycles matched every word with no drop. The mean interval between
output words within lines is 8.0009 core cycles, the controller's own rate, so
``FIGURE pixel_cycles`` reads 9, and ``FIGURE latency_cycles`` reads 109. The figure keeps its
definition, the mean interval rounded up, and the 100 MHz runs still read 8 (see Open items).

Stepping B0
-----------

B0 keeps A2's function, so it runs A2's list at 10 ns with ``+a1 +a2``
(``designs/timpani_b0.json``) on its RTL and on both netlists. ``make b0-bench`` runs the same list outside sign-off. The first version of
the gates, held open by ``test_mode``, failed ``testmode`` with 312 misses: in the Interface's
test mode the groups that had lost their enable mux loaded at every edge. The gates now take
``scan_en`` (Design review, finding B0-1).

The bench sees a gate that opens too late or not at all, since its group then holds a stale
value. It cannot see a gate that opens too often, as long as the group's input is steady in the
extra cycles: the windows, the GAT stages and the captures then load the same value again and only
power changes. The gate activity check below counts the open cycles instead.

Clock gate activity
~~~~~~~~~~~~~~~~~~~

``tb/gate_activity.sv`` binds a counter onto every ``sg13g2_slgcp_1`` cell. The ``clock_gate``
wrapper instantiates that cell, so the same counter sits in the RTL and in both netlists, where the
cell keeps its RTL path as an escaped name. The counter adds one at every rising ``clk`` edge at
which the cell's ``GATE`` or ``SCE`` pin is high, while ``rst_n`` is high. A checker bound into
the bench watches the pins only. It counts the words sent while ``run`` is 1 and ``pipe_reset`` is
0, takes W from the ``WIDTH`` writes and LANES and P from the ``CONFIG`` read, and decodes every SPI
transfer. A frame of n words with width W runs n + 6 ceil(n/W) + 4(W + 6) slots, that is
(H + 4)(W + 6) for a whole frame. When the run ends, each gate is held to the count that its group
loads for those slots and accesses (Specification, section Stepping B0, tables of the power
analysis and Gates):

.. list-table::
   :header-rows: 1

   * - Group
     - Gates
     - Expected open cycles
   * - position holds and input pixel, transform stages, windows of layers 1 to 3, line and
       state-delay captures, residual, motion, filter and inverse stages
     - 7, 8, 9, 6, 11
     - one per slot
   * - lane operands and products, adder trees
     - 17
     - P per slot
   * - channel accumulators
     - 9
     - per slot, the MAC cycles that carry the channel's products (product k runs in cycle
       k div LANES): 1 for each layer-1 channel and 2 for the others at LANES = 27
   * - weight row capture
     - 4
     - P per slot for a bank that feeds lanes, and one per register-file weight read in all four
   * - weight write fields
     - 4
     - one per weight access to the bank (address bits [4:3]) while ``run`` and ``pipe_reset``
       are 0
   * - ``BIAS``, ``BLEND`` and ``INV_BIAS`` entries of the register file
     - 9, 32, 16
     - one per SPI write to the entry, and one per ``clk`` edge in test mode

A gate may miss its count by a sixty-fourth of it plus four cycles. The run prints a count per
group and ends with ``BENCH FAIL`` when a gate lies outside, when a gate belongs to no group, when
it finds other than 132 gates, or when ``CONFIG`` was never read in full. A gate held open for a
whole workload run loads in every cycle instead of 5.6% or 44.8% of them, far outside.

The count is right only where the chip takes every word that the pins show and every frame runs to
its end. Runs that drop words or cut frames against the rules (``framing``, ``overflow``,
``softresets``, ``hardresets``) therefore fail it, and the check is not used there. It runs in
``workload``, ``spi,cutread`` and ``testmode`` with ``+a1 +a2`` at 10 ns: the pipeline under load,
register-file weight reads and writes (some of them refused while running), and test mode, where
the datapath gates follow their enables and the register file's gates are held open.

``make b0-gates`` builds the bench with the check on the B0 RTL, on the synthesized netlist
(``build/b0/synth``) and on the netlist of the routed layout (``build/b0/handoff``), and runs the
three runs on each. The netlists take their cells from the typical Liberty through Yosys's
``read_liberty``, with the gate cell and the pads from ``tb/models/sg13g2_cells.sv``. The same three
runs are an extra bench of ``signoff/timpani_b0.toml``, so sign-off's coverage and mutation checks
run them on the RTL. The sign-off command counts an extra bench for those two checks but not at a
release, and its design check reads only the bench of the design file. A trial extra bench that
forced a signal inside ``dut`` passed that check as well, so the rule that a bench does not reach
inside the design is not applied to an extra bench. The gate activity bench does reach inside, but
only to read the gate cells' pins.

Gate activity results
~~~~~~~~~~~~~~~~~~~~~

Counts of the ``workload`` run (three frames, 11,256 slots, 201,521 ``clk`` cycles with ``rst_n``
high) on the B0 RTL, from ``make b0-gates`` at commit 55420af. The rate is the open cycles per gate
and ``clk`` cycle, beside the load rate that the power analysis takes (Specification, section
Stepping B0, Power analysis). The synthesized and the layout netlist gave the same group totals.

.. list-table::
   :header-rows: 1

   * - Group
     - Gates
     - Open cycles
     - Expected
     - Rate
     - Load rate of the power analysis
   * - position holds, input pixel
     - 7
     - 78,792
     - 78,792
     - 0.0559
     - 0.056
   * - transform stages
     - 8
     - 90,048
     - 90,048
     - 0.0559
     - 0.056
   * - windows of layers 1, 2 and 3
     - 9
     - 101,304
     - 101,304
     - 0.0559
     - 0.056
   * - line and state-delay captures
     - 6
     - 67,536
     - 67,536
     - 0.0559
     - 0.056
   * - residual, motion, filter and inverse stages
     - 11
     - 123,816
     - 123,816
     - 0.0559
     - 0.056
   * - lane operands and products, adder trees
     - 17
     - 1,530,816
     - 1,530,816
     - 0.4468
     - 0.448
   * - channel accumulators
     - 9
     - 157,584
     - 157,584
     - 0.0559 to 0.1117
     - 0.06 to 0.11
   * - weight row capture
     - 4
     - 360,192
     - 360,192
     - 0.4468
     - 0.448
   * - weight write fields
     - 4
     - 216
     - 216
     - 0.0003
     - 0
   * - register file tables
     - 57
     - 54
     - 54
     - 0.0000
     -

In all three runs and on all three builds each group's total equalled its expected count and no
gate lay outside its allowance (9 of 9 runs passed).
The weight write fields open once for each of the 216 weight writes before the frames, which the
power analysis leaves out. On the B0 RTL the check also passed with exact group totals in ``basic,controlchange``,
``edge``, ``wide``, ``motion,padsaturation``, ``requantizers`` and ``widthchange``, and failed
``framing,overflow``, ``softresets,readyedges`` and ``hardresets`` with 71 gates outside, as
expected where words are dropped or frames cut. ``make b0-gates`` took 7.5 min from a clean build
folder on three build threads, almost all of it in the three builds, and 10 s with the builds up to
date. The nine runs take 0.1 to 7 s each.

Planted faults
~~~~~~~~~~~~~~

``make b0-gate-faults`` applies each patch of ``tests/faults/b0/`` to a copy of the B0 RTL in
``build/tb/gates/faults/NAME``, builds the bench with the check, and runs the runs that the patch
names. ``Run:`` lines must fail and pass on the B0 RTL, and ``Pass:`` lines name runs that must pass
because no pin can show the fault. At commit 55420af all 4 verdicts were right.

.. list-table::
   :header-rows: 1

   * - Fault
     - Change
     - Run
     - Verdict
   * - ``capture_gate_open``
     - bank 2's row capture gate opens at every edge (``row_arrival`` stuck at 1 in its enable)
     - ``workload``
     - fails: the gate is open 201,521 cycles against 90,048, while the bench's own checks pass
   * - ``noise_flag_every_cycle``
     - ``noise_saturated`` loads in every cycle (``noise_capture`` stuck at 1 for it)
     - ``workload``, ``requantizers``
     - both pass, as they must (see below)

Mutants
~~~~~~~

In run release_b0 sign-off tried 30 mutants on B0 and the bench caught 29 of them (19 of 20 in
control logic), with two proved equivalent and one set aside. With the gate activity bench as an
extra bench, ``signoff run signoff/timpani_b0.toml --only lock,design,bench,coverage,mutants`` at
commit 9daae3e caught 30 of 30 of the general draw and 19 of 20 in control logic, with the same
three proved equivalent or set aside. Coverage stayed at 99.0% of lines and 98.7% of branches. The
lock check was not applicable in that run, since the working copy had no locked files beside it.
Both survivors of release_b0 are answered, but only one is caught, and at a release, where the
extra bench does not count, both still stand:

* ``row_arrival`` stuck at 1 in bank 2's capture gate enable: caught by the gate activity check
  in ``testmode``. The design's own bench cannot see it, because the capture then loads again in
  idle cycles, when ``A_DOUT`` holds the last row.
* ``noise_capture`` stuck at 1 for ``noise_saturated`` (control logic, unchanged from A2): no
  pin-level test can see it, and it survived again. The flag's only reader is the saturation pulse
  at ``tap[NOISE_READY]``, cycle 24 of a slot. ``noise_capture`` is high in cycle 23 of every slot,
  because the MAC schedule's last accumulation of channel 8 ends cycle 22 of the same slot, and
  ``rst_n`` clears the taps and the schedule together. In cycle 23 the correct register loads the
  layer-3 requantizer's flag, and the mutated one loads the same value in that cycle as in every
  other. The next change of the accumulator comes at the end of cycle 29, after the next slot's
  bias load (slots are at least T = 8 cycles apart), and ``SHIFTS`` is read by both in cycle 23.
  So in cycle 24 both registers hold the same value, and no output can differ. This was worked
  through from the RTL, not proved, and sign-off's own proof did not decide it on B0. On the A1
  RTL, whose MAC array has the same capture logic and no datapath clock gates, sign-off proved the
  same mutant equivalent (run bench21_a1, mutant 92), which agrees with that reasoning.
* set aside: bit 9 of the hidden-1 buffer's address pins inverted, which moves every access of
  that buffer alike, so every read still finds its own write.

The bench does not see clock timing: a gate's enable path and the hold paths between gated and free
branches are left to sign-off's timing in every mode. The power saving itself is seen only by
sign-off's power check. The netlist runs of ``make b0-gates`` start from the simulator's default
initial values, not from the random and all-ones starts of sign-off's gate-level check, and the
gate activity check is not part of that check.

Stepping B1
-----------

B1 adds two bits to B0 (Interface, sections Temporal bypass and Frame end). With ``+b1`` the bench
reads and writes ``CONTROL[5]`` in the ``spi`` run and treats ``STATUS[5]`` as ``frame_done``, and
two new runs check the bits. ``designs/timpani_b1.json`` is B0's list with ``+b1`` appended, and
it keeps its twelve runs because ``bypass`` runs after ``edge`` and ``framedone`` before
``testmode``. ``framedone`` locks ``in_clk`` to four core cycles, so it must come first in its run.
Without ``+b1`` every run sends and checks exactly what it did before, so the lists of A0 to B0
stay as they were. The older runs leave ``frame_done`` out of their ``STATUS`` checks, except where
the Interface fixes it at 0: the reset values, after ``rst_n`` and after a write to ``STATUS``.

``bypass`` sends three frames of the case ``bypass``, bypassed, on the recursion and bypassed again,
each on the new states of the one before. Every word is compared with the reference model, which
takes the bypass as an option (``s_new = y``). The bit is written with ``run`` before the first
frame and between the later frames, each time after ``frame_done`` has been read, and it is read
back after every write. The second frame shows that clearing the bit brings the recursion back,
filtered against the first frame's ``y`` as the controller sends it.

``framedone`` goes through every row of the Interface's Frame end table. For a frame that ends
normally the set edge is known at the pins: it is the ``out_clk`` rise that samples ``out_valid``
low after the frame's last word. A read samples in some core cycle between its 16th and 24th
``spi_sclk`` rises, so a poll judges each read against the edge with that window and a core cycle
of margin. The race of the flag with a read is found by halving the offset of a pair of reads over
identical frames, until the first read takes the flag in its own sampling cycle and the next read
must return it. The same two offsets are then tried with ``in_clk`` moved one, two and three core
cycles later, since only a change of phase tells a flag tied to the ``out_clk`` edge from one that
follows the datapath. The run also makes weight accesses right after the flag and after each reset,
checks that ``pipe_reset`` and ``in_reset`` keep ``CONTROL[5]`` and that ``rst_n`` clears both
bits, and that no flag comes after ``rst_n`` or for a frame of dropped words. The testbench's
README describes each part and its rule (Testbench, section Stepping B1).

Four planted faults of B1 are in ``tests/faults/b1`` and run in ``make bench-faults``: the bypass
missing one product bit, ``frame_done`` without the output port's idle term, ``frame_done`` lost
when it falls in a read's sampling cycle, and ``frame_done`` set on the quiet level instead of its
first cycle. At commit 601240b, with the bench built from the same files as ``make bench-faults``
builds it but outside make, each fault failed the run it names (Testbench, section Stepping B1,
for the first misses), and the twelve runs of B1's list passed on the B1 RTL in 20.3 s of summed
wall time. At 0c512c5, ``make bench-faults`` gave all 42 verdicts it must give: the 13 earlier
faults and the four of B1 each fail their runs, the same runs pass on the A2 and B1 RTL, and the
A1 RTL fails the runs that expect A2 and the B0 RTL the runs ``bypass``, ``framedone`` and ``spi``
with ``+b1``. ``make b1-gates`` passed its nine runs (the gate activity extra bench of B1's
configuration on the B1 RTL and both B1 netlists), and B1's list passed in sign-off's bench check
(``make b1-function-check``, 17 of 17 items) and in the whole runs release_b1 and, on the layout
with the ``scan_en`` delay, release_b1_23 at 6bcdd26, and release_b1_24 at df5b02f, whose gate-level (24 of 24), coverage and
mutant figures are in the B1 run records. The bench of 7beb026, whose ``hardresets`` sets every
flag before its ``rst_n``, passed B1's list with 99.5% of lines and 99.4% of branches (run bench_24). ``make b1-gates`` passed its nine runs again at d2917fd. ``make b1-bench-synth`` and
``make bench-lanes`` were not run with this bench.

The review of the B1 plan found cases that the two runs do not all reach (Design review, section
Stepping B1). ``framedone`` covers the ``pipe_reset`` row and the reset rows, but no run leaves a
flag unread over the next frame and clears ``run`` in its padding lines (B1-1), sends a frame that
loses words and then waits for the flag (B1-3), or sends two frames less than the frame gap apart
(B1-4). Those cases were run only in the review's own short simulation, which is not committed.

The bench cannot see these parts of the change:

* The effect of ``CONTROL[5]`` written during a frame. The Interface leaves the output from some
  pixel on unspecified, so the bench writes the bit only between frames, or keeps it through an
  aborted frame.
* A flag that is set a fixed number of core cycles early or late, the same in every phase, as long
  as the race stays inside the read's window of 64 core cycles. The Interface does not fix the
  read's sampling cycle, so the race offset (128 core cycles before the set edge on the B1 RTL) is
  only held constant across phases. ``frame_done_early`` comes about five cycles early and is
  caught only because that lead changes with the phase.
* The end of an aborted frame. The Interface gives no time for it, so the bench allows the flag up
  to 210 core cycles after the write that aborts the frame, from the figure of about 200 cycles in
  its Weights section, and requires only that it does not come before the frame's last word.
* The terms of the quiet condition one by one. They are seen together, through the set edge of
  each frame end.
* ``frame_done`` in the older runs, which only mask it, and in the gate activity extra bench, whose
  runs were not extended.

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

The runs of stepping A2 in the table below come from the working tree on the RTL of commit 2db1051 (A2 with the
corrected ``exact_period``), in the build folders ``build/tb/a2`` and ``build/tb/faults``. The
list rows come from the sign-off command's bench check (``--only design,bench`` for the A2 lists,
``--only bench`` for the released ones), whose build and runs take 65 to 85 s per list. Seconds
are the sign-off command's sum of the runs' wall times, four at a time, and they varied by up to a
fifth from one repeat to the next with the machine's load.

.. list-table::
   :header-rows: 1

   * - List
     - RTL, ``clk``
     - Runs
     - Passed
     - Seconds
   * - ``design.json``
     - A0, 10 ns
     - 12
     - 12
     - 24.9
   * - ``designs/timpani_a1.json``
     - A1, 10 ns
     - 12
     - 12
     - 28.1
   * - ``designs/timpani_a2.json``
     - A2, 10 ns
     - 12
     - 12
     - 37.4
   * - ``designs/timpani_110.json``
     - A2, 9.09 ns
     - 12
     - 12
     - 36.4

``make eco-a2-bench`` ran the 24 runs of both A2 lists on its own build of the A2 RTL, and all
passed. ``make bench-faults`` gave all 20 verdicts it must give, and at 01a1575, with
``wrongcadence`` and its fault added, all 23. Each of the seven faults failed
its runs, the same runs passed on the A2 RTL, and the A1 RTL failed ``spi +a2`` and, at 9.09 ns
with both bits, ``edge`` and ``controlchange``, whose last six columns lay 4.6 to 4.7 core cycles
below the window. It took 18 min, most of it in the nine builds.

Earlier versions of the same lists, with longer ``cutread`` and ``overflow`` runs, took 31.2 to
43 s at 10 ns and 38.2 to 42.8 s at 9.09 ns, so the two lists lie only a few seconds under the
40 s that sign-off allows.

At 777e86b, with ``exactperiod``, the dropped frame of ``readyedges``, the later tests at their own
phase and the bounds of this section, every list passed in the sign-off command's bench check
(``--only lock,design,bench``, four cores, 23 December 2026). The lock check had nothing to
compare. The second column gives the runs' simulation time (``rtl_simulation_s``), the third the
whole check with the build. The same check on 01db39d, before these changes, ran the grade's list
in 19.4 s and A2's in 18.5 s, so the added test and frame cost no measurable time at that load.

.. list-table::
   :header-rows: 1

   * - List
     - Simulation (s)
     - Check (s)
   * - ``design.json`` (A0)
     - 11.7
     - 42.4
   * - ``designs/timpani_a1.json``
     - 14.3
     - 43.8
   * - ``designs/timpani_a2.json``
     - 18.1
     - 45.3
   * - ``designs/timpani_110.json``
     - 18.3
     - 43.0
   * - ``designs/timpani_b0.json``
     - 28.6
     - 48.7

``make bench-faults`` at 3530d47 gave all 26 verdicts it must give, with the faults
``period_one_short`` and ``drop_under_flush_lost`` added, in 32 min with the builds. At 12 words in 20 ``in_clk`` cycles the ``overflow`` run
counted 120 dropped words of 768 at 10 ns and 61 at 9.09 ns, also since it starts at its own
``in_clk`` phase.

The bench of commit 2b3aa53 adds the fourth cut of ``cutread``, the two-sided bound of
``overflow`` and the run ``controlbits``, which the A2 and B0 lists run after ``widthchange``
(commits 3d72d7e and 0926639). The sign-off command's bench check at 8dea2e2
(``--only lock,design,bench``) passed all twelve runs of each of the three lists. The lock check was not
applicable in the working tree, which has no locked copy beside it.

.. list-table::
   :header-rows: 1

   * - List
     - RTL, ``clk``
     - Passed
     - ``rtl_simulation_s`` at 01db39d
     - ``rtl_simulation_s`` at 8dea2e2
   * - ``designs/timpani_a2.json``
     - A2, 10 ns
     - 12 of 12
     - 19.7
     - 20.2
   * - ``designs/timpani_110.json``
     - A2, 9.09 ns
     - 12 of 12
     - 30.0
     - 23.6
   * - ``designs/timpani_b0.json``
     - B0, 10 ns
     - 12 of 12
     - not run
     - 27.4

The two columns differ mostly by the machine's load: at 01db39d the 110 MHz list ran at 0.8 to
1.6 ms of simulated time per second, against 0.9 to 1.8 for the A2 list a minute before.
``make bench-faults`` with the three new faults (``BENCH_FAULT_NAMES`` set to them) gave all 14
verdicts it must give: each fault failed its run, the same runs passed on the A2 RTL, and the A1
RTL failed its four runs. The other faults were not run again with this bench.

Open items
----------

These gaps, the first four of them listed in release 1.1, are closed by these runs:

.. list-table::
   :header-rows: 1

   * - Gap
     - Closed by
   * - ``STATUS`` read cut after its 16th clock
     - ``cutread``: ``STATUS`` and ``DROP_COUNT`` cut after 15, 16 and 24 clocks, each followed
       by full reads, after five drops
   * - Requantizer gating outside the frame
     - ``padsaturation`` for layers 1 and 2. The network input can't saturate outside the frame
       alone, because a zero pixel gives the smallest z.
   * - Input words in the first ``in_clk`` cycles after ``rst_n`` rises
     - the Interface's Resets table, and ``readyedges`` for every row of it
   * - Controller cadence of the 110 MHz grade
     - ``+words`` and ``+cycles``, with the workload at 11 words in 20 cycles in the grade's list
   * - Cut read with ``spi_sclk`` high
     - ``cutread``: the fourth pair of cut reads raises ``spi_cs_n`` 20 ns after the 16th rise,
       in the high phase, and both registers must be cleared, since the Interface carries the read
       out at that rising edge (Interface, section SPI). Fault ``spi_read_at_fall`` passes the
       other cuts and fails this one.
   * - Drop count at overflow
     - ``overflow``: the Interface fixes no exact count, because the word that finds the FIFO full
       depends on the clocks' phase at the crossing, so the count is held between bounds from the
       FIFO depth and the slot length, 84 to 720 at 10 ns and 18 to 720 at 9.09 ns over six lines
       (Testbench, section Overflow count). The runs counted 120 and 61. Fault
       ``overflow_half_counted`` (60 at 10 ns) passed the earlier bound of one word a line and
       fails this one. At 9.09 ns the same fault counted 31 and is not caught.
   * - ``controlchange`` with one bit
     - ``controlbits`` at 10 ns and at 9.09 ns with both bits: each bit inverted alone in the
       padding lines, a whole frame with it inverted, and the bit set back during the words of
       line 5. Fault ``stretch_needs_exact``, invisible to any list where both bits change
       together, fails it at 9.09 ns.

Four gaps that release 2.0 listed are closed by these changes to the bench:

.. list-table::
   :header-rows: 1

   * - Gap
     - Closed by
   * - Padding lines one core cycle early
     - With ``exact_period`` each padding line may start only as far from the bench's own line
       period as a count within one cycle of it allows (Testbench, section Latency spread).
       ``exactperiod`` runs at a line period of 286.06 core cycles, where no count comes out
       short, and fault ``period_one_short``, the first version, fails it.
   * - Frames before a ready edge
     - ``readyedges`` sends a frame whose first word comes while ``pipe_reset`` still holds, and
       it is dropped whole. Fault ``drop_under_flush_lost`` fails that check alone.
   * - Several tests in one run
     - Every later test starts from its own ``in_clk`` phase, as in a run of its own.
   * - Drift in the 110 MHz allowance
     - With ``padding_stretch`` the padding rows add only the drift of ``in_clk`` against its
       nominal period, so the drift at nominal clocks is no longer counted twice.

These remain open:

.. list-table::
   :header-rows: 1

   * - Item
     - What was seen or is missing
   * - Count of the line period
     - The Interface does not say whether the count whose two low bits are 0 is the number of
       cycles from one first word to the next or one less. The bench allows both, so only a line
       period such as that of ``exactperiod`` tells the first ``exact_period`` version from the
       released one. At the line periods of ``basic`` (277.255 core cycles) and the workload
       (1157.316) the fault ``period_one_short`` still passes.
   * - ``FIGURE pixel_cycles`` at 11 words in 20 cycles
     - The mean output interval within lines is 8.0009 core cycles, the controller's rate at
       9.09 ns, and reads 9 rounded up. No reason other than a wider rounding was found to
       change the definition, so the grade's figure stays 9 against the goal of 8.
   * - Time per list
     - Sign-off sums the runs' wall times (``rtl_simulation_s`` in its report) against the 40 s
       allowed, and a margin of a third leaves 26.7 s. How the tests are grouped into runs does
       not change that sum, since every test simulates the same time in any run, so no
       arrangement within the rules gains a margin. What moves it is the machine's load. At
       8dea2e2 with a quiet machine the A2 list took 20.2 s and the 110 MHz list 23.6 s, both
       within the margin, while the 110 MHz list had taken 30.0 s at 01db39d a little earlier, with
       other builds running (see Results). The B0 list, which now runs ``controlbits`` too, took
       27.4 s in the same quiet minutes, just outside the margin.
   * - Frames from the edge before a ready edge
     - At the one phase per row that ``readyedges`` tries, the chip accepted every frame from the
       edge just before the ready edge, so a frame dropped there has not been seen. The dropped
       outcome is seen only for the frame two edges before edge 1.
   * - Bound of a frame with a changed bit
     - The Interface gives the latency rule only for frames in which both bits stay the same, so
       it promises no more than the words of a frame in which a bit changes. ``controlchange``
       and ``controlbits`` also hold such frames to 160 core cycles, which basic's 16-word lines
       leave room for, and a chip that broke only that bound would fail them without breaking the
       Interface.
   * - Other LANES
     - ``make bench-lanes`` now runs every list, and 11 of its 180 runs miss (Testbench, section
       Other LANES). Eight come from cadences and bits that the Interface gives for LANES = 27
       only. The other three, the ``overflow`` run at LANES = 18 of the A2, 110 MHz and B0 lists,
       were a fault of the bench. At P = 12 the overflowing frame is aborted before its input row 4
       and sends no word, which the Interface allows, and the monitor gave the next frame's words
       to it. At 7e82dc2 the run passes on the A2 and B0 builds at LANES = 18, and ``make bench-lanes``
       at 4aecf41 gave 172 of 180 runs passed, the eight misses being those of the LANES = 27
       cadences.
   * - Not run
     - The new tests on the A0 and A1 RTL since the Resets table changed (their lists hold none
       of them). Every fault of ``tests/faults`` ran with the release's bench (``make bench-faults``
       at 4aecf41, 30 of 30 verdicts right), and the new tests did run on the netlists: sign-off's gate-level check passed every list
       with them at every level (runs bench21b_a0 to bench21b_b0, Release 2.1 run record).
