# Power recovery on the global routes, after the stage's timing repair (RECOVER_GRT_MARGIN,
# in ps): buffers and inverters one drive size down where every path through them keeps
# that margin on the global routes' parasitics (recover_power.tcl), then the placement
# legalized and the changed nets routed again. The margin stands above the ECO stage's aim,
# since the detailed routes move slack by some picoseconds either way.
if {[info exists ::env(RECOVER_GRT_MARGIN)] && $::env(RECOVER_GRT_MARGIN) ne ""} {
  estimate_parasitics -global_routing
  set ::env(RECOVER_MARGIN) $::env(RECOVER_GRT_MARGIN)
  set ::env(RECOVER_KINDS) size
  set ::env(RECOVER_HOLD) 0
  set ::env(RECOVER_REPORT) $::env(REPORTS_DIR)/recover_grt_changes.txt
  source flow/scripts/recover_power.tcl
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
}
