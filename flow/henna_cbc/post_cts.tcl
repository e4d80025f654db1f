# Port budgets against the built tree, then timing repair at both corners

set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency -include_internal_latency
report_worst_slack -max
report_worst_slack -min

source flow/scripts/hold_repair.tcl
if {[hold_underated]} {
  repair_timing_helper -setup
  repair_hold_underated $::env(TOP_SDC) $::env(HOLD_SLACK_MARGIN)
} else {
  repair_timing_helper
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
