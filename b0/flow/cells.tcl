# B0 cells kept out of repair, beside A0's list
# Repair upsized a spare flop of B0 to sg13g2_sdfrbp_2 to drive its long scan hop, and the spare
# check then missed a flop of its cluster. Spare flops can't be dont_touch, because that stops the
# tree builder, so B0 bars the larger scan flop from repair altogether.
set_dont_use sg13g2_sdfrbp_2

# Repair margins
# Sign-off times the slow corner on the extraction's maximum RC, the nominal capacitance times 1.12,
# so a net that repair leaves 10% under its capacitance limit can still be over it there. B0 met
# that on a MAC array net (304.3 fF against 300). B0 keeps a fifth of the limit in hand, like the
# slew.
proc repair_scenes {} {
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup
  repair_timing -hold -hold_margin 0.1
  repair_design -slew_margin 20 -cap_margin 20
}

# Signal layers
# The deck's rule M1.e wants 0.22 um beside a Metal1 line wider than 0.15 um over a parallel run
# of more than 1 um, which the router's rules leave out, and B0's first whole run found two such
# places between long Metal1 wires in the channel between the memory columns. B0 routes signals and
# clocks on Metal2 to Metal5, as the platform does, and reaches the cells' Metal1 pins by vias.
proc routing_layer_settings {} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-Metal5 0.15
}

# Spare group of the blend index stage
# The stage's registers can lie on both sides of a memory, and in B0 their centre fell more than
# 50 um from any row. The group then goes to the nearest row within 100 um, which still keeps its
# mux2 within the reach rule's 100 um of the stage for the spare check to count.
set ::spare_index_reach_um 100
