# Hand-off views of the routed partition: abstract, netlist and extracted parasitics.
# The abstract blocks each layer in use whole, and M7, which the partition never uses, stays free.
read_db $::env(ODB)
file mkdir $::env(VIEWS)
write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/cbc_bank.lef
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(VIEWS)/cbc_bank.v

# One set of RC rules serves every corner of the kit
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(VIEWS)/cbc_bank.spef
