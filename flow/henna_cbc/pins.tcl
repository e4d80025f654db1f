# South-edge pins in the order of pin_order.txt

set order_file [file join [file dirname [info script]] pin_order.txt]
set pin_names {}
set stream [open $order_file]
foreach line [split [read $stream] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> name first last]} {
    set step [expr {$last >= $first ? 1 : -1}]
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
      lappend pin_names "$name\[$bit\]"
    }
  } else {
    lappend pin_names $line
  }
}
close $stream

set block [ord::get_db_block]
if {[llength $pin_names] != [llength [$block getBTerms]]} {
  utl::error FLW 2 "pin order lists [llength $pin_names] pins, the design has [llength [$block getBTerms]]"
}

# South-row partitions and the channels between them
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend partitions $inst
  }
}
set south_bottom [tcl::mathfunc::min {*}[lmap inst $partitions {[$inst getBBox] yMin}]]
set columns {}
foreach inst $partitions {
  set box [$inst getBBox]
  if {[$box yMin] == $south_bottom} {
    lappend columns [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
  }
}
set columns [lsort -real -index 0 $columns]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]

# clk enters through the centre channel, and the pins on each side of it are spread evenly.
set centre_left [lindex $columns [expr {[llength $columns] / 2 - 1}] 1]
set centre_right [lindex $columns [expr {[llength $columns] / 2}] 0]
set clock_x [expr {($centre_left + $centre_right) / 2.0}]
set clock_index [lsearch -exact $pin_names clk]
set east_count [expr {[llength $pin_names] - $clock_index - 1}]
set west_pitch [expr {$clock_x / $clock_index}]
set east_pitch [expr {($die_width - $clock_x) / $east_count}]

# Over a partition a pin is on M7 and runs straight up to the band.
# In a channel it is on M5, kept clear of the partition's edge.
set track(M5) {0.012 0.048 0.024}
set track(M7) {0.016 0.064 0.032}
set index 0
foreach name $pin_names {
  if {$index < $clock_index} {
    set x [expr {($index + 0.5) * $west_pitch}]
  } elseif {$index == $clock_index} {
    set x $clock_x
  } else {
    set x [expr {$clock_x + ($index - $clock_index - 0.5) * $east_pitch}]
  }
  set layer M5
  foreach column $columns {
    lassign $column left right
    if {$x > $left + 0.1 && $x < $right - 0.1} {
      set layer M7
    } elseif {abs($x - $left) <= 0.1} {
      set x [expr {$left - 0.1}]
    } elseif {abs($x - $right) <= 0.1} {
      set x [expr {$right + 0.1}]
    }
  }
  lassign $track($layer) offset pitch width
  set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
  place_pin -pin_name $name -layer $layer -location [list $x 0] -pin_size [list $width 0.5] \
    -force_to_die_boundary
  incr index
}
