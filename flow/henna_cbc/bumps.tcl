# Supply pins where the bumps land
#
# A pad of 16 um sits over a strap of the other net and joins the two own-net M9 straps
# 5 um either side, so each bump gives its net one pin of two M9 boxes under the pad.

set block [ord::get_db_block]
set m9 [[ord::get_db_tech] findLayer M9]
set dbu [$block getDbUnitsPerMicron]

foreach net_name {VDD VSS} {
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  }
}

set pads 0
set bump_file [open [file join [file dirname [info script]] bumps.txt]]
foreach line [split [read $bump_file] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} { continue }
  lassign $line net_name x y
  set net [$block findNet $net_name]
  set bterm [lindex [$net getBTerms] 0]
  if {$bterm eq ""} { set bterm [odb::dbBTerm_create $net $net_name] }
  set bpin [odb::dbBPin_create $bterm]
  foreach side {-5.0 5.0} {
    odb::dbBox_create $bpin $m9 [expr {round(($x + $side - 0.8) * $dbu)}] [expr {round(($y - 8.0) * $dbu)}] \
      [expr {round(($x + $side + 0.8) * $dbu)}] [expr {round(($y + 8.0) * $dbu)}]
  }
  $bpin setPlacementStatus FIRM
  incr pads
}
close $bump_file
puts "bump pins: $pads pads"
