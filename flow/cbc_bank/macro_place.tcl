# SRAM sub-banks flush with the north edge, even against the west edge and odd
# against the east edge, turned so that their pins face the central column
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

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
  $inst setPlacementStatus FIRM
}
