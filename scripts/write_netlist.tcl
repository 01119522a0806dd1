# the netlist of a layout database, for a level that has no final netlist yet
# reads DB and NETLIST

read_db $::env(DB)
write_verilog $::env(NETLIST)
