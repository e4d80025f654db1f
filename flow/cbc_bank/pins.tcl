# South-edge pins in the order of pin_order.txt, on M3 and M5 in turn, clk at the centre
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set centre [expr {($die_left + $die_right) / 2}]

# Expand the order file into single bits
set order_file [open [file join [file dirname [info script]] pin_order.txt]]
set pins {}
foreach line [split [read $order_file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> bus first last]} {
    set step [expr {$last >= $first ? 1 : -1}]
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
      lappend pins "$bus\[$bit\]"
    }
  } else {
    lappend pins $line
  }
}
close $order_file

# Each side of clk spreads evenly over its half of the edge
set edge_margin 2.0
set clock_gap 1.0
set clock_index [lsearch -exact $pins clk]
set west [lrange $pins 0 [expr {$clock_index - 1}]]
set east [lrange $pins [expr {$clock_index + 1}] end]

place_pin -pin_name clk -layer M5 -location [list $centre $die_bottom] -force_to_die_boundary

set west_step [expr {($centre - $clock_gap - $die_left - $edge_margin) / ([llength $west] - 1)}]
set layer_index 0
foreach pin $west {
  set x [expr {$die_left + $edge_margin + $layer_index * $west_step}]
  set layer [lindex {M3 M5} [expr {$layer_index % 2}]]
  place_pin -pin_name $pin -layer $layer -location [list $x $die_bottom] -force_to_die_boundary
  incr layer_index
}

set east_step [expr {($die_right - $edge_margin - $centre - $clock_gap) / ([llength $east] - 1)}]
set layer_index 0
foreach pin $east {
  set x [expr {$centre + $clock_gap + $layer_index * $east_step}]
  set layer [lindex {M5 M3} [expr {$layer_index % 2}]]
  place_pin -pin_name $pin -layer $layer -location [list $x $die_bottom] -force_to_die_boundary
  incr layer_index
}
