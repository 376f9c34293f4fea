# netlist of a database for the scan and flat checks
read_db $::env(CHECK_ODB)
write_verilog $::env(CHECK_NETLIST_OUT)
