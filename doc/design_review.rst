Design review
=============

The architecture plan was reviewed twice before the RTL was written. Each finding below is a
concrete case that broke the plan, with the fix that went into the plan and the specification, and
the test or run of this project that shows the fix holds. Bench runs are named as in the
testbench's README (``+test=NAME``). Severity is high where the chip would give wrong pixels or
lose frames, medium where a target would be missed, and low where only margin was at stake.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1-1
     - With the three layers packed into one slot, each layer takes the layer below from the
       previous slot, so the output of column C closes six slots after its input, not four.
       With four padding slots, pixels (r, W-2) and (r, W-1) would wait for the next line.
     - high
     - Six padding slots per line (k = 6); the minimum line gap is 32 ``in_clk`` cycles; the
       latency budget counts 6 slots.
     - bench ``workload``: latency of the last columns of every line
   * - R1-2
     - The transformed value x̃(r, c) is needed by the residual three rows later, but a two-line
       image buffer overwrites it one row earlier.
     - high
     - The image buffer holds three lines (36 of 64 bits); the oldest feeds the residual.
     - bench ``basic`` and ``rect``: every output word against the model
   * - R1-3
     - Storing only abs(y - s) loses the sign: y = 98 and y = 102 against s = 100 give the same
       value, so the filter cannot move the state the right way.
     - high
     - The difference line memory keeps signed e for two lines and the previous state for one;
       s_new = s + w·e.
     - bench ``motion``: moving content against the model
   * - R1-4
     - Only the first word of a frame is marked and any line gap is legal, so the end of a frame
       cannot be seen, and the last four rows would be late or collide with the next frame.
     - high
     - A frame height register; W and H shadowed at ``in_frame``; padding lines timed from the
       measured line period.
     - bench ``workload``: frames back to back at the minimum gap, last-row latency
   * - R1-5
     - int8 x int8 lanes wrap the 8.4 transform value, and a ReLU on layer 3 would remove the
       negative half of the noise estimate.
     - medium
     - A layer-1 input requantizer (offset, shift, saturate to uint8); int8 weights times uint8
       activations; no ReLU on layer 3.
     - model tests; bench ``saturation``
   * - R2-1
     - A soft reset that clears one side of the input FIFO leaves stale words: after
       ``in_reset`` the read side still counts old entries, and after ``pipe_reset`` the write
       side keeps writing.
     - high
     - Each soft reset empties both sides, the read side stays empty until the write side is
       out of reset, and words are dropped until the next ``in_frame``.
     - bench ``softresets`` and ``hardresets``: each reset alone in mid-line, then a frame in the first allowed cycle
   * - R2-2
     - Padding lines timed by the sequencer's own line length made rows H-4 to H-1 leave 32 to
       128 cycles early, and a width change during padding broke the line end.
     - high
     - As R1-4: shadowed W and H, measured line period, framing errors.
     - bench ``widthchange``; ``workload`` last-row latency
   * - R2-3
     - The A1 blend index change (about 28 gates, five mux2) needs about 1.9 ns, more than the
       stage had, and synthesis would remove an unread centre-difference register.
     - high
     - A0 registers the saturated SAD and a kept pre-saturated centre term; that stage keeps
       3 ns of slack; six spare mux2 within 100 um; trial ECO on the first routed database.
     - the A1 trial on the first routed database (index stage 7.51 ns of slack before, 3.18 ns after) and the A1 release runs (6.98 ns before, 3.61 ns after, from sign-off); the spare check (ten spare mux2 within 100 um of the stage)
   * - R2-4
     - A reset synchronizer on the SPI clock releases only on ``spi_sclk`` edges, which run only
       inside a transfer, so the first bits after every ``rst_n`` are lost.
     - medium
     - The SPI shifter is reset asynchronously while ``rst_n`` is low or ``spi_cs_n`` is high;
       the first transfer may start 100 ns after ``rst_n`` rises.
     - bench ``hardresets``: an SPI write 100 ns after ``rst_n`` release
   * - R2-5
     - A ``pipe_reset`` that also reset the ``out_clk`` divider cut the forwarded clock in
       mid-word, giving the controller a runt pulse.
     - medium
     - The divider is reset by ``rst_n`` only; ``out_valid`` and ``out_frame`` fall at the next
       ``out_clk`` rise.
     - bench ``softresets``: ``out_clk`` phases checked through ``pipe_reset``
   * - R3-1
     - 53% utilization held only with SRAM halos of 18 um or less, and the kit's SRAMs need
       about 40.
     - medium
     - 40 um halos; a core near 2010 x 1550 um, recomputed from the measured area at RTL freeze.
     - floorplan check script; utilization at placement
   * - R3-2
     - Channel C3 (184 um) could not hold the MAC array: at least 96,000 um² of cells against
       81,000 placeable.
     - medium
     - East channels C1 and C4 at 150 um and C3 takes the rest (about 310 um); channels resized
       after the first synthesis.
     - placement utilization per channel; global-route overflow
   * - R3-3
     - Half the weight row starts two channels from the lanes, and a 45 um column gap has 188
       tracks for about 312 wires.
     - medium
     - A 100 um routing gap between the columns; the ``u_weight3`` row goes up the east strip;
       extra register stages on the row.
     - global-route congestion map; timing of the weight row at placement
   * - R3-4
     - An SRAM and its 64 capture flops cannot share one clock leaf under the kit's fanout limit
       of 8.
     - low
     - One parent buffer per SRAM and its capture band, leaves of at most 8 sinks.
     - the clock tree stage's own report, which fails on a clock net over eight loads or an SRAM group not under its own parent

Second review
-------------

The second review worked cases through the plan and the requirements only, without running
anything.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S2-1
     - The transform scales one electron of noise to 16 LSB, so a static area where every pixel
       differs from its state by a quarter of the noise already sums to 36 and saturates the
       blend index at 31, the same as a moving edge.
     - high
     - A motion shift register scales abs(e) before both the 3x3 sum and the A1 centre term.
     - bench ``motion`` with the shift at 3; model tests
   * - S2-2
     - At LANES = 24 the slot is 9 cycles but words come every 12, so padding slots paced at P
       would make the last columns and the last four rows leave early, by about 3,000 cycles in
       the padding lines. LANES = 27 hides it.
     - high
     - Every padding slot starts T = 4·ceil(P/4) cycles after the previous slot, at the right
       edge and in padding lines.
     - bench latency checks (minimum and maximum) on every run; ``make bench-lanes`` runs the bench at LANES = 18, 24 and 32
   * - S2-3
     - The plan did not say which two DDR halves form a word; pairing the second half of one
       word with the first half of the next passes a bench with the same reading and passes STA.
     - high
     - The Interface document draws both ports' launch and sample edges, with the bit order.
     - bench drives the halves at 2 and 8 ns after their edges; every run compares words
   * - S2-4
     - After ``in_reset`` in mid-frame the reset rule accepted the next frame, but the framing
       rule saw an early ``in_frame`` and dropped it, losing a good frame and flagging a false
       error.
     - high
     - An early ``in_frame`` is flagged, aborts the old frame and starts the new one;
       ``in_reset`` aborts the open frame without an error.
     - bench ``softresets`` and ``framing``
   * - S2-5
     - Scan capture (``test_mode`` = 1, ``scan_en`` = 0) is timed in no mode, so a hold miss
       between the ``in_clk`` and ``clk`` trees on one clock goes unseen.
     - medium
     - A capture mode with every flop on ``clk`` and no asynchronous cuts, closed at both
       corners.
     - sign-off timing in mode ``capture`` at all three corners (whole run full1: setup +0.191 ns, hold +0.055 ns)
   * - S2-6
     - Power stripes, followpins, routing and fill were not kept out of the process monitor's
       square, which would short to the monitor or cover its probe pads at mask merge.
     - medium
     - The square is a keep-out on every layer: rows cut, stripes end at its edge, routing and
       fill blocked.
     - floorplan check on the placed and routed design (cells, rows, supply shapes, routing); a
       check of the GDS for shapes of any layer inside the square

110 MHz grade
-------------

The grade was not put through a review round. Its sign-off run found one case of the kind of S2-2,
which the fix of S2-2 covers only while ``clk`` is four times ``in_clk``.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G-1
     - At 9.09 ns the controller's words still come every two ``in_clk`` cycles (8.8 core
       cycles), but padding slots start every T = 8 core cycles, so the last four rows of a
       1024-pixel frame leave up to about 820 cycles before the Interface's extrapolated input
       times.
     - medium
     - None in the masks of the grade. The Interface asks the grade's controller for 11 words in
       every 20 ``in_clk`` cycles, the slot rate; a metal-only fix that stretches the padding
       slots under a register bit is described in the grade's run record.
     - bench ``wide`` at 9.09 ns in grade_110 (fails, listed as pending); a probe of the cadence
       outside the committed bench

Stepping A2
-----------

The A2 plan (Specification, section Stepping A2, with the Interface's cadence, latency and reset
sections) was reviewed before the change script was written, against the requirements and the plan
alone. The review worked both cadences at both periods, a narrow and a short frame, aborts, resets
and ``CONTROL`` writes during the padding, and the line period's rounding through a timing model of
the FIFO and the slots. The last row came from the testbench afterwards.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A2-1
     - At 10 ns a line period of 8316 core cycles measured one cycle long (a slow ``in_clk`` and
       the synchronizers' jitter) is rounded up by four, so each padding line starts four cycles
       late and row H-1 lies 16 cycles outside the window, where the Interface promised j+1.
     - medium
     - The Interface now gives 4(j+1) for that case. A measurement within one cycle of the period
       rounds back to the period exactly, which is the normal case at 10 ns, so ``exact_period``
       stays clear there, since setting it at 10 ns, as proposed, would make that normal case
       worse.
     - released runs at 10 ns with ``in_clk`` 100 ppm slow (``wide``); the two-cycle measurement
       itself was not produced by any run
   * - A2-2
     - At 11 words in 20 ``in_clk`` cycles a word that follows its neighbour in the next cycle
       waits in the FIFO, so rows 0 to H-5 spread over 8 core cycles, not 4. "Spread evenly"
       allowed 11 words in a row, which pushes the latency past 160.
     - medium
     - Word k of a line is launched ``floor(20k/11)`` cycles after the first; the window at this
       cadence is 8 core cycles.
     - ``workload`` at 9.09 ns with 11 words in 20 cycles
   * - A2-3
     - ``padding_stretch`` with the wrong cadence makes a padding line (W + 6 slots of 8.8 cycles)
       longer than the line period, and the plan did not say when the next one starts.
     - medium
     - A padding line also waits for the previous one's last slot, as the sequencer already
       does, so values stay right and only the latency rule is lost (Interface, section Cadence
       and framing).
     - ``controlchange`` (bits changed during the padding lines, every value checked);
       ``wrongcadence`` (the wrong setting over a whole 1024 x 16 frame, every value checked), which
       fault ``padding_line_overlap`` of ``make bench-faults`` fails
   * - A2-4
     - The ready edge 1 for a word after the write that sets ``run`` leaves no margin: the word
       leaves the FIFO about 100 ns after the 40th ``spi_sclk`` rise, when the write may just
       take effect.
     - medium
     - Ready edge 2, and the Interface says where ``run`` is checked.
     - ``readyedges``
   * - A2-5
     - An ``in_clk`` edge less than 5 ns after ``rst_n`` rises can release the receiver, so the
       word at edge 1 is seen and counted; before edge 6 after ``pipe_reset`` or ``in_reset`` a
       word with ``in_frame`` may already be accepted.
     - low
     - The Resets table gives both outcomes.
     - ``readyedges`` at release phases of 4.9 and 5.0 ns before an edge
   * - A2-6
     - With ``padding_stretch`` the right-edge slots stand up to 0.8 cycles off the grid, and a
       padding line runs up to 0.9 cycles ahead, so the window and spread of the 100 MHz rule do
       not hold.
     - low
     - The Interface's latency table gives the window per cadence and setting.
     - runs of the grade's list at 9.09 ns with both bits (``wide``, ``edge``, ``basic``)
   * - A2-7
     - At LANES = 18 the budget of six slots and 88 cycles of pipeline already makes 160, with no
       room for the padding rows' allowance.
     - medium
     - The budget now counts 72 for the pipeline (49 to 56 measured) and 16 for the padding rows.
     - ``make bench-lanes`` at 5dd5078 (36 of 36 runs, latency 121.3 to 128.0 at LANES = 18 and 24)
   * - A2-8
     - The cadence rule "one word every ``ceil(P/4)`` cycles without a pause" contradicts the
       11-in-20 cadence, which at 10 ns also overflows the FIFO.
     - low
     - The cadence is given per grade, and the overflow case is specified.
     - ``overflow``
   * - A2-9
     - The plan gave no reset for the phase register.
     - low
     - It is reset with the sequencer (``rst_n``, ``pipe_reset``); unreachable states return to
       the cycle within two steps.
     - gate-level runs from random starts and all ones (sign-off's gate simulation);
       ``make eco-a2-xprop``, a four-state run through two frames and their padding lines with the
       bit set and ``pipe_reset`` in the first one's padding, which fails with the reset of one
       phase flop cut
   * - A2-10
     - "Waits one cycle" had no release if the slot counter stopped at T.
     - low
     - The counter keeps counting, so the held slot starts at T + 1.
     - ``wide`` and ``edge`` at 9.09 ns; fault ``stretch_hold_stuck`` of ``make bench-faults``
   * - A2-11
     - Stale text: 8.0009 for 8.0008, padding slots "every T", the drift allowance, output words
       "every 8 cycles" at the two-cycle cadence, T reused for the core period.
     - low
     - Corrected in the Specification and the Interface.
     - documents only
   * - A2-12
     - The testbench: with ``exact_period`` set every padding line started one cycle early,
       because the patch loaded the line timer minus one.
     - high
     - The low bits now come from the timer itself, and the Interface gives the window that the
       remaining one-cycle shortfall (a measurement ending in two zero bits) needs.
     - grade's list at 9.09 ns, where ``basic``, ``wide``, ``motion`` and five more failed under
       the earlier window of j+1; the present window of 2(j+1) before no longer tells the two
       versions apart (Verification, section Open items)

Stepping B0
-----------

The B0 plan (Specification, section Stepping B0) was reviewed before its RTL was written, against
the requirements and the plan, with the A2 RTL, A0's timing and power tables and its routed DEF as
the ground to work cases on. The review worked an enable path at slow with OCV, hold between gated
and free branches, each reset in mid-traffic, ``CONTROL`` writes during the padding, scan shift and
capture, a spare flop on a gated leaf, and the power arithmetic group by group.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B0-1
     - With ``test_mode`` at 1 and ``scan_en`` at 0 the chip must still process frames on ``clk``
       (Interface, section Pins). With ``test_mode`` as the new gates' test enable they are open
       there, and the groups that lost their enable mux load every edge. ``info`` becomes a shift
       register, so ``result_valid`` at the end of cycle 39 of slot n takes the flags of slot n+4:
       every output row gains four words ahead of its first pixel and ``out_frame`` comes four
       words early. Run ``testmode`` fails on it.
     - high
     - The new gates take ``scan_en`` as test enable: open in shift, functional in capture and in
       test-mode operation, which also lets capture observe the enable logic. The table gates
       keep ``test_mode``.
     - bench ``testmode`` on the B0 RTL and netlists; scan shift simulation of every chain
   * - B0-2
     - One gate for the lane products spreads over 1169 x 722 um of A0's placement, the windows
       over 1400 um: a drive-1 gate then feeds a subtree of about 1.4 ns at slow, not a local one.
       About 450 stage-to-stage flops without logic between them (``info``, ``image_oldest``, the
       transform's remainder, the filter and inverse stages) cross two subtrees where A0 had a
       common clock path, and the plan set no skew figure for them.
     - medium
     - Lane registers split by weight bank, adder trees by segment slot, the layer-2 and layer-3
       windows by channel. The tree balances gated with free flops; the clock script reports the
       gated and free skew, and hold repair at fast covers the rest.
     - the project's clock report; sign-off hold at fast in every mode
   * - B0-3
     - The capture row gave "two cycles after the read" for ``state_delayed`` too, which loads on
       ``select``, three cycles after. Sharing the capture's gate would take the previous slot's
       word, and every state reaching the motion stage would be a wrong column's.
     - low
     - ``state_delayed`` has its own gate on ``select``; the table says so.
     - bench ``basic`` and ``motion``
   * - B0-4
     - Taking the bank's SPI select as the row capture's enable would load the capture before the
       macro has read, and a ``WEIGHT`` read would return a byte of the last row that the MAC read.
     - low
     - The row capture loads on ``stage_active[2]`` or ``read_pending[1]``, one cycle after the
       bank's ``read`` pin; the SPI select only gates the write fields.
     - bench ``spi`` (weights read back)
   * - B0-5
     - "Gating removes a load mux from about 3,500 flops": only 1,289 of the 3,586 gated flops had
       an enable in A2, and the split leaves and hold cells take area back.
     - low
     - Count corrected; the outline decision rests on the measured utilization.
     - floorplan check on B0's routed design
   * - B0-6
     - "Every soft reset clears the tokens": ``in_reset`` does not reset the datapath, so started
       slots run to their end (A2's behaviour, which the Interface allows).
     - low
     - Wording corrected.
     - bench ``softresets``
   * - B0-7
     - In the MAC area nearly every functional flop becomes gated: 118 of 265 sampled lane flops
       have no free-running flop within 100 um, so free leaves there serve spare flops alone, and a
       spare flop that stands in for a gated one needs a hold loop.
     - low
     - The plan says that the free tree keeps leaves in gated regions for the spare flops, and
       that such a change uses the cluster's ``mux2`` on the stage's token. Their power stays in
       the estimate (spare flops 1.4 mW with their leaves).
     - spare reach check on B0's routed design

The review found the stage timing sound on A2's schedule at LANES = 27: every stage's input is
stable at its token, slots are never closer than eight cycles, and a stretched nine-cycle slot
only adds an idle cycle. No gated flop has a synchronous reset, and no gated register is read
before its first load after ``rst_n`` or ``pipe_reset``. It recomputed the power estimate to
34.5 mW within about 1 mW. Nothing was simulated or laid out for the review.

Stepping B1
-----------

The B1 plan (Specification, section Stepping B1, with the Interface's sections Temporal bypass,
Frame end, Resets and Weights) was reviewed after the change script had run, against the
requirements and the plan, with the B1 RTL and the B1 layout (DEF cb7ed94a) as the ground. The
cases were worked by hand through the RTL, cycle by cycle. On the layout the review ran static
timing from the bypass flop and through every existing net that the change rerouted (setup at
slow with the 5% OCV derates, hold at fast, on the change's own extraction), counted the free
spares within 100 um of every cell, and looked up the longest new wire in the slow library.
Cases B1-1 to B1-4 were then run in a short directed simulation of the B1 RTL with frames of
64 x 16 pixels (the review's probe), which is not part of the committed bench. Sign-off was not
run for the review.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1-1
     - Frame k ends and sets ``frame_done``, and software first reads ``STATUS`` while frame k+1
       is in its padding lines, for instance when it decides to load new weights. The read
       returns the flag of frame k. Software then clears ``run``, but that does not stop padding
       lines, so the sequencer stays busy for up to four line periods (about 33,000 core cycles
       at W = 1024), and every ``WEIGHT`` write in that time is ignored and sets
       ``weight_refused``. Frame end says that an access with ``run`` at 0 is accepted from the
       cycle after the flag is set, which holds only if ``run`` was already 0 in that cycle.
       Software that relies on it loads part of its weights, and the next frames use a mix of
       old and new ones. In the review's probe the write was refused, and frame k+1 set its own
       flag 26 us after its last word.
     - medium
     - Interface, section Frame end, now says so: the flag reports a change to quiet since the
       last ``STATUS`` read, and a chip that is quiet when ``run`` is cleared sets no flag. Before
       a weight access software clears ``run``, reads ``STATUS`` to discard an older flag, and
       then waits until ``frame_done`` reads 1 or four line periods and 100 core cycles have
       passed.
     - no committed run: the review's probe only (Verification, section Stepping B1, lists the
       case as not reached by the bench)
   * - B1-2
     - The ``pipe_reset`` row of Frame end sets the flag "if a slot or a word was under way" when
       ``out_valid`` falls at the next ``out_clk`` rise. A ``pipe_reset`` written in the gap
       between two lines of an open frame, after the previous line's slots and words have left
       (40 to 47 such cycles at the shortest line gap in the review's probe, more at a longer
       one), finds no slot and no word, yet the flag is set at the end of the first cycle of the
       reset, because the sequencer still had the frame open. The same holds between two padding
       lines.
       With a slot in the datapath and ``out_valid`` already 0, the datapath reset asserts
       asynchronously from the register, so the flag is set at the end of the first cycle after
       the write takes effect, up to three cycles before the ``out_clk`` edge that the row names.
       In the review's probe the reset took effect 3.9 us after the last slot token and the last
       ``out_valid``, and the flag was set.
     - low
     - The row now says: the flag is set at the end of the first cycle of the reset in which
       ``out_valid`` is 0, if the chip was not quiet (a frame, right-edge slot or padding line
       open, a slot in the datapath, or a word in the output port).
     - bench run ``framedone``: ``pipe_reset`` in an open frame, with the weight access right
       after it; the gap between two lines in the review's probe only
   * - B1-3
     - A frame that loses words never reaches pixel (H-1, W-1). At 9.09 ns a controller that
       sends 12 words in every 20 ``in_clk`` cycles overflows every 128-word line (Interface,
       section Cadence and framing), and a controller that stops after fewer than H lines leaves
       its frame open in the same way. The sequencer stays busy, so no flag is set, and an
       ``in_frame`` that follows aborts the frame and starts the next one at once, so that frame
       never sets it. Software that waits for ``frame_done`` before a parameter change waits until
       it clears ``run``. The table of Frame end lists neither case. In the review's probe a
       frame stopped after row 9 of 16 had set no flag 100 us later, and clearing ``run`` set it.
     - low
     - Frame end has a row for it now: the frame stays open and sets the flag only when ``run``
       is cleared or ``in_reset`` is set, or at the end of a later frame.
     - no committed run: the review's probe only (listed in Verification, section Stepping B1)
   * - B1-4
     - An ``in_frame`` that leaves the input FIFO within about 47 cycles after the frame's last
       padding slot starts is no framing error, since every padding slot has started. The last
       rows are still in the datapath and the output port, so the chip never becomes quiet, and
       a frame that ended normally sets no flag, unlike the row for a normal end. This needs a
       frame gap of about four line periods, half of what the input port requires, so only a
       controller that breaks the gap rule meets it. In the review's probe a frame sent from the
       cycle in which its predecessor's last padding slot began gave no framing error and one flag
       for the two frames.
     - low
     - Frame end now says that frames closer together than the frame gap may share one flag,
       and that the flag reports a change to quiet, not which frame ended.
     - no committed run: the review's probe only (listed in Verification, section Stepping B1)
   * - B1-5
     - Temporal bypass says that the recursion alone never reaches ``y`` because the largest
       blend weight is 255/256. The shift rounds toward minus infinity, so a falling pixel does
       reach it. With s = 1000, y = 999 and w = 255, ``(255 * -1) >> 8`` is -1 and ``s_new`` is
       999, which is ``y``. At w = 255 this holds for every e from -255 to -1, while a rising
       pixel with e = 1 keeps s.
     - low
     - Interface, section Temporal bypass, now says that the recursion reaches ``y`` only for a
       falling pixel at w = 255 with ``e`` from -255 to -1.
     - documents only
   * - B1-6
     - Specification, section Spares and timing, names the bypass's hold path ``product[10]`` from
       ``difference_delayed[2]``, while the stage report gives ``product[18]`` from
       ``difference_delayed[10]`` (+0.256 ns). The B0 figures +0.189 ns (hold, both rows) and
       +4.530 ns (setup, frame done) belong to ``read_misc[5]``, through its own hold loop and from
       ``access_address[1]``. It is the one endpoint of the frame-done list with a timed path in
       B0, because the spare flops' tied inputs have none. Those pairs are therefore of different
       paths, though the text calls them the same endpoints before and after.
     - low
     - The table now gives sign-off's figures by endpoint group, each with its path, with a row
       of its own for ``read_misc[5]`` and for each new flop.
     - the change's stage report (``make eco-b1-timing``)
   * - B1-7
     - After B1 no free spare ``mux2`` lies within 100 um of any of the 12 product registers
       (the nearest are 237 to 473 um away), because the bypass uses the twelve clusters around
       them. The reach rule still holds there, but a later change that puts a spare flop into a
       gated filter stage cannot have the cluster's ``mux2`` as its hold loop, as Outline and
       spares asks.
     - low
     - None in B1, because the bypass needs those muxes at its registers. The Specification,
       section Stepping B1, says that such a hold loop can be built from three nand2 and an
       inverter in reach.
     - the review's count of free spares on the B1 layout
   * - B1-8
     - The plan's figures come from ``make eco-b1``, which also makes ``eco-b1-spares``, but at
       c51ec2d no rule makes the B1 spare report, so in a clean checkout the target stops with
       "No rule to make target" and the reach rule of the B1 layout is checked by nothing but
       the change script's own screening of the spares it takes.
     - low
     - A rule for the spare check of the B1 layout, with the used spares counted as cells
       (``mk/spares_b1.mk``).
     - ``make eco-b1-spares`` (failed at c51ec2d; passes from 6edde6f on)

The other cases found no fault. With the bypass set, each product register takes the difference
that was stored with its state in the difference lines, so the sum is ``y`` and the display pixel
is its inverse. The next frame after the bit is cleared is filtered against ``y``, and a write
during a frame switches at a slot boundary, since the product stage reads the bit once per slot.
``rst_n`` clears the bypass, the flag and ``active``, so the first quiet cycle after the release
sets nothing, and a ``CONTROL`` or ``STATUS`` read in the first transfer after it returns 0 in bit
5. ``pipe_reset`` and ``in_reset`` clear neither bit, and ``spi_cs_n`` touches neither. A flag
event in the read's sampling cycle is returned by the next read. ``run`` cleared or ``in_reset``
set in an open frame sets the flag once the started slots have left, and during the padding lines
as for a normal end. An early ``in_frame`` leaves the sequencer's idle flag high for one cycle, but
``slot_start`` of the new frame covers that cycle, and a new frame that waits for its slot finds
the previous slot still in the token line, so no flag comes between the two frames. Through the
gaps between lines and padding lines ``frame_open`` or ``tail_active`` keeps the sequencer busy,
and a word after line H-1 is dropped without a slot. With ``run`` already 0 when the flag is set, a
weight access in the next cycle is accepted. The flag is set at the core edge on which ``out_clk``
rises after ``out_valid`` falls, 46 to 49 cycles after the last padding slot's ``slot_start``. At
the shortest frame gap it comes about 33,000 core cycles (332 us) before the next frame's first
word at W = 1024, and about 900 cycles (9 us) before it at W = 16, which leaves room for a
``STATUS`` read and a ``CONTROL`` write (6.6 us) but not for a weight load. The three new flops
stay in their scan chains with clock, scan input and scan enable unchanged, so shift does not see
their new D pins, capture observes the new logic, and their reset is the register file's, which is
the ``rst_n`` pin in test mode. The longest new wire, the first bypass relay, measures 1,198.8 um
routed, with 0.159 pF of wire and 0.030 pF of pins, which gives 1.19 ns in the slow library, within
0.3 pF and 2.5 ns. The bypass flop reaches the gated product registers with +0.688 ns of hold at
fast and +5.373 ns of setup at slow. Through every existing net that was rerouted the worst setup
is +1.766 ns (``product[19]``) and the worst hold +0.118 ns (a scan input fed by
``difference_delayed[11]``), and the new flops' resets have at least +4.955 ns of recovery at slow
and +1.097 ns of removal at fast. All 38,854 cells keep at least nine free spare gates (18 cells
have exactly nine, all near x = 1200 um, y = 920 um) and one spare flop within 100 um. East of x =
2000 um, beside the keep-out included, every cell keeps at least 15 gates and two flops. The gate
counts of both changes (17 each) match the spare list.
