# Netlist from a flow database

read_db $::env(SCAN_ODB)
write_verilog $::env(SCAN_NETLIST)
puts "Netlist: $::env(SCAN_ODB) written to $::env(SCAN_NETLIST)"
