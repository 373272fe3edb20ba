# netlist of a layout database for the equivalence check: DB_IN, NETLIST_OUT
read_db $::env(DB_IN)
write_verilog $::env(NETLIST_OUT)
