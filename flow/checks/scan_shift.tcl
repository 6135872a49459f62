# Verilog netlist of a stitched layout, for the scan shift check
read_db $::env(ODB_FILE)
write_verilog $::env(NETLIST_FILE)
