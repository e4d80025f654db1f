# Hand-off views of the routed top: abstract, netlist and extracted parasitics
read_db $::env(ODB)
file mkdir $::env(VIEWS)
write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/henna_cbc.lef
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(VIEWS)/henna_cbc.v

# One set of RC rules serves every corner of the kit
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(VIEWS)/henna_cbc.spef
