read_db $::env(STAGE_DB)
write_verilog -remove_cells {TAPCELL*} $::env(STAGE_NETLIST)
