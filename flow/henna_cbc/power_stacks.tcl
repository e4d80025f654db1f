# Stacked vias from M6 to M9 with full cut arrays
#
# Each stack stands where an M9 strap crosses an M6 strap or partition pin of its own net.
# The grid's own stacks had one cut on V7, since an M7 landing may be at most 0.64 um
# across, and a V6 cut must be as wide as the M7 above it. So each stack here has 20 M7
# landings of minimum width at a 78 nm pitch (V6 and V7 want 45 nm between cuts), each
# with a column of 4 cuts on V6 and V7, and an M8 landing as wide as the M9 strap with
# 14 x 2 V8 cuts at 114 nm: about 0.4 ohm a stack against 11.

# The flow sources this inside a procedure, so the procedures below share these globally.
set ::block [ord::get_db_block]
set ::tech [ord::get_db_tech]
set ::dbu [$::block getDbUnitsPerMicron]
set block $::block
set tech $::tech

proc stack_via {name shapes} {
  set via [$::block findVia $name]
  if {$via ne "NULL"} { return $via }
  set via [odb::dbVia_create $::block $name]
  foreach {layer x0 y0 x1 y1} $shapes {
    odb::dbBox_create $via [$::tech findLayer $layer] $x0 $y0 $x1 $y1
  }
  return $via
}

proc cut_array {layer columns rows pitch size x0 y0} {
  set shapes {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {$x0 + $column * $pitch}]
      set y [expr {$y0 + $row * $pitch}]
      lappend shapes $layer $x $y [expr {$x + $size}] [expr {$y + $size}]
    }
  }
  return $shapes
}

# via masters, in dbu about the landing's centre
proc dbu {microns} { expr {round($microns * $::dbu)} }
set landing_x [dbu 0.016]
set strap_y [dbu 0.144]
set strap_x [dbu 0.8]
set via67 [stack_via stack_m6_m7 [concat \
  [list M6 -$landing_x -$strap_y $landing_x $strap_y] \
  [cut_array V6 1 4 [dbu 0.078] [dbu 0.032] -$landing_x [dbu -0.133]] \
  [list M7 -$landing_x -$strap_y $landing_x $strap_y]]]
set via78 [stack_via stack_m7_m8 [concat \
  [list M7 -$landing_x -$strap_y $landing_x $strap_y] \
  [cut_array V7 1 4 [dbu 0.078] [dbu 0.032] -$landing_x [dbu -0.133]] \
  [list M8 -$landing_x -$strap_y $landing_x $strap_y]]]
set via89 [stack_via stack_m8_m9 [concat \
  [list M8 -$strap_x -$strap_y $strap_x $strap_y] \
  [cut_array V8 14 2 [dbu 0.114] [dbu 0.04] [dbu -0.761] [dbu -0.077]] \
  [list M9 -$strap_x -$strap_y $strap_x $strap_y]]]
set landings 20
set landing_pitch [dbu 0.078]
set first_landing [expr {-($landings - 1) * $landing_pitch / 2}]
set clearance [dbu 0.5]

# M8 shapes of both nets, which an M8 landing must join whole or keep clear of
set m8_shapes {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} { continue }
      lappend m8_shapes [list $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]

  # M9 straps and M6 shapes of the net
  set m9 {}
  set m6 {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} { continue }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M9"} { lappend m9 [list [$box xMin] [$box xMax]] }
      if {$layer eq "M6"} { lappend m6 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cbc_bank"} { continue }
    set transform [$inst getTransform]
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getName] ne $net_name} { continue }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] ne "M6"} { continue }
          set rect [$box getBox]
          $transform apply $rect
          lappend m6 [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
    }
  }

  set swire [odb::dbSWire_create $net ROUTED]
  set stacks 0
  set joined 0
  set skipped 0
  foreach strap $m9 {
    lassign $strap x0 x1
    set x [expr {($x0 + $x1) / 2}]
    foreach shape $m6 {
      lassign $shape a0 b0 a1 b1
      if {$a0 > $x0 || $a1 < $x1 || $b1 - $b0 != 2 * $strap_y} { continue }
      set y [expr {($b0 + $b1) / 2}]

      # The M8 landing either lies inside an M8 strap of its own net or keeps clear of all M8.
      set in_strap 0
      set near_other 0
      foreach other $m8_shapes {
        lassign $other other_net c0 d0 c1 d1
        if {$c1 <= $x0 - $clearance || $c0 >= $x1 + $clearance || $d1 <= $b0 - $clearance || $d0 >= $b1 + $clearance} { continue }
        if {$other_net eq $net_name && $c0 <= $x0 && $c1 >= $x1 && $d0 <= $b0 && $d1 >= $b1} {
          set in_strap 1
        } else {
          set near_other 1
        }
      }
      if {$near_other} { incr skipped; continue }

      for {set landing 0} {$landing < $landings} {incr landing} {
        set column [expr {$x + $first_landing + $landing * $landing_pitch}]
        odb::dbSBox_create $swire $via67 $column $y STRIPE
        odb::dbSBox_create $swire $via78 $column $y STRIPE
      }
      if {$in_strap} {
        incr joined
      } else {
        odb::dbSBox_create $swire [$tech findLayer M8] $x0 $b0 $x1 $b1 STRIPE
        odb::dbSBox_create $swire $via89 $x $y STRIPE
      }
      incr stacks
    }
  }
  puts "power stacks $net_name: $stacks stacks, $joined of them landing in an M8 strap, $skipped crossings left out near other M8"
}
