Signal nets above Metal5 at the bond pads
=========================================

The routing check of full1 failed its top-layer item::

    fail top_layer: 48 nets above Metal5: clk on TopMetal2 at 1576.000 2255.000 um, in_clk on TopMetal2 at 105.000 1220.000 um, ...

Each point is the centre of a bond pad, and the 48 nets are exactly the signal pins. The layout has
no signal wire above Metal5: the routed DEF's NETS section has no TopMetal shape, and the project's
floorplan check passes ``layers/routing`` on every signal shape. The port terminals, which the pad
script placed on the bond pads' top layer, were the first suspect.

A trial layout (build folder ``pads``, on top of b4a2443) redrew every signal terminal on Metal5
over the same area. The routed DEF then had 48 terminals on Metal5 and none above, and
``signoff run --only routing`` on it reported the same 48 nets at the same points. The shapes that
it reads are therefore the pins of the kit's ``bondpad_70x70`` cell, which stand on every layer from
Metal2 to TopMetal2 and which every bonded signal must have. The trial change was not kept.

The item stands in ``signoff/pending`` as a fault of the sign-off command for a chip with a pad
ring, with the project's floorplan check standing in for the rule that signals route on Metal1 to
Metal5.
