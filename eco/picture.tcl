# Picture of the band of the shipped top: the patch's cells in one colour and
# the buffers that the ECO's sizing and repair added in another

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(VIEWS)/cbc_bank.lef
read_def $::env(DEF)

set stream [open $::env(HOLD_LIST)]
set released [lsort [split [string trim [read $stream]] \n]]
close $stream
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match eco1_* $name]} {
    select -type Inst -name $name -highlight 0
  } elseif {[lsearch -sorted -exact $released $name] < 0 && ![string match FILLER* $name]} {
    select -type Inst -name $name -highlight 1
  }
}
save_image -resolution 0.06 -area $::env(AREA) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  $::env(PNG)

# The highlights need the GUI, which this script leaves when done
exit
