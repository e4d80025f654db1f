# Netlist of a routed database with every cell, taps, fillers and decaps too, and the supplies
read_db $::env(ODB)
write_verilog -include_pwr_gnd $::env(NETLIST)
