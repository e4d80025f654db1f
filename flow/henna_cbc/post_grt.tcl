# Timing repair on the global routes, at both corners

# The flow's own repair after global routing starts with a design repair, which here
# buffered 18,700 nets against crosstalk over and into the partitions (21,000 buffers,
# C8 paths 190 ps late) where no limit asks for it. That step is left out
# (SKIP_INCREMENTAL_REPAIR), and slew, load and fan-out rest on the repairs after
# placement and after the tree, and are checked below.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

source flow/scripts/hold_repair.tcl
if {[hold_underated]} {
  repair_timing_helper -setup
  repair_hold_underated $::env(TOP_SDC) $::env(HOLD_SLACK_MARGIN)
  estimate_parasitics -global_routing
} else {
  repair_timing_helper
}

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
source flow/scripts/recover_grt.tcl
