Stepping B0
===========

B0 is the base stepping that gates the datapath's clocks (Specification, section Stepping B0). Its
goal is power: at most 37.5 mW on the released workload at 10 ns, a fifth below A0's 46.76 mW.

Power analysis of A0
--------------------

Run **power_a0** is sign-off's power check alone on the A0 release database, rebuilt on this
machine at d848f53 (routed DEF sha256 2b91ff2e, the release's): ``signoff run signoff/timpani.toml
--only power -j 6 --out build/power_a0`` (sign-off 1.6d, 122 s; ``make power-groups`` does the same
into ``build/timpani/power_groups``). It repeats the released figure::

    PASS  power        5 of 5 items passed, 122 s
            note: activity comes from a run without cell delays, so glitch power is left out
    figures: power_mw=46.756

``scripts/power_groups.py`` (at 0579b25) splits its instance table by part and by register group.
The leaf buffers' power is shared among the flops they clock, read from the routed DEF, and the
load rate of each group is the duty of the register that is high in its load cycles, read from
the activity that sign-off simulated. The workload runs three frames of 128 x 24 pixels with the
weights loaded over SPI first, so the pipeline is busy 44.8% of the time (``stage_active``) and a
slot token is high in 5.59% of the cycles.

.. code-block:: text

   Power by part, mW (total 46.756)
     registers                22.180
     pads                      8.792
     clock tree and gates      8.645
     SRAMs                     3.899
     logic                     3.241
   
   group                   flops  flops mW leaves mW  enable in B0                 load rate   B0 mW
   spare flops               243     1.076     0.334  none: metal-only changes nee                  
   slot tokens                39     0.226     0.045  none: they are the enables                    
   position holds            220     0.750     0.247  tap[6k]                         0.0559   0.079
   input pixel                14     0.052     0.018  slot_start                      0.0559   0.010
   transform stages          203     0.787     0.230  tap[1..8]                       0.0559   0.167
   layer-1 window             72     0.260     0.082  tap[IMAGE_LOAD]                 0.0559   0.040
   layer-2 window            287     1.059     0.325  tap[HIDDEN1_LOAD]               0.0559   0.184
   layer-3 window            288     1.098     0.329  tap[HIDDEN2_LOAD]               0.0559   0.219
   line captures             213     0.783     0.247  read one cycle before           0.0559   0.133
   state delay capture        72     0.260     0.085  capture, select                 0.0559   0.040
   SRAM pin registers         67     0.279     0.079  none: under 12 flops each, a                  
   residual                   12     0.044     0.015  tap[RESIDUAL_STAGE]             0.0559   0.007
   motion window              45     0.178     0.054  tap[MOTION_LOAD]                0.0559   0.041
   motion stages              68     0.253     0.075  tap[29], tap[30]                0.0559   0.045
   motion index               14     0.052     0.016  none: 14 flops in three grou                  
   filter stages              69     0.246     0.075  tap[33..35]                     0.0559   0.035
   inverse stages            175     0.638     0.201  tap[36..39]                     0.0559   0.104
   lane operands             432     2.784     0.484  stage_active[3]                 0.4475   2.213
   lane products             459     2.774     0.514  stage_active[4]                 0.4475   2.167
   adder trees               433     2.494     0.477  stage_active[5..7]              0.4475   1.918
   accumulators              207     0.828     0.253  per channel                     0.0559   0.197
   MAC control                46     0.235     0.054  none: schedule state, 45 flo                  
   weight row capture        253     1.675     0.325  bank read one cycle before      0.4475   1.359
   weight write fields        64     0.237     0.076  bank selected by SPI            0.0000   0.026
   weight control             51     0.232     0.061  none: bank pins clear every                   
   datapath control           12     0.055     0.013  none: result and saturation                   
   register file             948     1.488     0.425  none: its tables are gated s                  
   sequencer                 148     0.570     0.167  none: counters and timers st                  
   input port                299     0.358     0.110  none: in_clk at a quarter of                  
   output port                88     0.368     0.109  none: out_clk divider and la                  
   resets                     14     0.042     0.014  none: synchronizers                           
   
   estimated saving 12.325 mW, B0 34.430 mW before the gates' own power

A spare flop with a tied input draws 4.4 uW, a datapath flop that loads once a slot 3.3 to 3.8 uW,
and a lane operand that loads every busy cycle 6.4 uW, so the clock pin alone costs a flop about
3.3 uW at 100 MHz. That is what a gate takes away, scaled by the group's idle share. Two thirds of
the saving comes from the groups that load once a slot (windows, transform and filter stages,
line captures), the rest from the MAC lanes and the weight row capture, which the gates stop only
while the pipeline is idle.

Plan, review and RTL
--------------------

The plan went through a review before the RTL was written (Design review, section Stepping B0).
Its one high finding, that gates held open by ``test_mode`` would make the groups that lost their
enable mux load at every edge in the Interface's test mode, was found by the bench at the same
time: with ``test_mode`` as test enable, run ``testmode`` failed with 312 misses. The new gates
take ``scan_en`` instead. The review also had the gates of the MAC array and the hidden-layer
windows split by region, which took B0 from 57 to 75 new gates.

B0's RTL is the A2 copy with the patches of ``b0/rtl`` (``make b0-rtl``). Synthesis of it
(``make b0-synth-check``) against A2's:

.. list-table::
   :header-rows: 1

   * - Synthesis
     - A2
     - B0 (57 new gates)
     - B0 (75 new gates)
   * - cells, with pads and SRAMs
     - 33,151
     - 30,993
     - 31,072
   * - standard-cell area (um²)
     - 544,753
     - 528,289
     - 529,689
   * - clock gates
     - 57
     - 114
     - 132

A2's twelve bench runs pass on the B0 RTL at 10 ns (``make b0-bench``, 12 of 12, on both gate
sets), and still pass on the A2 RTL.

Layouts
-------

Each layout is the main flow with the scripts of ``b0/flow`` (``make b0-gds``), judged by sign-off
with ``--only timing`` and ``--only power``, each in its own folder, and by the spare check.

.. list-table::
   :header-rows: 1

   * - Layout (routed DEF)
     - RTL and settings
     - Setup / hold (ns, sign-off)
     - Power (mW)
     - What failed, and what followed
   * - 9a9a8c54
     - 57 gates, at 538bd73
     - +0.255 / +0.073
     - 34.75
     - spare check: repair had upsized ``spare_208_flop`` to ``sg13g2_sdfrbp_2``; B0 bars that
       cell from repair (``b0/flow/cells.tcl``)
   * - 617d61e6
     - 57 gates, at 713020b
     - +0.474 / +0.060
     - 35.09
     - electrical: two pins of a MAC array net over the slew limit; spare check: ``spare_36_flop``
       203 um from its chain neighbours
   * - 82cb521c
     - 75 gates, at 3c9266e
     - +0.144 / +0.048
     - 34.36
     - electrical: ``u_datapath.u_mac_array._19209_/Y`` 304.3 fF against 300 at the slow corner;
       spare check: ``spare_210_flop`` 110 um from its chain neighbours
   * - 946152f3
     - fixes of 594f73e, first two
     - not judged
     - not judged
     - spare check: five clk tree root buffers near the north pad with eight spare gates in reach
   * - a51fca38
     - 594f73e
     - +0.385 / +0.065
     - 34.12
     - none: timing, electrical and the spare check pass

The capacitance miss comes from sign-off's slow corner, which takes the extraction's maximum RC,
the nominal capacitance times 1.12, while repair had kept only 10% of the limit in hand. B0 keeps
20%, as for slew. The spare flops were stitched into the chains before the incremental placement,
which then moved the functional flops (the gated groups toward their gates), and legalization
moves flops that the placer left in a memory's halo by up to 200 um. B0 therefore puts each spare
flop back in the chains behind its nearest functional flop after legalization. The spare gate pairs
were planned on the cells of global placement, so the clk tree's root buffers, which come later,
were not counted; the pairs are now planned on row points as well.

B0 keeps A0's outline and pad ring: synthesis gives 615,688 um² with every flop as its scan twin
against A0's 632,190, which predicts 51.5% in A0's core, and the routed design measures 52.0%
(floorplan check at the final outline, run release_b0), inside the band of 53% +-2.

The first whole run, at 773cd46 on layout a51fca38, ended SIGNOFF FAIL on two checks and the scan
shift failed::

    ERROR rtl          0 of 1 items passed, 156 s
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; ...
    FAIL  drc          3 of 4 items passed, 1897 s
            fail rule/M1.e: 2 of '5.16. M1.e Min. space of Metal1 lines if, at least one line is wider
            than 0.15 µm and the parallel run is more than 1.0 µm is 0.22 um' at (1127.11, 1185.90) ...
    chains hold 5583 flops, the netlist 5586
    scan shift: FAIL, 1 errors

Sign-off's RTL reader took five arrays (``info``, ``image_oldest``, ``product``, ``accumulator``,
``row_capture``) for memories, because their elements now load on different gated clocks, and
left memories with several write clocks that it could not map. Each such register now stands in
its own generate block, and the arrays are wires. The two M1.e markers lay between long Metal1
wires in the channel between the memory columns; B0 now routes on Metal2 to Metal5, as the
platform does. Three chains were one stage short in the shift, because a rising-edge spare flop
had been put between two falling-edge chain heads and took the same bit as the flop after it; no
spare goes behind a falling-edge flop now. After these fixes the blend index stage's registers
came out on both sides of a memory, and the spare script found no row within 50 um of their
centre, so B0 lets it look within 100 um.

Whole run
---------

Run **release_b0** is ``make signoff-b0`` at 41f4052 (every stage rebuilt from clean, then
``signoff run signoff/timpani_b0.toml --record -j 6`` and the project's own checks on the same
database, routed DEF 8a6b8f2b), recorded. Sign-off 1.6d::

    PASS  drc          3 of 3 items passed, 2234 s
    OPEN  routing      5 of 6 items passed, 490 s
            fail top_layer: 48 nets above Metal5: clk on TopMetal2 at 1576.000 2255.000 um, in_clk on
            TopMetal2 at 105.000 1220.000 um, ... [open: tool: ...]
    PASS  ir           2 of 2 items passed, 548 s
    PASS  mutants      2 of 2 items passed, 1689 s
    figures: bench_pixel_cycles=8 bench_latency_cycles=102 synth_cells=31049 die_area_um2=6.7213e+06
      core_area_um2=3.4827e+06 cell_area_um2=7.2749e+05 wire_length_um=2.8806e+06 power_mw=34.437
      period_ns=10 setup_slack_ns=0.42382 hold_slack_ns=0.051106 ...
    SIGNOFF OPEN timpani_b0 (not signed off): 29 passed; open: routing; not applicable: frozen,
      rebuilt, levels, record

The only open item is the listed ``tool:`` row of the top layer, whose 48 nets are the bond pads'
port terminals as in A0, A1 and A2. The record wrote B0's 16 figures to ``runs/signoff.csv``.
The project's own checks then ran on the same database, each after its self-test had failed as it
must, and all ten steps passed (``signoff-b0: 10 passed, 0 failed``): scan shift through the four
chains (1,398, 1,394, 1,405 and 1,389 flops, 5,586 in all), the four-state reset on the
synthesized and the stitched netlist, the spare check with nine gates in reach (2,261 spares,
5.39% of 41,915 instances; every spare flop on a free-running leaf and next to its chain), the
routed floorplan check (outline 1.300, utilization 52.0%, keep-out 327.35 um square and empty,
pins on their sides, every signal wire on Metal2 to Metal5), the 48 bond-pad terminals, the
keep-out in the GDS, the clock tree check, the gated clock report and the proof of the synthesized
netlist against the B0 RTL.

Before and after
----------------

Power by part, sign-off's breakdown at the typical corner on the released workload:

.. list-table::
   :header-rows: 1

   * - Part (mW)
     - A0 (power_a0)
     - B0 (release_b0)
   * - registers
     - 22.18
     - 12.87
   * - clock tree and gates
     - 8.65
     - 5.82
   * - pads
     - 8.79
     - 8.78
   * - SRAMs
     - 3.90
     - 3.88
   * - other logic
     - 3.24
     - 3.09
   * - total
     - 46.76
     - 34.44

The gated groups came out slightly below the plan's estimate: 8.51 mW with their leaves against
9.00 (1.09 mW against 1.32 for the groups that load once a slot and the accumulators, 7.42 against
7.66 for the lanes, trees and row capture), while the spare flops' leaves rose from 0.33 to 0.70 mW, since the free-running tree now
keeps leaves for them in the gated regions. ``scripts/power_groups.py --measured`` on the run:

.. code-block:: text

   Power by part, mW (total 34.437)
     registers                12.874
     pads                      8.779
     clock tree and gates      5.821
     SRAMs                     3.877
     logic                     3.086
   
   group                   flops  flops mW leaves mW
   spare flops               243     1.082     0.701
   slot tokens                40     0.244     0.073
   position holds            225     0.078     0.015
   input pixel                14     0.006     0.001
   transform stages          203     0.071     0.009
   layer-1 window             72     0.029     0.005
   layer-2 window            288     0.122     0.019
   layer-3 window            288     0.146     0.018
   line captures             215     0.101     0.011
   state delay capture        72     0.033     0.003
   SRAM pin registers         74     0.305     0.108
   residual                   12     0.005     0.001
   motion window              45     0.014     0.002
   motion stages              68     0.029     0.003
   motion index               14     0.050     0.029
   filter stages              69     0.029     0.004
   inverse stages            175     0.063     0.010
   lane operands             432     2.026     0.157
   lane products             459     1.909     0.167
   adder trees               433     1.672     0.195
   accumulators              207     0.252     0.015
   MAC control                46     0.242     0.091
   weight row capture        256     1.203     0.088
   weight write fields        64     0.002     0.000
   weight control             52     0.239     0.073
   datapath control           12     0.053     0.020
   register file             955     1.510     0.512
   sequencer                 151     0.582     0.199
   input port                299     0.357     0.099
   output port                88     0.371     0.129
   resets                     15     0.047     0.016
   

Timing, sign-off's worst over every mode and corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (release_a0)
     - B0 (release_b0)
   * - setup slack (ns)
     - +0.373
     - +0.424
   * - hold slack (ns)
     - +0.041
     - +0.051
   * - cell area (um²)
     - 736,391
     - 727,487
   * - synthesized cells
     - 33,075
     - 31,049
   * - static IR drop, VDD / VSS
     - 0.27%
     - 0.24% / 0.16%

The gated clock report (``make b0-clock-report``, the flow's extraction with the 5% derate,
functional mode) gives the ``clk`` arrival at the sinks of the release layout:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Slow, late (ns)
     - Skew slow (ns)
     - Fast, late (ns)
     - Skew fast (ns)
   * - behind one of the 132 gates
     - 4,125
     - 2.135 to 2.514
     - 0.379
     - 0.918 to 1.069
     - 0.152
   * - free-running
     - 1,107
     - 2.195 to 2.461
     - 0.266
     - 0.927 to 1.042
     - 0.114
   * - memories
     - 9
     - 1.392 to 1.681
     - 0.289
     - 0.598 to 0.729
     - 0.131

The tree balances the gated and the free-running sinks to within 0.06 ns of each other at both
corners, so a gate's own clock pin arrives early by its subtree's insertion, as planned. The
report first refused a copy of the database with ``spare_0_flop`` hung behind a gate.

Worst paths
-----------

The paths below come from the timing reports of run **release_b0_21b** (``make signoff-b0`` at
4aecf41, release 2.1, routed DEF 8a6b8f2b as the run's ``report.json`` lists it among its inputs).
Its setup and hold reports of every mode and corner are byte-equal to those of release_b0 (41f4052),
which was timed on the same DEF with the same constraints. We read ``setup.rpt``,
``hold.rpt`` and the timer's endpoint table ``sta.tsv`` of every mode and corner that sign-off ran,
and nothing was timed again. Every corner carries the constraints' 5% OCV derate.
``runs/b0_paths.txt`` holds a short excerpt of each path, written by ``scripts/path_excerpts.py
build/b0/signoff --run release_b0_21b --commit 4aecf41``. Flop names are given without synthesis's cell
suffix (``$_DFF_P_`` and the like).

The shift and capture reports are byte-equal at every corner, so they share one row below. The
capture constraints differ from shift's only in the value held on ``scan_en``, and the timer still
checks the flops' scan inputs in capture (the worst capture hold is a chain hop). That only
adds paths to capture.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Slack (ns)
     - Startpoint
     - Endpoint
     - Units crossed
   * - func
     - slow
     - setup
     - +1.209
     - ``u_datapath.u_inverse_gat.square[16]``
     - ``u_datapath.u_inverse_gat.scaled_high[27]``
     - ``inverse_gat``, first to second stage
   * - func
     - slow
     - hold
     - +0.196
     - ``spare_38_flop``
     - ``u_datapath.u_lb_hidden1.read_data[31]`` (SCD)
     - spare flop into a ``line_buffer`` capture band, chain hop
   * - func
     - typ
     - setup
     - +1.371
     - ``u_out_port.out_data[0]``
     - ``out_data[0]``, against the fall of ``out_clk``
     - ``out_port`` to its pad
   * - func
     - typ
     - hold
     - +0.125
     - ``u_datapath.info_hold[4].held[1]``
     - ``u_datapath.u_state_delay.u_sram.u_macro`` (``A_DIN[1]``)
     - ``datapath`` position hold into the ``state_delay`` SRAM
   * - func
     - fast
     - setup
     - +1.352
     - ``u_out_port.out_data[0]``
     - ``out_data[0]``, against the fall of ``out_clk``
     - ``out_port`` to its pad
   * - func
     - fast
     - hold
     - +0.051
     - ``u_datapath.info_hold[4].held[1]``
     - ``u_datapath.u_state_delay.u_sram.u_macro`` (``A_DIN[1]``)
     - ``datapath`` position hold into the ``state_delay`` SRAM
   * - shift, capture
     - slow
     - setup
     - +0.424
     - ``u_spi_regs.miso_shift[15]``, falling edge
     - ``spi_miso``
     - ``spi_regs`` to its pad, clocked through ``clock_reset``'s SPI clock mux
   * - shift, capture
     - slow
     - hold
     - +0.145
     - ``spare_228_flop``
     - ``u_in_port.port_word[5]`` (SCD)
     - spare flop into ``in_port``, clocked through ``clock_reset``'s ``in_clk`` mux, chain hop
   * - shift, capture
     - typ
     - setup
     - +3.158
     - ``u_spi_regs.miso_shift[15]``, falling edge
     - ``spi_miso``
     - as at slow
   * - shift, capture
     - typ
     - hold
     - +0.095
     - ``spare_48_flop``
     - ``u_in_port.port_word[20]`` (SCD)
     - as at slow
   * - shift, capture
     - fast
     - setup
     - +4.541
     - ``u_spi_regs.miso_shift[15]``, falling edge
     - ``spi_miso``
     - as at slow
   * - shift, capture
     - fast
     - hold
     - +0.051
     - ``u_datapath.info_hold[4].held[1]``
     - ``u_datapath.u_state_delay.u_sram.u_macro`` (``A_DIN[1]``)
     - as in func at fast

The run's setup figure (+0.424) is therefore the test modes' ``spi_miso``, not a functional path,
and its hold figure (+0.051) is a functional path that every mode shares. At typ and fast the worst
register-to-register setup of func is the same ``inverse_gat`` path as at slow (+4.431 and +6.307),
and at slow the worst ``out_data`` setup is +1.531.

**Inverse transform product.** The path is the gain times the upper half of the square, a 16 x 12
multiply in one stage. From ``Q`` to ``D`` it runs through 36 cells, every one of drive 1 and most
of them ``a21oi`` and ``nor2`` of a rippling carry, in 7.75 ns at slow. Both flops hang below one
leaf buffer through their own stage gates, and the two subtrees below it differ by 0.01 ns, so the
clock costs the path only the derate that reconvergence pessimism gives back. Repair leaves a path
with positive slack alone, so the first thing to try would be sizing up this carry chain, and then a
faster final adder for the product in synthesis. Splitting the multiply over two stages would change
the RTL and the pipeline's latency.

**Output port setup.** The data leave one core cycle before the ``out_clk`` edge that samples them,
so of the 10 ns the controller's 8 ns of setup leaves 2 ns, less 0.3 ns of uncertainty. The rest
goes to the pads. The ``out_data`` pad rises into 10 pF in 2.740 ns at typ while the ``out_clk`` pad
falls in 2.184 ns, which costs 0.56 ns. Both ends go through the same pad cell, so the slack hardly
changes with the corner. The port's hold has over 8 ns at every corner, so the first thing to try
would be a delay between the divider flop and the ``out_clk`` pad, which moves the sampling edge
later for setup and takes the same amount from hold. That is a layout change, and the multicycle
hold of the output constraints would need its proof checked again.

**spi_miso in the test modes.** In test mode the SPI shift register runs on ``clk`` and
``miso_shift[15]`` launches on its falling edge, 20 ns into the 40 ns cycle, and the tester strobes
every output 12 ns before the next rising edge. That leaves 7.7 ns, of which the 10 pF pad takes
4.498 ns at slow and the clock insertion to the flop 2.108 ns (the falling edge alone takes 0.864 ns
through the ``clk`` input pad at slow, then the SPI clock mux). ``spi_miso`` carries no scan chain,
so the first thing to try would be a later strobe of that one pin in the test program, which changes
the tester timing of the scan constraints but not the layout. In the layout only the insertion in
front of ``miso_shift`` could shrink.

**Hold into the state-delay SRAM.** The SRAM asks for 0.381 ns of hold on ``A_DIN`` at fast. The
data leave the launch flop 0.135 ns after its clock and reach the pin through one buffer in another
0.063 ns. The launch flop sits behind ``info_hold[4]``'s gate, whose subtree makes its clock 0.23 ns
later than the macro's, and that is what keeps the path positive. It is the kind of path that
finding B0-2 of the design review named, a gated branch into a free one. Repair kept 0.1 ns of hold
margin on the global routes' parasitics, and the route stage's own scene report of the same layout
reads +0.053 ns at this pin after detailed routing, so the margin was spent in routing. The first
thing to try would be a larger hold margin at the memories' data pins or a hold repair after
detailed routing, both settings of the flow.

**Chain hops into late clocks.** In func at slow a spare flop on a free-running leaf feeds
``u_lb_hidden1.read_data[31]``, whose capture band hangs a gate and a leaf below the memory's parent
buffer (Specification, section Stepping B0, Clocking), so the capture clock is 0.40 ns later and the
hop has only the flop's own 0.29 ns. In the test modes ``in_port``'s flops take ``clk`` through the
``in_clk`` mux of ``clock_reset`` after a drive-1 leaf buffer, 0.71 ns later than the spare flop
ahead of them at slow, and the hold cell already on the hop (0.24 ns) leaves +0.145 ns. Both are
scan paths. The first thing to try would be the chain order, putting each spare flop ahead of a flop
on its own branch of the tree, and then a hold cell on the hop.

Clock gate checks
~~~~~~~~~~~~~~~~~

The report files hold no clock gating check as such. Every gate is the library's integrated cell
``sg13g2_slgcp_1``, whose Liberty gives the enable's setup and hold as ordinary check arcs between
``CLK`` and ``GATE``, so the timer checks each ``GATE`` pin as a setup and a hold endpoint of
``clk``. Sign-off's timing script for each mode and corner (``timing/<mode>/<corner>/sta.tcl``) also
turns on the timer's inferred gating checks, which apply to plain logic gates on a clock. No
endpoint of any ``sta.tsv`` has a check other than setup, hold, output setup and hold, recovery and
removal, so the timer inferred none. The script writes every endpoint's slack to ``sta.tsv``, whose
worst rows agree with the run's slack items, and asks ``report_checks`` for only the five worst
paths of each path group for ``setup.rpt`` and ``hold.rpt``. No gate is among those, so the gates'
figures below are the ``sta.tsv`` rows of the 132 ``GATE`` pins, and no path report with their clock
arrivals exists.

.. list-table::
   :header-rows: 1

   * - Check
     - Corner
     - Slack (ns)
     - Enable from
     - Gate
     - Units crossed
   * - setup
     - slow
     - +6.241
     - ``u_datapath.u_mac_array.weight_read`` (``Q_N``)
     - ``u_datapath.u_weight_store.banks[3].u_field_gate``
     - ``mac_array`` to ``weight_store``
   * - setup
     - fast
     - +8.458
     - ``u_datapath.u_mac_array.weight_read`` (``Q_N``)
     - ``u_datapath.u_weight_store.banks[3].u_field_gate``
     - ``mac_array`` to ``weight_store``
   * - hold
     - slow
     - +0.618
     - ``u_spi_regs.blend_write[7]``
     - ``u_spi_regs.gen_blend[7].u_gate``
     - ``spi_regs``, a blend table gate kept from A0
   * - hold
     - fast
     - +0.210
     - ``u_spi_regs.blend_write[7]``
     - ``u_spi_regs.gen_blend[7].u_gate``
     - ``spi_regs``, a blend table gate kept from A0
   * - hold, B0's gates
     - slow
     - +0.842
     - ``u_datapath.u_mac_array.stage_index[8][1]``
     - ``u_datapath.u_mac_array.channels[6].u_gate``
     - ``mac_array``
   * - hold, B0's gates
     - fast
     - +0.299
     - ``u_datapath.u_mac_array.stage_index[8][1]`` (``Q_N``)
     - ``u_datapath.u_mac_array.channels[5].u_gate``
     - ``mac_array``

The shift and capture modes give the same hold figures and 30 ns more setup, from the 40 ns clock.
The write-field gate's enable is the bank's SPI select while the MAC array is not reading, so it
comes from ``weight_read`` through a little logic. What limits it is the period less the gate's
early clock and the latch's setup, and with 6.2 ns in hand nothing needs trying. An enable's hold
path is a register, at most through a small decode, into ``GATE``, and the gate's early clock only
helps it. Should one ever need more, hold repair would put a delay cell there.

The design review's B0 findings hold no row on clock gating checks. What the review asked about them
stands in its list of worked cases, an enable path at the slow corner with OCV and hold between
gated and free branches, and in finding B0-2, whose cover is sign-off's hold at fast in every mode.
These reports answer both. Every enable meets setup at slow with OCV by at least 6.241 ns and hold
at fast by at least 0.210 ns. The run's worst hold, +0.051 ns at fast in every mode, is itself a
gated branch into a free one (``info_hold[4]`` into the state-delay SRAM), and the worst func hold
at slow runs the other way, from a free leaf into a gated capture band (+0.196 ns). Both meet, with
the margins given above.

No endpoint in any mode is a gate's test-enable pin ``SCE``, because the constraints hold
``scan_en`` and ``test_mode`` constant in every mode. ``scan_en`` changes on the tester between
shift and capture, so its path to the new gates' ``SCE`` pins and to the flops' scan enables is not
timed by this run. The excerpts cover the paths named here and nothing else, and nothing was
simulated or timed again for this section.
Not run
-------

B0 was not judged at 9.09 ns, so the 110 MHz grade stays on A2. Nothing was run at LANES other
than 27. The bench is locked, so the gating has no test of its own beyond A2's twelve runs: a gate
that opens more often than needed is seen only by sign-off's power (Verification, section Stepping
B0). The whole ``make signoff`` of every level was not run in this release; A0, A1 and A2 were
rebuilt and their routed DEFs compared with the released ones.
