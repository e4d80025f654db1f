# Return skids (C7): each bank's skid registers stand in a strip along its pin edge

# The strip is sized for the skid's scan flops at 40% of its rows, which leaves room for
# the head select and the pop logic beside them.
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set scan_flop_area [expr {[ord::dbu_to_microns [$scan_master getWidth]] * [ord::dbu_to_microns [$scan_master getHeight]]}]
set skid_fill 0.4

# North skids end a row halo short of their partition. South skids stand above the port
# registers' strip, which runs along the south row's edge.
foreach bank $banks {
  set name [get_full_name $bank]
  regexp {u_bank([0-7])$} $name -> index
  # The database keeps the netlist's escaped brackets in instance names.
  set prefix "gen_skid\\\[$index\\\].u_skid."
  set names {}
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      lappend names [$inst getName]
    }
  }
  if {![llength $names]} {
    utl::error FLW 5 "no registers of $prefix"
  }
  set box [[$block findInst $name] getBBox]
  set left [ord::dbu_to_microns [$box xMin]]
  set right [ord::dbu_to_microns [$box xMax]]
  set height [expr {ceil([llength $names] * $scan_flop_area / ($right - $left) / $skid_fill / $row_height) * $row_height}]
  if {$index < 4} {
    set top [expr {$north_y - 1.0}]
    set bottom [expr {$top - $height}]
  } else {
    set bottom [expr {$strip_bottom + $strip_height}]
    set top [expr {$bottom + $height}]
  }
  set region [odb::dbRegion_create $block "skid$index"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
    [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]
  set group [odb::dbGroup_create $region "skid$index"]
  foreach member [lsort $names] {
    $group addInst [$block findInst $member]
  }
  utl::info FLW 6 "skid $index: [llength $names] registers in y [format %.2f $bottom] to [format %.2f $top]"
}
