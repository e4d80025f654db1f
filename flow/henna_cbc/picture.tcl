# Placement picture of the top, partitions by their abstracts

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(VIEWS)/cbc_bank.lef
read_def $::env(DEF)
# Cells show only at a fine resolution, so the picture is drawn large and shrunk afterwards.
save_image -resolution 0.12 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  $::env(PNG)
