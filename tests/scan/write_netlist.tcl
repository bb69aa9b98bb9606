# Verilog netlist of a placed or routed database, for the scan shift simulation
read_db $::env(SCAN_ODB)
write_verilog $::env(SCAN_NETLIST)
