Stepping B1
===========

B1 is the first metal-only stepping of B0. It adds the temporal bypass (``CONTROL[5]``) and the
frame-done flag (``STATUS[5]``) from B0's spare cells, by a script on B0's released routed
database (DEF 8a6b8f2b), as A1 was made on A0's (Specification, section Stepping B1; Interface,
sections Temporal bypass and Frame end). The change is ``make eco-b1``, and the whole run
**release_b1** is ``make signoff-b1-run`` at 0c512c5, recorded.

Change and review
-----------------

The RTL patches (``eco/b1``) came first. The bypass forces the filter's product register to the
difference, which needs only the product's bits 8 to 19, the twelve that synthesis keeps. The flag
is set on the first quiet cycle after a busy one, quiet being the sequencer idle, no tap of the
datapath's token line, the output FIFO empty and ``out_valid`` low. The script takes the token
line from the weight access decode of B0, which already ORs the taps in groups: four group nets
cover 39 taps and the idle flag, and the last two taps are read at their registers.

The first run of the script placed the twelve product muxes by bit order, and the bypass stage
came out at +0.946 ns of setup at slow on the script's own extraction, from +2.067 ns in B0
(``product[19]``, from the weight register). The high bits end the multiplier's longest carry
paths, so the script now takes the nearest muxes for them first, which gave +1.766 ns.

The plan then went to a review (Design review, section Stepping B1). It found no fault of logic,
timing or wiring, and eight of text, rules and spares: the most serious is that a flag read
during the next frame's padding lines lets software clear ``run`` too early and lose weight
writes. The Interface now says what the flag reports and how long to wait, and the other rows are
answered in the review table.

Gates, layers and proof
-----------------------

``make eco-b1-gates`` (the report refuses B0's DEF as a changed one)::

    frame_done            17     2  5 sg13g2_inv_1, 1 sg13g2_mux2_1, 3 sg13g2_nand2_1, 8 sg13g2_nor2_1, 2 sg13g2_sdfrbp_1
    temporal_bypass       17     1  2 sg13g2_inv_1, 14 sg13g2_mux2_1, 1 sg13g2_nor2_1, 1 sg13g2_sdfrbp_1
    FIGURE eco_spares_left 2224

The script routes 117 nets again with no router or antenna violation, and its B1 DEF is cb7ed94a.
``make eco-b1-xor``: no difference on any layer below Metal1, and every metal difference touches a
net that the change rerouted (``xor_base: ... 274655 metal differences: PASS``, most of them fill
drawn again around the new wires). ``make eco-b1-layers``: the floorplan check passes and all 48
bond-pad terminals lie inside their pads.

The first proof of the B1 layout against the B1 RTL ended NOT-EQUIVALENT at the inputs of the 75
clock gates. The reference took ``scan_en``'s core net from the pad box, free, while the layout
copy held it at 0, and B0's gates read it as their test enable. With the reference's pad held at 0
too (``tools/equivalence.sh --tie-pad``), the planted copy (``STATUS[5]`` read-back mux swapped)
ends NOT-EQUIVALENT and the B1 layout EQUIVALENT. The A1 and A2 proofs ran again with the changed
script and stayed EQUIVALENT, and the synthesized B1 netlist is EQUIVALENT to the B1 RTL
(``make b1-synth-equivalence``).

Moving the A2 script's reach bookkeeping into ``eco/reach_rule.tcl``, which B1 shares, made A2's
change run again: its DEF is again ad1f1de5. The stage report now also times hold at fast, and the
A1 and A2 stage figures are unchanged (A2 at 9.09 ns: +3.912 and +5.447 ns, as in the A2 record).

Spares
------

The B1 spare check passes at eight gates with the 37 used spares counted as cells, and the map is
``doc/spares/b1`` (``make b1-spare-map-doc``). The fewest spare gates in reach of any cell drop
from 10 to 9 (18 cells, all near x = 1200 um, y = 920 um, beside the bypass select's second
relay), no cell is at eight or without a flop, and the east strip keeps 977 of its 978 gates and
all 122 flops. No spare ``mux2`` is left within 100 um of the product registers.
