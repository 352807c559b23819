# Netlist of a stage database

read_db $::env(DATABASE)
file mkdir [file dirname $::env(NETLIST)]
write_verilog $::env(NETLIST)
