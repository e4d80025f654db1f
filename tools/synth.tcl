# gatesyn script for one level: gatesyn synth.tcl TOP FILE_LIST SDC OUT_DIR [BLACK_BOX ..]
lassign $argv top file_list sdc_file out_dir
set black_boxes [lrange $argv 4 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]

# Slow corner libraries; the first gives the units (ps, fF), the SRAM comes last
foreach vt {LVT SLVT RVT} {
  read_liberty \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# Cells the layout can't take
# Every flop must have a scan twin (DFFHQN to SDFH), so DFFHQx4, the low-phase,
# set-reset and latch cells are barred. Scan flops and clock gates come from
# the layout and the RTL only. Flops are LVT.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*
  DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL}

# Sources
set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
  lappend sources $line
}
close $list_file
foreach module $black_boxes {
  read_rtl -blackbox $module
}
read_rtl -top $top -unit_per_file {*}$sources

# Registers as written, for sign-off's register-by-register check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints
link_design
set_dont_touch [get_cells -hierarchical *u_icg]

# Nets that a later metal-only patch taps keep their names
if {[info exists ::env(SYNTH_KEEP_NETS)] && $::env(SYNTH_KEEP_NETS) ne ""} {
  set_dont_touch [get_nets -hierarchical $::env(SYNTH_KEEP_NETS)]
}
# A grade's constraints source the common file in the folder above; the read
# folders hold for what a file reads later too
if {[info exists ::env(SYNTH_SDC_DIR)] && $::env(SYNTH_SDC_DIR) ne ""} {
  read_sdc -read_dir $::env(SYNTH_SDC_DIR) -read_dir /opt/signoff $sdc_file
} else {
  read_sdc -read_dir /opt/signoff $sdc_file
}

synthesize -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$top.v
