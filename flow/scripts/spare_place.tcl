# Spare cell groups on a grid over the standard-cell area, then the scan chains

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

foreach setting {SPARE_HALO SPARE_DISTANCE SPARE_STITCH_TCL} {
  if {![info exists ::env($setting)]} {
    utl::error FLW 60 "spare_place: $setting is not set"
  }
}

# Standard cells placed first. With every pin fixed, the flow's own placement of this step
# does not run.
set unplaced 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore] && [$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -density $::env(PLACE_DENSITY)
}

# Group contents: two rows of about 3.3 um. Gates in LVT, flops in the design's own flop
# threshold, so that a taken flop times like its neighbours.
set flop_vts [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^SDFHx\d_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt]} {
    dict incr flop_vts $vt
  }
}
if {![dict size $flop_vts]} {
  utl::error FLW 61 "spare_place: no scan flops in the design"
}
set flop_vt [lindex [lsort -stride 2 -index 1 -integer -decreasing $flop_vts] 0]
set group_rows [list \
  [list flop_1 SDFHx1_ASAP7_75t_$flop_vt flop_2 SDFHx1_ASAP7_75t_$flop_vt inv_1 INVx2_ASAP7_75t_L \
    inv_2 INVx2_ASAP7_75t_L tie TIELOx1_ASAP7_75t_L] \
  [list nand2_1 NAND2x1_ASAP7_75t_L nand2_2 NAND2x1_ASAP7_75t_L nor2_1 NOR2x1_ASAP7_75t_L \
    aoi21_1 AOI21x1_ASAP7_75t_L oai21_1 OAI21x1_ASAP7_75t_L aoi22_1 AOI22x1_ASAP7_75t_L \
    xor2_1 XOR2x2_ASAP7_75t_L buf_1 BUFx4_ASAP7_75t_L]]
set group_width 0
foreach cells $group_rows {
  set width 0
  foreach {name master_name} $cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 62 "spare_place: no master $master_name"
    }
    incr width [$master getWidth]
  }
  set group_width [expr {max($group_width, $width)}]
}
set group_cells [expr {[llength [join $group_rows]] / 2}]

# Rows by height, each with its standard-cell intervals
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $rows]]

# Places no spare may take: macros with their halo, keep-outs, region boxes and blockages
lassign $::env(SPARE_HALO) halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend obstacles [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
}
set keepouts [expr {[info exists ::env(SPARE_KEEPOUTS)] ? $::env(SPARE_KEEPOUTS) : ""}]
if {[llength $keepouts] % 4} {
  utl::error FLW 63 "spare_place: SPARE_KEEPOUTS needs four numbers a box"
}
foreach {x1 y1 x2 y2} $keepouts {
  lappend obstacles [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Intervals of a list, less the spans that another list takes; both sorted by start
proc spare_subtract {intervals spans} {
  set result {}
  foreach interval $intervals {
    lassign $interval low high
    foreach span $spans {
      lassign $span start end
      if {$end <= $low || $start >= $high} {
        continue
      }
      if {$start > $low} {
        lappend result [list $low $start]
      }
      set low [expr {max($low, $end)}]
    }
    if {$high > $low} {
      lappend result [list $low $high]
    }
  }
  return $result
}

set legal [dict create]
set taken [dict create]
set sample_intervals [dict create]
foreach y $row_ys {
  set spans {}
  foreach box $obstacles {
    lassign $box x1 y1 x2 y2
    if {$y1 < $y + $row_height && $y2 > $y} {
      lappend spans [list $x1 $x2]
    }
  }
  set intervals [lsort -integer -index 0 [lmap segment [dict get $rows $y] {lrange $segment 0 1}]]
  dict set sample_intervals $y $intervals
  set origin [lindex $intervals 0 0]
  set sites {}
  foreach interval [spare_subtract $intervals [lsort -integer -index 0 $spans]] {
    lassign $interval low high
    set low [expr {$origin + (($low - $origin + $site_width - 1) / $site_width) * $site_width}]
    set high [expr {$origin + (($high - $origin) / $site_width) * $site_width}]
    if {$high > $low} {
      lappend sites [list $low $high]
    }
  }
  dict set legal $y $sites
  dict set taken $y {}
}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && [[$inst getMaster] getType] ne "BLOCK"} {
    set box [$inst getBBox]
    foreach y $row_ys {
      if {$y >= [$box yMin] && $y < [$box yMax]} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
      }
    }
  }
}

# Cells of widths in one row from a start, skipping taken sites, within one legal
# interval; the positions, or nothing when they do not fit.
proc spare_pack {legal taken start widths site} {
  set found {}
  foreach interval $legal {
    lassign $interval low high
    if {$start >= $low && $start < $high} {
      set found $interval
      break
    }
  }
  if {![llength $found]} {
    return {}
  }
  lassign $found low high
  set taken [lsort -integer -index 0 $taken]
  set x $start
  set places {}
  foreach width $widths {
    foreach span $taken {
      lassign $span span_start span_end
      if {$span_start < $x + $width && $span_end > $x} {
        set x [expr {$low + (($span_end - $low + $site - 1) / $site) * $site}]
      }
    }
    if {$x + $width > $high} {
      return {}
    }
    lappend places $x
    incr x $width
  }
  return $places
}

# The nearest place in a tile for a group around a point: the row pair and start of each
# row, or nothing
proc spare_place_group {point tile row_ys row_height legal taken widths site group_width} {
  lassign $point x0 y0
  lassign $tile tile_x1 tile_y1 tile_x2 tile_y2
  set candidates {}
  foreach y $row_ys {
    set centre_y [expr {$y + $row_height}]
    if {$centre_y < $tile_y1 || $centre_y > $tile_y2 || ![dict exists $legal [expr {$y + $row_height}]]} {
      continue
    }
    set pair [list $y [expr {$y + $row_height}]]
    set starts {}
    foreach row_y $pair {
      foreach interval [dict get $legal $row_y] {
        lassign $interval low high
        set start [expr {$x0 - $group_width / 2}]
        set start [expr {max($low, min($start, $high - $group_width))}]
        set start [expr {$low + (($start - $low) / $site) * $site}]
        lappend starts $start
      }
    }
    foreach start [lsort -unique -integer $starts] {
      set centre_x [expr {$start + $group_width / 2}]
      if {$centre_x < $tile_x1 || $centre_x > $tile_x2} {
        continue
      }
      lappend candidates [list [expr {hypot($centre_x - $x0, $centre_y - $y0)}] $pair $start]
    }
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance pair start
    set result {}
    foreach row_y $pair row_widths $widths {
      set places [spare_pack [dict get $legal $row_y] [dict get $taken $row_y] $start $row_widths $site]
      if {![llength $places]} {
        set result {}
        break
      }
      lappend result $row_y $places
    }
    if {[llength $result]} {
      return $result
    }
  }
  return {}
}

# Centre of a placed group
proc spare_centre {placement widths row_height} {
  set x1 1e12
  set x2 -1e12
  set ys {}
  foreach {row_y places} $placement row_widths $widths {
    set x1 [expr {min($x1, [lindex $places 0])}]
    set x2 [expr {max($x2, [lindex $places end] + [lindex $row_widths end])}]
    lappend ys $row_y
  }
  list [expr {($x1 + $x2) / 2.0}] [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys] + $row_height) / 2.0}]
}

# Largest distance from sample points to the nearest of some centres
proc spare_reach {samples centres} {
  set centres [lsort -real -index 0 $centres]
  set xs [lmap centre $centres {lindex $centre 0}]
  set worst 0.0
  foreach sample $samples {
    lassign $sample x y
    set index [lsearch -bisect -real $xs $x]
    set best 1e12
    for {set left $index} {$left >= 0} {incr left -1} {
      lassign [lindex $centres $left] cx cy
      if {$x - $cx >= $best} {
        break
      }
      set best [expr {min($best, hypot($x - $cx, $y - $cy))}]
    }
    for {set right [expr {$index + 1}]} {$right < [llength $centres]} {incr right} {
      lassign [lindex $centres $right] cx cy
      if {$cx - $x >= $best} {
        break
      }
      set best [expr {min($best, hypot($x - $cx, $y - $cy))}]
    }
    set worst [expr {max($worst, $best)}]
    if {$worst > 1e11} {
      break
    }
  }
  return $worst
}

set widths [lmap cells $group_rows {lmap {name master_name} $cells {[$db findMaster $master_name] getWidth}}]

# Sample points at row centres: the first and last row of each tile row and every fourth
# row between, every half micron along the row
set x_low [tcl::mathfunc::min {*}[lmap y $row_ys {lindex [dict get $sample_intervals $y] 0 0}]]
set x_high [tcl::mathfunc::max {*}[lmap y $row_ys {lindex [dict get $sample_intervals $y] end 1}]]
set y_low [lindex $row_ys 0]
set y_high [expr {[lindex $row_ys end] + $row_height}]
set step [expr {$dbu / 2}]
proc spare_samples {row_ys sample_intervals row_height y1 y2 step} {
  set ys {}
  foreach y $row_ys {
    if {$y >= $y1 && $y < $y2} {
      lappend ys $y
    }
  }
  set samples {}
  set index 0
  foreach y $ys {
    if {$index % 4 == 0 || $index == [llength $ys] - 1} {
      foreach interval [dict get $sample_intervals $y] {
        lassign $interval low high
        for {set x $low} {$x < $high} {incr x $step} {
          lappend samples [list $x [expr {$y + $row_height / 2}]]
        }
        lappend samples [list $high [expr {$y + $row_height / 2}]]
      }
    }
    incr index
  }
  return $samples
}

# The grid: rows of tiles of equal height, each tile row with as few equal columns as
# keep its own cells within SPARE_DISTANCE of a group; of the tile row counts tried, the
# one with the fewest groups
set target [expr {$::env(SPARE_DISTANCE) * $dbu}]
set first_rows [expr {max(1, int(ceil(($y_high - $y_low) / (2.0 * $target))))}]
set best {}
for {set tile_rows $first_rows} {$tile_rows < $first_rows + 3} {incr tile_rows} {
  set tile_height [expr {($y_high - $y_low) / double($tile_rows)}]
  if {$tile_height / 2 >= $target} {
    continue
  }
  set layout {}
  set count 0
  set layout_taken $taken
  for {set tile_row 0} {$tile_row < $tile_rows} {incr tile_row} {
    set y1 [expr {$y_low + $tile_row * $tile_height}]
    set y2 [expr {$y1 + $tile_height}]
    set samples [spare_samples $row_ys $sample_intervals $row_height $y1 $y2 $step]
    if {![llength $samples]} {
      continue
    }
    set reach [expr {sqrt($target ** 2 - ($tile_height / 2) ** 2)}]
    set first_columns [expr {max(1, int(ceil(($x_high - $x_low) / (2.0 * $reach))))}]
    set found 0
    for {set columns $first_columns} {$columns <= 4 * $first_columns + 20} {incr columns} {
      set tile_width [expr {($x_high - $x_low) / double($columns)}]
      set row_taken $layout_taken
      set groups {}
      set centres {}
      for {set column 0} {$column < $columns} {incr column} {
        set x1 [expr {$x_low + $column * $tile_width}]
        set point [list [expr {round($x1 + $tile_width / 2)}] [expr {($y1 + $y2) / 2}]]
        set placement [spare_place_group $point [list $x1 $y1 [expr {$x1 + $tile_width}] $y2] \
          $row_ys $row_height $legal $row_taken $widths $site_width $group_width]
        if {![llength $placement]} {
          continue
        }
        foreach {row_y places} $placement row_widths $widths {
          foreach place $places width $row_widths {
            dict lappend row_taken $row_y [list $place [expr {$place + $width}]]
          }
        }
        lappend groups $placement
        lappend centres [spare_centre $placement $widths $row_height]
      }
      if {[llength $centres] && [spare_reach $samples $centres] <= $target} {
        set found 1
        break
      }
    }
    if {!$found} {
      set layout {}
      break
    }
    set layout_taken $row_taken
    lappend layout [list $tile_row [expr {$y1 / $dbu}] [expr {$y2 / $dbu}] $columns [expr {$tile_width / $dbu}] $groups]
    incr count [llength $groups]
  }
  if {[llength $layout] && ([llength $best] == 0 || $count < [lindex $best 0])} {
    set best [list $count $tile_rows $layout]
  }
}
if {![llength $best]} {
  utl::error FLW 64 "spare_place: no grid keeps every row within $::env(SPARE_DISTANCE) um of a group"
}
lassign $best group_count tile_rows layout

# The groups: gates and tie cell held from repair, flops free for the tree builder
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [$block findNet scan_en]
if {$clock_net eq "NULL" || $scan_enable eq "NULL"} {
  utl::error FLW 65 "spare_place: no clk or scan_en net"
}
set orients [dict create]
dict for {y segments} $rows {
  dict set orients $y [lindex $segments 0 2]
}
set group 0
set centres {}
foreach tile_row $layout {
  foreach placement [lindex $tile_row 5] {
    set prefix [format "spare_g%02d" $group]
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    foreach {row_y places} $placement cells $group_rows {
      foreach {name master_name} $cells x $places {
        set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$name]
        $inst setOrient [dict get $orients $row_y]
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        if {$name eq "tie"} {
          [$inst findITerm L] connect $tie_net
          $inst setDoNotTouch 1
        } elseif {[string match flop_* $name]} {
          [$inst findITerm D] connect $tie_net
          [$inst findITerm SE] connect $scan_enable
          [$inst findITerm CLK] connect $clock_net
        } else {
          foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "INPUT"} {
              $iterm connect $tie_net
            }
          }
          $inst setDoNotTouch 1
        }
      }
    }
    $tie_net setDoNotTouch 1
    lappend centres [spare_centre $placement $widths $row_height]
    incr group
  }
}
global_connect

# The grid as built, and the largest distance from a row to a group
set samples [spare_samples $row_ys $sample_intervals $row_height $y_low $y_high $step]
set reach [expr {[spare_reach $samples $centres] / $dbu}]
set instances 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore]} {
    incr instances
  }
}
set spare_cells [expr {$group_count * $group_cells}]
foreach tile_row $layout {
  lassign $tile_row index y1 y2 columns pitch groups
  utl::info FLW 66 [format "spare grid row %d: y %.2f to %.2f um, %d columns at %.2f um, %d groups" \
    $index $y1 $y2 $columns $pitch [llength $groups]]
}
utl::info FLW 67 [format "spare grid: %d tile rows, %d groups of %d cells (flops SDFHx1 %s), %d spare cells of %d placed cells (%.2f%%)" \
  $tile_rows $group_count $group_cells $flop_vt $spare_cells $instances [expr {100.0 * $spare_cells / $instances}]]
utl::info FLW 68 [format "spare grid: largest distance from a row to a group's centre %.2f um (Euclidean)" $reach]

source $::env(SPARE_STITCH_TCL)
