# ECO 2 on the base top's synthesized netlist, for the equivalence proof before layout

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(BANK_LEF)
source $::env(READ_CORNER)
read_liberty $::env(BANK_LIB)

read_verilog $::env(NETLIST)
link_design henna_cbc
source [file dirname [info script]]/eco2_apply_patch.tcl
write_verilog $::env(OUTPUT)
write_def $::env(OUTPUT_DEF)
