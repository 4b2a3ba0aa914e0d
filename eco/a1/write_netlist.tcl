# Netlist of a routed database for the equivalence proof, without the bond pads, which carry no logic

read_db $::env(INPUT_DB)
write_verilog -remove_cells {bondpad_70x70} $::env(NETLIST)
