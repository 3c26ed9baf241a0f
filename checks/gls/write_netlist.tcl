read_db $::env(GLS_DB)
write_verilog $::env(GLS_NETLIST_OUT)
