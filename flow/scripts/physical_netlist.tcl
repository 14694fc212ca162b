# Netlist of a final database with every tap and filler

read_db $::env(IN_DB)
write_verilog $::env(NETLIST)
