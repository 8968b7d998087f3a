# Netlist of a layout database

read_db $::env(IN_DB)
write_verilog $::env(OUT_NETLIST)
puts "wrote $::env(OUT_NETLIST)"
