# Abstract and slow-corner timing view of a saved database, one corner in the session
read_db $::env(ODB)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT RVT} {
  foreach lib [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
    SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$lib
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

file mkdir $::env(VIEWS)
write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/cbc_bank.lef
write_timing_model -library_name cbc_bank_SS $::env(VIEWS)/cbc_bank_SS.lib
