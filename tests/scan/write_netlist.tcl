# Netlist of a layout database, for the scan shift simulation
read_db $::env(LAYOUT_DB)
write_verilog $::env(SCAN_NETLIST)
