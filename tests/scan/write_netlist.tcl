# Netlist of a layout database

read_db $::env(CHECK_DATABASE)
write_verilog $::env(CHECK_NETLIST)
puts "netlist: wrote $::env(CHECK_NETLIST) from $::env(CHECK_DATABASE)"
