# Nets that the router left with markers are routed again once, with their neighbours
# near each marker, from their global routes.

set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/5_route_drc.rpt
set names {}
set boxes {}
set stream [open $report]
foreach line [split [read $stream] \n] {
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    lappend names $name
  }
  if {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x0 y0 x1 y1]} {
    lappend boxes [list $x0 $y0 $x1 $y1]
  }
}
close $stream

# Neighbours: signal nets whose wiring comes within 1 um of a marker, by its bounding box
set reach 1.0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
    continue
  }
  set wire_box [[$net getWire] getBBox]
  if {$wire_box eq "NULL"} {
    continue
  }
  foreach box $boxes {
    lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
    set grown [ord::microns_to_dbu $reach]
    if {[$wire_box xMax] < $x0 - $grown || [$wire_box xMin] > $x1 + $grown ||
        [$wire_box yMax] < $y0 - $grown || [$wire_box yMin] > $y1 + $grown} {
      continue
    }
    lappend names [$net getName]
    break
  }
}
set names [lsort -unique $names]
utl::info FLW 30 "[llength $boxes] markers, [llength $names] nets routed again"

if {[llength $boxes]} {
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$::all_args
}
