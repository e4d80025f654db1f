# Stacked supply vias of a database against the cut rules they were drawn for
#
# Fails on a V6 or V7 cut closer than 45 nm to another, a V8 cut closer than 57 nm, an M7
# supply shape over 0.64 um across, a V6 cut not exactly as wide as its M7, or a stack
# from M6 to M9 with fewer cuts than STACK_CUTS on V6 or V7 (default 80).

read_db $::env(ODB)
set block [ord::get_db_block]
set minimum_cuts [expr {[info exists ::env(STACK_CUTS)] ? $::env(STACK_CUTS) : 80}]
set spacing {V6 45 V7 45 V8 57}
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  array unset cuts
  array unset stack_cuts
  set wide 0
  set unflushed 0

  # M9 straps of the net, to tell which stack a cut belongs to
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} { lappend straps [list [$box xMin] [$box xMax]] }
    }
  }

  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        if {[[$box getTechLayer] getName] eq "M7" && [$box getDX] > 640} { incr wide }
        continue
      }
      set row [expr {([$box yMin] + [$box yMax]) / 2}]
      set m7 {}
      set v6 {}
      foreach shape [$box getViaBoxes] {
        set layer [[$shape getTechLayer] getName]
        set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {$layer eq "M7"} {
          lappend m7 $rect
          if {[$shape getDX] > 640} { incr wide }
        }
        if {[dict exists $spacing $layer]} { lappend cuts($layer) $rect }
        if {$layer eq "V6"} { lappend v6 $rect }
        if {$layer in {V6 V7}} {
          set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
          foreach strap $straps {
            lassign $strap x0 x1
            if {$x >= $x0 && $x <= $x1} {
              incr stack_cuts($layer,$x0,$row)
              break
            }
          }
        }
      }
      foreach cut $v6 {
        set flush 0
        foreach metal $m7 {
          if {[lindex $metal 0] == [lindex $cut 0] && [lindex $metal 2] == [lindex $cut 2]} { set flush 1 }
        }
        if {!$flush} { incr unflushed }
      }
    }
  }

  # cut spacing by layer, in bins of 1 um
  foreach {layer space} $spacing {
    if {![info exists cuts($layer)]} { fail "$net_name: no $layer cuts"; continue }
    array unset bins
    foreach cut $cuts($layer) { lappend bins([expr {[lindex $cut 0] / 1000}],[expr {[lindex $cut 1] / 1000}]) $cut }
    set close 0
    foreach cut $cuts($layer) {
      lassign $cut x0 y0 x1 y1
      set bx [expr {$x0 / 1000}]
      set by [expr {$y0 / 1000}]
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          if {![info exists bins([expr {$bx + $dx}],[expr {$by + $dy}])]} { continue }
          foreach other $bins([expr {$bx + $dx}],[expr {$by + $dy}]) {
            if {$other eq $cut} { continue }
            lassign $other a0 b0 a1 b1
            set gap_x [expr {max($a0 - $x1, $x0 - $a1, 0)}]
            set gap_y [expr {max($b0 - $y1, $y0 - $b1, 0)}]
            if {$gap_x * $gap_x + $gap_y * $gap_y < $space * $space} { incr close }
          }
        }
      }
    }
    puts "$net_name $layer: [llength $cuts($layer)] cuts, [expr {$close / 2}] pairs closer than $space nm"
    if {$close > 0} { fail "$net_name: $layer cuts closer than $space nm" }
  }

  # cuts per stack, keyed by strap and the via's centre row
  array unset per_stack
  foreach key [array names stack_cuts] {
    lassign [split $key ,] layer strap row
    set site $strap,$row
    dict set per_stack($site) $layer $stack_cuts($key)
  }
  set stacks [array size per_stack]
  set thin 0
  foreach site [array names per_stack] {
    foreach layer {V6 V7} {
      set count [expr {[dict exists $per_stack($site) $layer] ? [dict get $per_stack($site) $layer] : 0}]
      if {$count < $minimum_cuts} { incr thin; break }
    }
  }
  puts "$net_name: $stacks stacks, $thin with fewer than $minimum_cuts cuts on V6 or V7, $wide M7 shapes over 0.64 um, $unflushed V6 cuts narrower than their M7"
  if {$stacks == 0} { fail "$net_name: no stacks" }
  if {$thin > 0} { fail "$net_name: $thin stacks with fewer than $minimum_cuts cuts" }
  if {$wide > 0} { fail "$net_name: $wide M7 shapes over 0.64 um" }
  if {$unflushed > 0} { fail "$net_name: $unflushed V6 cuts narrower than their M7" }
}

if {$failures > 0} {
  puts "power stacks: $failures failures"
  exit 1
}
puts "power stacks: clean"
