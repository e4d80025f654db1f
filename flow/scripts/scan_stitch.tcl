# Two scan chains, stitched by location after a first placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

global_placement -density $::env(PLACE_DENSITY)

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A net for an output that has none yet
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# The net of a port, freed of the tie cell that drove it in the RTL
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[centre $inst]]
  }
}

# The flops split into a west and an east chain of equal length. Each chain
# runs north along its west half and comes back south along its east half, so
# that it starts and ends near the pins on the south edge.
set band [expr {int(5.4 * $dbu)}]
set by_x [lsort -integer -index 1 $flops]
set half [expr {[llength $by_x] / 2}]
set chains [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]]

for {set chain 0} {$chain < 2} {incr chain} {
  set members [lindex $chains $chain]
  set middle [expr {[llength $members] / 2}]
  set up {}
  foreach flop [lrange $members 0 [expr {$middle - 1}]] {
    lassign $flop inst x y
    lappend up [list $inst [expr {$y / $band}] [expr {($y / $band) % 2 ? -$x : $x}]]
  }
  set down {}
  foreach flop [lrange $members $middle end] {
    lassign $flop inst x y
    lappend down [list $inst [expr {-($y / $band)}] [expr {($y / $band) % 2 ? -$x : $x}]]
  }
  set order {}
  foreach group [list $up $down] {
    foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $group]] {
      lappend order [lindex $entry 0]
    }
  }

  # scan_in -> SI ... QN -> SI ... QN -> scan_out
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [output_net $inst QN]
  }

  # The tie cell of the RTL goes where it served only the port
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$out_port getNet]
  $out_port disconnect
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set ties {}
    set others 0
    foreach iterm [$old_net getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      } else {
        incr others
      }
    }
    if {$others == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old_net
    }
  }
  $out_port connect $previous
  puts "scan_stitch: chain $chain has [llength $order] flops"
}
