# Routed timing of the top at one corner (CORNER), alone in its session, on the extracted
# parasitics, with the partitions by their own view of that corner
read_db $::env(ODB)
source flow/scripts/read_corner.tcl
read_liberty $::env(BANK_VIEWS)/cbc_bank_$::env(CORNER).lib

# Parasitics before the constraints, so that the port budgets count from the register at
# the mean arrival of the extracted tree; a load that the constraints set counts once the
# parasitics are read again
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set report [open $::env(REPORT) w]
puts $report "corner $::env(CORNER)"
puts $report "wns [format %.1f [worst_slack -max]] ps"
puts $report "tns [format %.1f [total_negative_slack -max]] ps"
puts $report "hold [format %.1f [worst_slack -min]] ps"
puts $report "hold_tns [format %.1f [total_negative_slack -min]] ps"
close $report
report_checks -path_delay max -group_path_count 10 -format end >> $::env(REPORT)
report_checks -path_delay min -group_path_count 10 -format end >> $::env(REPORT)
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} >> $::env(REPORT)
report_checks -path_delay min -group_path_count 1 >> $::env(REPORT)
report_checks -path_delay min -through [get_pins u_bank*/scan_in*] >> $::env(REPORT)
report_clock_skew >> $::env(REPORT)
report_clock_latency -include_internal_latency >> $::env(REPORT)
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORT)

# Failing endpoints by class, when asked for
if {[info exists ::env(CLASSES)]} {
  source flow/scripts/timing_classes.tcl
}
