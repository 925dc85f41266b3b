# Netlist of the start database, for the functional patch
read_db $::env(START_ODB)
write_verilog $::env(RESULTS_DIR)/0_start.v
