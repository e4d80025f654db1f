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

set signal_count [llength [lsearch -all -not -regexp [lmap bterm [$block getBTerms] {$bterm getSigType}] {POWER|GROUND}]]
if {[llength $pin_names] != $signal_count} {
  utl::error FLW 2 "pin order lists [llength $pin_names] pins, the design has $signal_count signal pins"
}

# South-row partitions and the channels between them
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend partitions $inst
  }
}
set south_bottom [tcl::mathfunc::min {*}[lmap inst $partitions {[$inst getBBox] yMin}]]
set south_top 0
set columns {}
foreach inst $partitions {
  set box [$inst getBBox]
  if {[$box yMin] == $south_bottom} {
    lappend columns [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
    set south_top [ord::dbu_to_microns [$box yMax]]
  }
}
set columns [lsort -real -index 0 $columns]

# Supply shapes that a pin's wire would meet on its way to the band: the stacked vias from
# the partitions' M6 straps to M9 on M7 over the south row, and the grid's M5 straps in
# the channels. About a third of the M7 tracks under a partition end at the first stack,
# 1.4 um above the edge, and a pin there could only turn off along the 0.27 um below the
# partition, which overflowed.
proc shape_spans {block layer_name top} {
  set spans {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} {
          set via [$shape getBlockVia]
          if {$via eq "NULL"} {
            set via [$shape getTechVia]
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$shape getTechLayer] getName]]
        }
        if {$layer_name ni $layers || [$shape yMin] > $top} {
          continue
        }
        lappend spans [list [ord::dbu_to_microns [$shape xMin]] [ord::dbu_to_microns [$shape xMax]]]
      }
    }
  }
  set merged {}
  foreach span [lsort -real -index 0 $spans] {
    lassign $span low high
    if {[llength $merged] && $low <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max($high, [lindex $merged end 1])}]
    } else {
      lappend merged $span
    }
  }
  return $merged
}
set south_top_dbu [ord::microns_to_dbu $south_top]
set blocked(M7) [shape_spans $block M7 $south_top_dbu]
set blocked(M5) [shape_spans $block M5 $south_top_dbu]

# Free tracks along the edge, every second one, so that no two pins take neighbouring
# tracks. Over a partition a pin is on M7 and runs straight up to the band. In a channel it
# is on M5, kept clear of the partition's edge.
set track(M5) {0.012 0.048 0.024}
set track(M7) {0.016 0.064 0.032}
proc free_tracks {layer left right spans offset pitch clearance} {
  set tracks {}
  set x [expr {$offset + ceil(($left - $offset) / $pitch) * $pitch}]
  set span_index 0
  while {$x <= $right} {
    while {$span_index < [llength $spans] && [lindex $spans $span_index 1] < $x - $clearance} {
      incr span_index
    }
    set free 1
    foreach span [lrange $spans $span_index end] {
      lassign $span low high
      if {$low > $x + $clearance} {
        break
      }
      if {$high >= $x - $clearance} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend tracks [list $layer [format %.3f $x]]
    }
    set x [expr {$x + $pitch}]
  }
  return $tracks
}

# An M7 pin's wire keeps two pitches from a stack's edge. At one pitch the router still
# stepped a wire aside there. An M5 pin keeps one pitch from the grid's M5 straps.
set slots {}
set edge 0.1
set channel_left 0
foreach column $columns {
  lassign $column left right
  if {$left - $channel_left > 2 * $edge} {
    lassign $track(M5) offset pitch width
    lappend slots {*}[free_tracks M5 [expr {$channel_left + $edge}] [expr {$left - $edge}] $blocked(M5) \
      $offset [expr {2 * $pitch}] [expr {$pitch + $width / 2}]]
  }
  lassign $track(M7) offset pitch width
  lappend slots {*}[free_tracks M7 [expr {$left + $edge}] [expr {$right - $edge}] $blocked(M7) \
    $offset [expr {2 * $pitch}] [expr {2 * $pitch + $width / 2}]]
  set channel_left $right
}

# clk enters through the centre channel, and the pins on each side of it are spread evenly
# over the free tracks of that side.
set centre_left [lindex $columns [expr {[llength $columns] / 2 - 1}] 1]
set centre_right [lindex $columns [expr {[llength $columns] / 2}] 0]
set clock_x [expr {($centre_left + $centre_right) / 2.0}]
lassign $track(M5) offset pitch
set clock_x [expr {$offset + round(($clock_x - $offset) / $pitch) * $pitch}]
set clock_index [lsearch -exact $pin_names clk]
set west_slots {}
set east_slots {}
foreach slot $slots {
  set x [lindex $slot 1]
  if {$x < $clock_x - 1.0} {
    lappend west_slots $slot
  } elseif {$x > $clock_x + 1.0} {
    lappend east_slots $slot
  }
}
set west_names [lrange $pin_names 0 [expr {$clock_index - 1}]]
set east_names [lrange $pin_names [expr {$clock_index + 1}] end]
foreach side {west east} {
  set names [set ${side}_names]
  set free [set ${side}_slots]
  if {[llength $free] < [llength $names]} {
    utl::error FLW 7 "[llength $names] pins $side of clk, but only [llength $free] free tracks"
  }
  utl::info FLW 8 "[llength $names] pins on [llength $free] free tracks $side of clk"
  set count [llength $names]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $free [expr {int(($index + 0.5) * [llength $free] / $count)}]] layer x
    set width [lindex $track($layer) 2]
    place_pin -pin_name [lindex $names $index] -layer $layer -location [list $x 0] -pin_size [list $width 0.5] \
      -force_to_die_boundary
  }
}
place_pin -pin_name clk -layer M5 -location [list $clock_x 0] -pin_size [list [lindex $track(M5) 2] 0.5] \
  -force_to_die_boundary

# The 0.27 um below the south row holds a few tracks of M2 to M6 along the die's edge.
# Global routing took them for horizontal runs between pins, which the router could not
# finish (1,370 violations at the edge), so they are closed and every pin's wire leaves
# straight up.
set tech [ord::get_db_tech]
foreach inst $partitions {
  set box [$inst getBBox]
  if {[$box yMin] != $south_bottom} {
    continue
  }
  foreach layer {M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] 0 [$box xMax] [$box yMin]
  }
}

# Over the band M7 is closed above a 2 um zone along the south row's edge. The pin wires
# leave M7 in that zone, and no wire of the band takes their tracks: with M7 open, band
# wires stood in 100 or more of them, and the router stepped those pin wires aside onto
# the next track at the die's edge, inside the partition's M6 obstruction.
set band_bottom [expr {$south_top + 2.0}]
set north_bottom [tcl::mathfunc::max {*}[lmap inst $partitions {[$inst getBBox] yMin}]]
odb::dbObstruction_create $block [$tech findLayer M7] 0 [ord::microns_to_dbu $band_bottom] \
  [[$block getDieArea] xMax] $north_bottom
