A1 trial: both metal-only changes on the first routed database
==============================================================

This record keeps the first trial, made with a script that found three A0 gates by their
synthesized names. That script has been replaced by one that finds every object by query, and the
release run of A1 is recorded in ``08_a1_release.rst``.

The A1 stepping keeps every layer below Metal1, so both of its changes have to be built from the
spare cells that the A0 layout already placed, with new wiring on Metal1 to Metal5. We tried them
on a copy of the first routed database (route stage of the A0 flow, 41,695 instances, 229 spare
clusters and the six mux2 beside the blend index stage). ``make eco-a1`` patches a copy of the RTL,
synthesizes it, rewires the spares (``eco/a1/apply.tcl``), routes the touched nets again and
streams the GDS. The filler cells stay as placed, and the GDS stream adds the metal fill.
``make eco-a1-equivalence``, ``make eco-a1-bench`` and ``make eco-a1-xor`` run the proof, the
bench and the XOR of the layers below Metal1.

The changes
-----------

.. list-table::
   :header-rows: 1

   * - Change
     - RTL patch
     - Logic
   * - Blend index
     - ``eco/a1/blend_index.patch`` (``motion.sv``)
     - ``index = centre_ge8 ? 31 : max(sum, {centre_low, 2'b00})``
   * - Saturation flag
     - ``eco/a1/saturation_flag.patch`` (``spi_regs.sv``)
     - ``STATUS[3]`` set by any of the ten ``requant_sat`` bits, cleared by a ``STATUS`` read, set wins

The index compares ``sum[4:2]`` with ``centre_low`` as the carry of ``sum + ~low + 1``, one xor2
and one mux2 per bit, and then selects ``sum`` or ``{centre_low, 2'b00}`` bit by bit. Bits 2 to 4
are selected in inverted form from the flops' unused ``Q_N`` pins, and a nand2 with
``~centre_ge8`` forces 31, so no inverter is needed. A mux2 whose select is also its ``A1`` input
serves as an OR gate in both changes.

The flag needs no decode of its own. The A0 netlist already holds ``status_read`` (the and2
``u_spi_regs._3418_``), ``access_address[3:0] == 2`` in inverted form and ``~access_read``. A nor2
of the last two drives a mux2 in front of ``read_misc[3]`` that passes the flag when ``STATUS`` is
sampled and the A0 value otherwise. The A0 value there is always 0 for that address, so the
register sees exactly the patched RTL's ``misc_value[3]``. The flag register is the spare scan
flop nearest the status flags, with its ``D`` and ``RESET_B`` taken off their ties. It stays in its
scan chain on the clock leaf that the A0 layout gave it.

Gate counts
-----------

From ``build/eco/a1/gate_count.rpt``::

   change             gates flops  cells
   blend_index           15     0  6 sg13g2_mux2_1, 7 sg13g2_nand2_1, 2 sg13g2_xor2_1
   saturation_flag       13     1  2 sg13g2_mux2_1, 3 sg13g2_nand2_1, 8 sg13g2_nor2_1, 1 sg13g2_sdfrbp_1
   FIGURE eco_spares_left 2164
   gate_count: PASS

Both changes stay below the 30 gates that a change may take. No cell was added, removed, resized
or moved. The script routed 87 touched nets again, and the sign-off command counts 91 rerouted
nets, since the router also moves a few neighbours. The router finished with no violation (17 after its first
pass) and inserted two antenna jumpers.

Index stage timing
------------------

Slow-corner setup slack of the stage from ``sum`` and the centre term to ``index``, functional
mode:

.. list-table::
   :header-rows: 1

   * - Layout
     - Flow extraction (``eco/a1/index_slack.tcl``)
     - Sign-off extraction (``--only slack``)
   * - A0
     - 7.674 ns
     - 7.512 ns
   * - A1
     - 3.617 ns
     - 3.179 ns

The architecture plan (A1 changes) asks for at least 3 ns on this stage in A0, and A0 has
7.5 ns. The A1 logic takes 4.3 ns of it. The stage is mostly wire, because ``sum`` and the centre
flops sit near (1300, 790) um and the index flops near (2350, 1450) um, 1.7 mm apart. The worst
A1 path runs through five spare cells of drive 1::

   u_datapath.u_motion.sum[2]$_DFF_PP0_/Q (sg13g2_sdfrbp_2)      4.965
   rebuffer3898/X (sg13g2_buf_1)                                  5.511
   spare_28_mux2/X (sg13g2_mux2_1)                                6.388
   spare_21_mux2/X (sg13g2_mux2_1)                                6.929
   spare_20_mux2/X (sg13g2_mux2_1)                                7.823
   spare_18_mux2/X (sg13g2_mux2_1)                                9.118
   spare_163_nand2_0/Y (sg13g2_nand2_1)                           9.658
                                                              3.617   slack (MET)

The first carry reads ``sum[2]`` after the A0 buffer beside the index flops, so that this buffer
keeps a load, and the path runs there and back. Taking ``sum[2]`` at its flop would save about
1 ns but leave the buffer driving nothing. That was not tried.

The spare selection places a gate that drives an existing register beside that register and
every other gate near its inputs. A first version placed each gate at the middle of all its pins
and reached only 2.758 ns, with 1.26 ns of slew at ``index[3]``. The six mux2 beside the stage
were not taken, because they lie at the middle of the stage, where neither rule puts a gate.

Fanout
------

The first routed A1 failed the sign-off electrical check::

   fail fanout/func/slow_1p08V_125C: 2 pins over; worst rebuffer4627/X 9 (at most 8), rebuffer6063/X 9 (at most 8)

``~access_read`` and the register file's reset arrive on nets that repair had already loaded to
the kit's limit of 8. The script now gives such a load to the nearest net of the same buffer tree
that has room (``net4629`` and ``net11771``), and the check passes.

Equivalence
-----------

``tools/eco_equivalence.sh`` proves the netlist written from the A1 database against the
synthesized patched RTL. The pads are boxes, so a constant on the ``scan_en`` port would stop at
its pad. The copies instead hold the pad's core net at 0 and tie the ``scan_out`` pads' inputs low,
which leaves the spare flops unread. The same job proves the A0 routed netlist equal to the A0
synthesis, which checks this setup.

.. list-table::
   :header-rows: 1

   * - Golden
     - Candidate
     - Verdict
   * - A0 synthesis
     - A0 routed netlist
     - EQUIVALENT (exit 0)
   * - A1 synthesis
     - A0 routed netlist
     - INCONCLUSIVE (exit 2), taken as refused
   * - A1 synthesis
     - A1 routed netlist
     - EQUIVALENT (exit 0), mode replace, registers free, ``control_rule: off``

The self-test of the target ends undecided rather than NOT-EQUIVALENT, because the A0 netlist has
no register that pairs with the flag. Only exit 0 passes, so it is refused all the same. The
sign-off command's own ``equiv`` check of the final netlist against ``files.synth`` passes too.

Sign-off
--------

``signoff/timpani_a1.toml`` includes the locked limits, names ``designs/timpani_a1.json`` (the
patched sources under ``build/eco/a1/rtl``, the same bench with ``+a1``) and freezes the A0 DEF's
logic, placement, base layers, pins, outline and both top metals. The changed registers are listed
under ``except``. One ``--only`` run at a time, each with its own ``--out``:

.. list-table::
   :header-rows: 1

   * - Checks
     - Result
   * - ``frozen`` (``except`` empty)
     - FAIL: 7 changes (``spare_165_flop``, ``index[0]`` to ``index[4]``, ``read_misc[3]``)
   * - ``frozen``
     - PASS, 8 of 8 items; cells added, removed, resized and moved 0, nets rerouted 91
   * - ``slack,electrical``
     - PASS, 51 and 28 items (electrical failed before the fanout fix); setup +0.191 ns, hold +0.055 ns
   * - ``frozen,routing,antenna,structure``
     - routing FAIL (``top_layer``: 48 port nets on TopMetal2 at the pads), the others PASS
   * - ``bench,equiv``
     - equiv PASS; bench FAIL, 8 runs, before the cases had A1 variants
   * - ``design,bench``
     - PASS, 12 runs
   * - ``gatesim``
     - PASS, 24 items (both netlists)
   * - A0: ``routing,slack`` on ``signoff/timpani.toml``
     - the same ``top_layer`` failure; slack PASS, setup +0.191 ns, hold +0.055 ns
   * - A0: ``bench`` on ``signoff/timpani.toml``, with the bench's ``+a1`` additions
     - PASS, 12 runs

The ``top_layer`` failure comes from the A0 layout, whose port pins lie on TopMetal2 at the pads
in both databases. The ECO routes on Metal1 to Metal5 only.

Bench
-----

The A1 index changes outputs in five of the seven cases, not only in ``motion``, so the first
A1 bench run failed in 8 of its 12 runs. Only ``rect``, ``saturation``, ``motion_a1`` and
``testmode`` passed::

   fail run/test=basic,a1: BENCH FAIL: 7 misses, after: MISS at 967935.000 ns: frame 0 (3, 0): word 0x0a84210, expected 0x0ad422a

The generator now writes an A1 variant of every case (``tests/cases/*_a1``), and ``+a1`` makes the
bench read those folders. With ``+a1`` it also reads ``STATUS`` after the saturation case and
expects exactly ``STATUS[3]``, then 0 on the next read. ``make eco-a1-bench`` builds the bench on
both RTL copies. The A0 RTL fails both runs, the A1 RTL passes::

   A0 RTL, +test=saturation +a1: refused (MISS at 1025079.008 ns: saturation: A1 STATUS 0x0000)
   A0 RTL, +test=motion +a1: refused (BENCH FAIL: 109 misses)
   A1 RTL, +test=saturation +a1: BENCH PASS
   A1 RTL, +test=motion +a1: BENCH PASS

GDS
---

``eco/a1/xor_base.py`` compares the A0 and A1 GDS, both streamed from the DEFs by the chip's GDS
script, on every layer below Metal1, fill included::

   1/0: 0 differing shapes
   1/22: 0 differing shapes
   5/0: 0 differing shapes
   5/22: 0 differing shapes
   xor_base: 20 layers compared, 0 differ: PASS

With Metal2 (10/0) added to the list the same comparison finds 2,694 differing shapes and fails.

Open
----

* DRC and LVS of the A1 GDS were not run, and neither were coverage, mutants, crossings, power
  and the other sign-off groups not listed above. The metal layers of the two GDS were not XORed
  for a list of expected changes.
* ``STATUS[3]`` is not checked after the cases other than ``saturation``, because ``rect`` and
  ``wide`` also saturate a requantizer.
* The Specification (Pixel arithmetic, Motion and temporal filter) still gives the A0 index
  ``min(sad, 31)``, and the Interface (Registers) still calls ``STATUS[3]`` reserved.
* The ECO script finds three A0 gates by their synthesized names, so it serves this database only.
  After a new synthesis those names must be looked up again.
