# Netlist of a layout database for gate-level simulation, without the bond pads, which carry no logic

read_db $::env(INPUT_DB)
write_verilog -remove_cells {bondpad_70x70} $::env(NETLIST)
