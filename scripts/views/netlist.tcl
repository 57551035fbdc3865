# Netlist of the routed cabac_top

read_db $::env(VIEWS_ODB)
write_verilog $::env(VIEWS_OUT)
