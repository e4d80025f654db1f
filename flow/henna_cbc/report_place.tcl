# Placed timing of the top at the slow corner in one mode (SDC), the partitions by their timing views

read_db $::env(ODB)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT RVT} {
  foreach lib [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
    SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$lib
  }
}
read_liberty $::env(VIEWS)/cbc_bank_SS.lib
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# summary
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# worst endpoints and paths
report_checks -path_delay max -group_path_count 40 -format end
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout}

# return output registers (C8) and the partitions' edges
report_checks -path_delay max -to [get_ports ret_*] -fields {slew cap fanout}
report_checks -path_delay max -through [get_pins u_bank*/ret_*] -fields {slew cap fanout}
report_checks -path_delay max -through [get_pins u_bank*/req_*] -fields {slew cap fanout}
