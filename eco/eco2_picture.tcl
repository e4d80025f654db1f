# Picture of the band of the shipped top: the spare gates that ECO 2 took in one colour
# and the other spare cells in another

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(VIEWS)/cbc_bank.lef
read_def $::env(DEF)

set stream [open $::env(SPARE_MAP)]
set used {}
foreach line [split [string trim [read $stream]] \n] {
  lappend used [lindex $line end]
}
close $stream
set used [lsort $used]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[lsearch -sorted -exact $used $name] >= 0} {
    select -type Inst -name $name -highlight 4
  } elseif {[string match spare_g* $name]} {
    select -type Inst -name $name -highlight 0
  }
}
save_image -resolution $::env(RESOLUTION) -area $::env(AREA) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  $::env(PNG)

# The highlights need the GUI, which this script leaves when done
exit
