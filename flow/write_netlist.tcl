# NETLIST OF A STAGE
# Taps have no function, so they stay out of the netlist that the equivalence check reads.
read_db $::env(ODB_FILE)
write_verilog -remove_cells {TAPCELL*} $::env(VERILOG_FILE)
