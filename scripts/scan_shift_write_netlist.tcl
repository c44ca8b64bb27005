# Verilog netlist of a placed or final database, for the scan shift run
read_db $::env(SCAN_ODB)
write_verilog $::env(SCAN_NETLIST_OUT)
