# Verilog netlist of a stage database, without the bond pads, which have no model
read_db $::env(NETLIST_DB)
write_verilog -remove_cells {bondpad_70x70} $::env(NETLIST_FILE)
