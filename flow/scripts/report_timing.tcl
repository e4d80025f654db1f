# Placed timing at the slow corner in functional mode, as sign-off reads the constraints,
# after the placement and supply checks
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

# Legal placement and joined supplies come first
check_placement
foreach net {VDD VSS} {
  check_power_grid -net $net
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set report [open $::env(REPORT) w]
puts $report "wns [format %.1f [worst_slack -max]] ps"
puts $report "tns [format %.1f [total_negative_slack -max]] ps"
puts $report "hold [format %.1f [worst_slack -min]] ps (no clock tree yet)"
close $report
report_checks -path_delay max -group_path_count 10 -format end >> $::env(REPORT)
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $::env(REPORT)
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORT)

# C4 into the SRAMs and C5 out of them
set sram_inputs [get_pins -of_objects [get_cells *u_macro] -filter "direction == input"]
report_checks -path_delay max -to $sram_inputs -group_path_count 1 >> $::env(REPORT)
report_checks -path_delay max -from [get_cells *u_macro] -group_path_count 1 >> $::env(REPORT)
