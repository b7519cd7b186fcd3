read_db $::env(BANK_ODB)
file mkdir [file dirname $::env(BANK_NETLIST_OUT)]
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(BANK_NETLIST_OUT)
