# Partition placement: two rows of four facing the crossbar band

set block [ord::get_db_block]
set banks [lsort -dictionary [get_cells -filter "ref_name == cbc_bank" *]]
if {[llength $banks] != 8} {
  utl::error FLW 1 "expected eight cbc_bank partitions, found [llength $banks]"
}

set master [[$block findInst [get_full_name [lindex $banks 0]]] getMaster]
set bank_width [ord::dbu_to_microns [$master getWidth]]
set bank_height [ord::dbu_to_microns [$master getHeight]]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]

# Columns stand on a multiple of 0.432 um, the common period of the sites and of the
# M3 and M5 tracks, so every copy keeps its pins on the top's tracks.
set pitch [expr {floor(($core_width - $bank_width) / 3 / 0.432 + 1e-6) * 0.432}]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
if {$pitch - $bank_width > 12.0} {
  utl::error FLW 4 "channels of [expr {$pitch - $bank_width}] um: the outline does not fit the partition"
}
set south_y $core_bottom
set north_y [expr {$core_bottom + floor(($core_height - $bank_height) / $row_height + 1e-6) * $row_height}]

# north row: banks 0 to 3 on a row boundary, pins down onto the band
# south row: banks 4 to 7, mirrored so that their pins face up
foreach bank $banks {
  set name [get_full_name $bank]
  regexp {u_bank([0-7])$} $name -> index
  set x [expr {$core_left + ($index % 4) * $pitch}]
  if {$index < 4} {
    place_macro -macro_name $name -location [list $x $north_y] -orientation R0
  } else {
    place_macro -macro_name $name -location [list $x $south_y] -orientation MX
  }
}

foreach bank $banks {
  [$block findInst [get_full_name $bank]] setPlacementStatus FIRM
}

# Pins and the port and skid regions follow the power grid (ports.tcl), whose stacked
# vias decide which M7 tracks under the south row run clear up to the band.
