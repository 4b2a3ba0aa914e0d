# B0 cells kept out of repair, beside A0's list
# Repair upsized a spare flop of B0 to sg13g2_sdfrbp_2 to drive its long scan hop, and the spare
# check then missed a flop of its cluster. Spare flops can't be dont_touch, because that stops the
# tree builder, so B0 bars the larger scan flop from repair altogether.
set_dont_use sg13g2_sdfrbp_2
