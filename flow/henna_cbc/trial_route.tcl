# Trial global route of the placed top: congestion, and slow-corner timing on its wires

read_db $::env(ODB)
source flow/scripts/read_corner.tcl
read_liberty $::env(VIEWS)/cbc_bank_SS.lib
read_sdc constraints/henna_cbc_func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# The flow's own layers and its stock adjustment of a quarter of each layer's tracks
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_report_file $::env(CONGESTION) -allow_congestion -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format end
