Runs
====

Each row is a layout that decided something. Slack is from the sign-off command where a run was
made, otherwise from the flow's own reports, as marked. Overflow is the global router's, DRC the
detailed router's marker count. Area is the standard-cell area of that stage.

Every release, with its commit, whole runs, targets table and status at the time, is in the
release history (Releases, ``releases.rst``).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um²)
     - Record
   * - first placement
     - 44e0278 (flow), RTL before b75618e
     - detailed placement, ideal clocks
     - -3.377 (flow; ``clk`` +1.344)
     - -49.0
     - -0.61
     - 
     - 
     - 544,253 (synthesis); rows 63.7%
     - ``01_first_placement.rst``
   * - so_1
     - before f69eabe
     - routed, fill
     - -0.510 (sign-off)
     - -0.51
     - +0.066
     - 0
     - 0
     - 
     - ``03_route_closure.rst``
   * - so_5
     - f69eabe
     - routed, GDS
     - +0.191 (sign-off)
     - 0
     - +0.055
     - 0
     - 0
     - 737,287; utilization 52.7%
     - ``03_route_closure.rst``
   * - full1 (whole sign-off)
     - f69eabe
     - GDS, whole run
     - +0.191 (sign-off)
     - 0
     - +0.055
     - 0
     - 16,404 (KLayout deck, fill only)
     - 737,320
     - ``04_signoff_full1.rst``
   * - next
     - b4a2443
     - GDS; slack, electrical, clocks, DRC
     - +0.374 (sign-off)
     - 0
     - +0.041
     - 0
     - density deck clean; whole DRC not finished
     - 
     - ``05_fill_and_chains.rst``
   * - pads (trial, not kept)
     - b4a2443 and a pad script change
     - routed; routing check
     - 
     - 
     - 
     - 0
     - 0
     - 
     - ``06_pad_terminals.rst``
   * - grid_drc (``--only drc,routing``)
     - b4a2443 with the fill of 0bb7344
     - GDS; DRC and routing
     - 
     - 
     - 
     - 0
     - 0 (whole deck); routing open on the ``tool:`` row
     - 
     - ``07_closure.rst``
   * - flow1 (flow cleaned, extraction matched)
     - 75e9247
     - routed; ``--only slack``
     - +0.374 (sign-off), +0.362 (flow)
     - 0
     - +0.041 (sign-off), +0.046 (flow)
     - 0
     - 0
     - 
     - ``correlation.rst``
   * - release_a0 (whole sign-off, recorded)
     - f75c004 (routed DEF equal to b4a2443's)
     - GDS, whole run: SIGNOFF OPEN (``tool:`` row only)
     - +0.373 (sign-off)
     - 0
     - +0.041
     - 0
     - 0
     - 736,391; utilization 52.7%
     - ``07_closure.rst``
   * - release_a1, first start (stopped)
     - e27f0f2 on the A0 database of release_a0
     - A1 whole run, stopped after 25 minutes: routing failed, since the pending list named the top-layer row under A0's name only
     - +0.373 (sign-off)
     - 
     - +0.041
     - 
     - not reached
     - 
     - ``08_a1_release.rst``
   * - release_a1 (whole sign-off, recorded)
     - 226d0b5 (A1 build at e27f0f2) on the A0 database of release_a0
     - A1 GDS, whole run: SIGNOFF OPEN (``tool:`` row only)
     - +0.373 (sign-off); index stage +3.608
     - 0
     - +0.041
     - 0
     - 0
     - 
     - ``08_a1_release.rst``
   * - rebuild on a new machine
     - 5966ff4 (constraints with ``CLK_PERIOD``)
     - A0 to GDS and A1 to GDS; routed DEFs equal to the release's; sign-off ``--only timing`` of both at 10 ns
     - +0.373 (sign-off, A0 and A1); index stage +3.553 (change script)
     - 0
     - +0.041
     - 0
     - 0
     - 736,391
     - ``09_speed_grade.rst``
   * - grade_110 (whole sign-off of the 110 MHz grade, recorded)
     - 2c84134 on the A1 database of the rebuild
     - A1 GDS at 9.09 ns, whole run: SIGNOFF OPEN (see the record)
     - +0.304 (sign-off, typ, output port)
     - 0
     - +0.041
     - 0
     - 0
     - 
     - ``09_speed_grade.rst``
   * - A2 trial (``--only logic,layout,timing``)
     - 65eb2dc, A2 built on the A1 database of the rebuild
     - A2 DEF: ``equiv``, ``rtl`` and ``frozen`` fail (149 registers differ from the RTL in a phase state never reached; 151 registers of the held ready term not excepted), the rest passes
     - +0.373 (sign-off)
     - 0
     - +0.041
     - 0
     - 0
     - 
     - ``10_stepping_a2.rst``
   * - A2 decks (``--only drc,lvs``)
     - 7be5d5a
     - A2 GDS before the exact-period fix: DRC and LVS pass
     - 
     - 
     - 
     - 
     - 0
     - 
     - ``10_stepping_a2.rst``
   * - release_a2 (whole sign-off, recorded)
     - 403ce23, A2 built on the A1 database of the rebuild
     - A2 GDS, whole run: SIGNOFF OPEN (``tool:`` row only)
     - +0.373 (sign-off); padding stretch stage +4.887
     - 0
     - +0.041
     - 0
     - 0
     - 736,391
     - ``10_stepping_a2.rst``
   * - grade on A2 (``--only function,logic,layout,timing``)
     - 403ce23 on the A2 build of release_a2
     - A2 at 9.09 ns: 25 checks pass, ``tool:`` row open; decks and project checks not run
     - +0.304 (sign-off, typ, output port)
     - 0
     - +0.041
     - 0
     - 
     - 
     - ``10_stepping_a2.rst``
   * - retry_routing_a2 (``timpani_a2 --only routing``, sign-off 1.6d)
     - 68c4d6d on the A2 build of release_a2
     - routing 5 of 6 items pass; ``top_layer`` reports the same 48 nets at their bond pads (``tool:`` row stays)
     - 
     - 
     - 
     - 
     - 
     - 
     - ``10_stepping_a2.rst``
   * - grade_a2 (whole sign-off of the 110 MHz grade on A2, recorded)
     - 69ba1ba on the A2 build of a new machine (DEF ad1f1de5, as release_a2)
     - A2 GDS at 9.09 ns, whole run: SIGNOFF OPEN (``tool:`` row and ``bench_pixel_cycles`` 9, both listed)
     - +0.304 (sign-off, typ, output port)
     - 0
     - +0.041
     - 0
     - 0
     - 736,391
     - ``10_stepping_a2.rst``
   * - A0 whole run without its GDS
     - fc9bbc8 on the A0 rebuild of a new machine
     - ``drc`` and ``lvs`` ERROR: no A0 GDS (only ``make route`` had run); SIGNOFF FAIL, 27 passed
     - 
     - 
     - 
     - 
     - 
     - 
     - ``10_stepping_a2.rst``
   * - recheck_a1 (whole sign-off of A1 again, recorded)
     - 3024a86 on the A1 rebuild of a new machine (DEF 6932a945)
     - A1 GDS, whole run: SIGNOFF OPEN (``tool:`` row only), 16 figures equal to release_a1's
     - +0.373 (sign-off)
     - 0
     - +0.041
     - 0
     - 0
     - 736,391
     - ``10_stepping_a2.rst``
   * - recheck_a0 (whole sign-off of A0 again, recorded)
     - 737f024 on the A0 rebuild of a new machine (DEF 2b91ff2e), with its GDS
     - A0 GDS, whole run: SIGNOFF OPEN (``tool:`` row only), 16 figures equal to release_a0's
     - +0.373 (sign-off)
     - 0
     - +0.041
     - 0
     - 0
     - 736,391
     - ``10_stepping_a2.rst``
   * - B0 first layout (``--only power``, ``--only timing``)
     - 538bd73, DEF 9a9a8c54
     - B0 GDS; timing pass, spare check fails (``spare_208_flop`` upsized); 34.75 mW
     - +0.255 (sign-off)
     - 0
     - +0.073
     - 0 (670 edges over the adjusted capacity, all with free tracks)
     - 0
     - 615,688 (synthesis, scan twins)
     - ``11_stepping_b0.rst``
   * - B0 second layout (``--only power``, ``--only timing``)
     - 713020b, DEF 617d61e6
     - B0 GDS; 2 pins over the slew limit, spare check fails (``spare_36_flop``); 35.09 mW
     - +0.474 (sign-off)
     - 0
     - +0.060
     - 0 (657 edges over the adjusted capacity, all with free tracks)
     - 0
     - 730,200; utilization 52.2%
     - ``11_stepping_b0.rst``
   * - B0 with the gates split by region (``--only power``, ``--only timing``)
     - 3c9266e, DEF 82cb521c
     - B0 GDS; capacitance 304.3 fF against 300 on a MAC net, spare check fails (``spare_210_flop``); 34.36 mW
     - +0.144 (sign-off)
     - 0
     - +0.048
     - 0
     - 0
     - 
     - ``11_stepping_b0.rst``
   * - B0 with repair margins, spare flops and gate pairs fixed (``--only power``, ``--only timing``)
     - 594f73e, DEF a51fca38
     - B0 GDS; timing, electrical and spare check pass; 34.12 mW
     - +0.385 (sign-off)
     - 0
     - +0.065
     - 0
     - 0
     - 
     - ``11_stepping_b0.rst``
   * - release_b0, first attempt (``make signoff-b0``, recorded)
     - 773cd46, DEF a51fca38
     - SIGNOFF FAIL: ``rtl`` (memories with several write clocks in the RTL) and ``drc`` (2 markers of M1.e); scan shift fails (three chains a stage short); 27 checks pass; 34.12 mW
     - +0.385
     - 0
     - +0.065
     - 0
     - 0 (router); 2 (deck)
     - 728,260
     - ``11_stepping_b0.rst``
   * - release_b0 (``make signoff-b0``, recorded)
     - 41f4052, DEF 8a6b8f2b
     - SIGNOFF OPEN, 29 passed, open only the listed ``tool:`` row of the top layer; the project's own checks pass; 34.44 mW
     - +0.424
     - 0
     - +0.051
     - 0
     - 0
     - 727,487; utilization 52.0%
     - ``11_stepping_b0.rst``
   * - release_b0_21 (``make signoff-b0``, recorded, release 2.1 bench before the monitor's fix)
     - 1dd2c0c, DEF 8a6b8f2b
     - SIGNOFF OPEN, 29 passed, open only the listed ``tool:`` row of the top layer; the project's own checks pass; 34.44 mW; mutants 30 of 30 and 19 of 20 with the gate activity bench
     - +0.424
     - 0
     - +0.051
     - 0
     - 0
     - 727,487; utilization 52.0%
     - ``12_release_2_1.rst``
   * - release_b0_21b (``make signoff-b0``, recorded, the release's bench with the monitor's fix)
     - 4aecf41, DEF 8a6b8f2b
     - SIGNOFF OPEN, 29 passed, open only the listed ``tool:`` row; own checks pass; the same figures as release_b0_21; timing reports byte-equal to release_b0's
     - +0.424
     - 0
     - +0.051
     - 0
     - 0
     - 727,487; utilization 52.0%
     - ``12_release_2_1.rst``
   * - b1_whole1 (``make signoff-b1-run``, recorded, B1 change on B0's routed database)
     - 0c512c5, DEF cb7ed94a
     - SIGNOFF FAIL, 29 passed: ``routing:top_layer`` and ``equiv:registers`` (two lane-multiplier registers undecided) failed, their pending rows added after the run had read the list
     - +0.424
     - 0
     - +0.051
     - 
     - 0
     - 727,487; no cell added, moved or resized; 119 nets rerouted
     - ``13_stepping_b1.rst``
   * - release_b1 (``make signoff-b1-run``, recorded)
     - cc35d09, DEF cb7ed94a
     - SIGNOFF OPEN, 29 passed, open only the two listed ``tool:`` rows (``routing:top_layer``, ``equiv:registers``); own checks pass; every figure equal to b1_whole1's
     - +0.424
     - 0
     - +0.051
     - 
     - 0
     - 727,487
     - ``13_stepping_b1.rst``
   * - scan_timing (sign-off ``--only timing`` on each released layout, with the new scan mode)
     - 9ff35a8; DEFs 2b91ff2e (A0), 6932a945 (A1), ad1f1de5 (A2 and the grade), 8a6b8f2b (B0)
     - timing group OPEN on every level, only in the scan mode: ``scan_en`` hold at slow, typical and fast, and on A0, A1 and A2 setup at slow to the input port's falling-edge flops; listed in the pending list
     - -0.295 (A0), -0.296 (A1), -0.306 (A2), +0.424 (B0, ``scan_en`` +3.261)
     - 
     - -1.257 (A0, A1), -1.258 (A2), -0.566 (B0)
     - 
     - 
     - as released
     - ``14_scan_enable.rst``
   * - release_b1_23 (``make signoff-b1-run``, recorded, B1 with the ``scan_en`` delay)
     - 6bcdd26, DEF 04d1b428
     - SIGNOFF OPEN, 29 passed, open only the two listed ``tool:`` rows (``routing:top_layer``, ``equiv:registers``); the scan mode passes at every corner; own checks pass
     - +0.424 (``scan_en`` +0.778)
     - 0
     - +0.052 (``scan_en`` +0.444 at fast)
     - 
     - 0
     - 727,487; no cell added, moved or resized; 127 nets routed again
     - ``14_scan_enable.rst``
   * - retry_routing_23 (``--only routing`` of A0, A1, A2, the grade and B0, sign-off 1.6d)
     - 97226d2 on the released layouts (DEFs 2b91ff2e, 6932a945, ad1f1de5, 8a6b8f2b)
     - routing 5 of 6 items pass at each level; ``top_layer`` reports the same 48 nets at their bond pads (``tool:`` rows stay)
     - 
     - 
     - 
     - 
     - 
     - 
     - ``14_scan_enable.rst``
   * - ring_spacing (the project's wide-spacing check on every released GDS, rebuilt with routed DEFs equal to the released ones)
     - a45467b; DEFs 2b91ff2e (A0), 6932a945 (A1), ad1f1de5 (A2 and the grade), 8a6b8f2b (B0), 04d1b428 (B1 of release 2.3)
     - TM2.bR: 2 markers on each, the core ring's two TopMetal2 sides 3 um apart; every other wide-line rule 0; the kit's TopMetal2 table alone reports 0 on A0, B0 and B1
     - 
     - 
     - 
     - 
     - 2 (TM2.bR, own check)
     - as released
     - ``15_ring_spacing.rst``
   * - release_b1_24 (``make signoff-b1-run``, recorded, B1 with the ring's TopMetal2 sides 5 um apart)
     - df5b02f, DEF e65d49e6
     - SIGNOFF OPEN, 28 passed, open only the two listed ``tool:`` rows; lock N/A in the checkout of the run (``--only lock`` passed at the root); wide-spacing check 0 markers; own checks pass
     - +0.424 (``scan_en`` +0.778)
     - 0
     - +0.052 (``scan_en`` +0.444 at fast)
     - 
     - 0
     - 727,487; no cell added, moved or resized; 127 nets routed again, VDD ring sides narrowed, 56 TopVia2 arrays rebuilt
     - ``15_ring_spacing.rst``

Function checks
---------------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - ``--only lock,design,bench``
     - c456f93 and the bench of 3102530
     - 11 runs pass, 26.4 s of simulation; pixel_cycles 8, latency_cycles 102
   * - ``--only coverage,mutants``
     - c456f93
     - coverage passes; mutants 28 of 30 and 20 of 20 in control logic
   * - scan shift simulation
     - b75618e
     - ``02_scan_shift.rst``
   * - ``--only lock,design,bench,coverage,mutants`` in CI
     - b4a2443
     - twelve runs pass; coverage and mutants pass (all 50 caught)
   * - ``make bench-lanes``
     - 65bb66b
     - 36 of 36 runs pass at LANES = 18, 24 and 32
   * - ``make bench-lanes``
     - 5dd5078 (bench of release 1.2)
     - 36 of 36 runs pass at LANES = 18, 24 and 32; latency 121.3 to 128.0 at 18 and 24, 97.5 to 104.0 at 32
   * - A1 trial
     - f69eabe
     - ``a1_trial.rst``
   * - ``timpani_110 --only design,bench,goals``, then ``--only gatesim``
     - 90044a3, on the A1 build of 5966ff4
     - eleven of twelve runs pass at 9.09 ns; ``wide`` fails on the RTL and both netlists (3,603 misses, padding rows ahead of their input words); pixel_cycles 9, latency_cycles 110 (``09_speed_grade.rst``)
   * - A1 steps on the rebuilt database (``eco-a1-xor``, ``-equivalence``, ``-bench``, ``-layers``)
     - 5966ff4
     - all pass; the XOR report's tables equal the committed ones (only the GDS digests in its header differ, since a GDS records its write time)
   * - ``make eco-a2-xprop`` (four-state padding run)
     - cac7f8c, and again at 3024a86; with ``pipe_reset`` in the padding and a second frame at f9992ac
     - the netlists of the A2 RTL and layout pass (256 words, every control output known; with the reset, 237 words of the cut frame and 256 of the next); the layout's netlist with the phase0 flop's reset cut fails
   * - ``make bench-faults``
     - 01a1575 (``wrongcadence`` and fault ``padding_line_overlap`` added)
     - 23 of 23 verdicts as they must be; the A1 RTL fails ``wrongcadence`` (last pixel at 97.56 cycles)
   * - ``make eco-a1-equivalence`` with the planted self-test
     - 632c26d (working tree before the commit), and ``make eco-a2-equivalence`` after it; both again at 51186eb (one recipe)
     - planted copies NOT-EQUIVALENT (A1 in about 40 s); the A1 and A2 layouts EQUIVALENT; at 51186eb a copy without the planted change was refused (exit 0, not a counterexample)
   * - power_a0 (``signoff run signoff/timpani.toml --only power``, own --out)
     - d848f53, on the rebuilt A0 release database (DEF 2b91ff2e)
     - 46.756 mW, the released figure; its instance table and activity give the group table of ``scripts/power_groups.py`` that the B0 plan rests on (``11_stepping_b0.rst``)
   * - ``make b0-bench`` (A2's twelve runs on the B0 RTL)
     - d4b90d5 (57 gates, ``scan_en`` test enable; with ``test_mode`` the ``testmode`` run had failed with 312 misses), db80eea (75 gates), and on the patches of 4798131
     - 12 of 12 each time; the A2 bench on the A2 RTL still 12 of 12
   * - ``make b0-clock-report`` after the report moved to ``flow/`` (B0 rebuilt from synthesis)
     - 09d418c
     - the same DEF (8a6b8f2b) and the same figures as in release_b0; the planted spare flop behind a gate refused
   * - ``signoff run signoff/timpani_b0.toml --only lock,design,bench,coverage,mutants`` with the gate activity bench as an extra bench (own --out)
     - 9daae3e
     - bench 12 of 12; coverage 99.0% lines, 98.7% branches; mutants 30 of 30 and 19 of 20 in control logic (96.7% with the design's own bench alone); ``row_arrival`` stuck at 1 now caught by ``testmode``, ``noise_capture`` stuck at 1 survives (Verification, Stepping B0); 4 min 46 s
   * - ``make b0-gates`` (gate activity on the B0 RTL and both B0 netlists)
     - 55420af
     - 9 of 9 runs pass; every group total of ``workload`` exact on the RTL and both netlists; 7.5 min from a clean folder
   * - ``make b0-gate-faults``
     - 55420af
     - 4 of 4 verdicts right: bank 2's capture gate held open fails ``workload`` (201,521 open cycles against 90,048); the ``noise_capture`` fault passes, as it must
   * - ``make bench-faults``
     - 3530d47 (faults ``period_one_short`` and ``drop_under_flush_lost`` added), and at 8dea2e2 with the three new faults alone
     - 26 of 26 verdicts right; then 14 of 14 (``spi_read_at_fall``, ``overflow_half_counted``, ``stretch_needs_exact``)
   * - ``--only lock,design,bench`` of every list (own --out each)
     - 777e86b, and the A2, grade and B0 lists again at 8dea2e2
     - every run passes; simulation 11.7 s (A0), 14.3 (A1), 18.1 (A2), 18.3 (grade), 28.6 (B0); at 8dea2e2 20.2, 23.6 and 27.4 s
   * - ``make bench-lanes`` on every list
     - 8dea2e2
     - 169 of 180 runs pass at LANES = 18, 24 and 32; the misses are listed in Verification, Open items (eight from cadences given for LANES = 27 only, and ``overflow`` at LANES = 18 on the A2, grade and B0 lists, a fault of the output monitor that 7e82dc2 mends); 16 min 42 s on six threads
   * - ``make handoff-boundary`` (A0, A1, A2) and ``make b0-handoff-boundary``, views rebuilt after the view check's new rule
     - 80f593d, views of d3dba98
     - view check passes for A0, A1, A2 and B0; inputs, ``scan_out``, ``spi_miso`` and ``out_clk`` agree with the routed design within 7 ps; outputs read up to 0.20 ns less slack from the views (Integration notes, Liberty views)
   * - bench21_a0, bench21_a1, bench21_a2, bench21_110, bench21_b0 (``--only lock,design,bench,coverage,mutants,gatesim``, own --out each)
     - e3a61f1 (bench of release 2.1)
     - every check passes at every level; gate-level 24 of 24 each; mutants 30 of 30 and 20 of 20 on A0, A1, A2 and the grade, 30 of 30 and 19 of 20 on B0 (``noise_capture`` survives); ``12_release_2_1.rst``
   * - bench21b_a0, bench21b_a1, bench21b_a2, bench21b_110, bench21b_b0 (the same checks again, own --out each)
     - 4aecf41 (the release's bench, with the monitor's fix)
     - every check passes at every level; the same verdicts, survivors and proved mutants as the first set; B0 bench simulation 29.4 s; ``12_release_2_1.rst``
   * - ``make bench-lanes`` on every list, after the monitor's fix
     - 4aecf41
     - 172 of 180 runs pass at LANES = 18, 24 and 32; the eight misses are those of cadences and bits that the Interface gives for LANES = 27 only (Testbench, section Other LANES); 19 min 36 s on six threads beside other runs
   * - ``make bench-faults`` with the release's bench
     - 4aecf41
     - 30 of 30 verdicts right: each of the 13 faults fails its runs, the A1 RTL fails its four, the A2 RTL passes the same runs; 59 min with the builds, beside other runs
   * - ``make bench-faults`` with the B1 bench
     - 0c512c5 (bench built at 601240b, same sources)
     - 42 of 42 verdicts right: the 13 earlier faults and the four of B1 fail their runs, the A2 and B1 RTL pass them, the A1 RTL fails the runs that expect A2 and the B0 RTL ``bypass``, ``framedone`` and ``spi`` with ``+b1``
   * - bench_24 (``--only lock,design,bench,coverage,mutants,gatesim`` on every level, own --out)
     - 7beb026 (``hardresets`` sets every STATUS flag and DROP_COUNT before its ``rst_n``), on the released layouts and release_b1_24's B1
     - every level passes: bench 17 of 17 items, gatesim 24 of 24; mutants 30 of 30 and 20 of 20 in control logic on A0, A1, A2 and the grade, 30 of 30 and 19 of 20 on B0 and B1 (B0's survivor); lines 99.5% and branches 99.3 to 99.4% on each (B1 was 99.0% and 98.7% with the bench of 6bcdd26); 12 to 19 min a level at 4 cores, three side by side
