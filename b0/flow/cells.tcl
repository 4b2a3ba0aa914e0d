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
