# SRAM sub-banks flush with the north edge, even against the west edge and odd
# against the east edge, turned so that their pins face the central column.
# The SRAM pins are M4 stubs on the macro's edge, which the router reaches only
# on a track, so each macro then drops by the few nanometres that put its clock
# pin, and with it every pin, on the M4 track grid.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set track_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} continue
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set y [expr {$core_top - $height}]
  if {[string match *u_sram_even* [$inst getName]]} {
    place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation R180 -exact
  } elseif {[string match *u_sram_odd* [$inst getName]]} {
    place_macro -macro_name [$inst getName] -location [list [expr {$core_right - $width}] $y] -orientation MX -exact
  } else {
    error "macro_place: no place for macro [$inst getName]"
  }
  lassign [$track_grid getGridPatternY 0] origin count pitch
  set pin_box [[$inst findITerm clk] getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set drop [expr {($pin_y - $origin) % $pitch}]
  if {$drop != 0} {
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -orientation [$inst getOrient] -exact \
      -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {([lindex $location 1] - $drop) / double($dbu)}]]
  }
  $inst setPlacementStatus FIRM
}
