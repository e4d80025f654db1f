# Sixteen scan chains, stitched by location after a first placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# All pins are fixed, so the flow's own placement of this step does not run.
global_placement -density $::env(PLACE_DENSITY)

proc centre {box} {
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

# Scan flops by name first, so that equal places keep one order in every run
set names {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend names [$inst getName]
  }
}
set flops {}
foreach name [lsort $names] {
  set inst [$block findInst $name]
  lappend flops [list $inst {*}[centre [$inst getBBox]]]
}

# Slices: four columns of equal count from west to east, each split at its median
# height into the half beside the north partition and the half beside the south one,
# and each half again into a west and an east slice for the partition's two chains.
proc split_equal {items parts} {
  set result {}
  set size [llength $items]
  for {set part 0} {$part < $parts} {incr part} {
    lappend result [lrange $items [expr {$part * $size / $parts}] [expr {($part + 1) * $size / $parts - 1}]]
  }
  return $result
}
set slices [dict create]
set column 0
foreach column_flops [split_equal [lsort -integer -index 1 $flops] 4] {
  lassign [split_equal [lsort -integer -decreasing -index 2 $column_flops] 2] north south
  foreach bank [list $column [expr {$column + 4}]] half [list $north $south] {
    lassign [split_equal [lsort -integer -index 1 $half] 2] west east
    dict set slices [expr {2 * $bank}] $west
    dict set slices [expr {2 * $bank + 1}] $east
  }
  incr column
}

# Within a slice the chain runs in rows of 5.4 um, turning at each row, from the side
# away from its partition towards the partition's pin edge.
set row [expr {int(5.4 * $dbu)}]
set clock_net [[$block findBTerm clk] getNet]
set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
for {set chain 0} {$chain < 16} {incr chain} {
  set bank [expr {$chain / 2}]
  set bank_pin [[$block findInst u_bank$bank] findITerm "scan_in\[[expr {$chain % 2}]\]"]
  set towards_north [expr {$bank < 4}]
  set keyed {}
  foreach flop [dict get $slices $chain] {
    lassign $flop inst x y
    set band [expr {$y / $row}]
    set key [expr {$towards_north ? $band : -$band}]
    lappend keyed [list $inst $key [expr {$band % 2 ? -$x : $x}]]
  }
  set order [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $entry 0}]

  # scan_in -> SI ... QN -> SI ... QN -> lockup latch -> partition
  set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {[$bank_pin getNet] ne $port_net} {
    utl::error FLW 21 "u_bank$bank/scan_in\[[expr {$chain % 2}]\] is not on the net of scan_in\[$chain\]"
  }
  $bank_pin disconnect
  set previous $port_net
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [output_net $inst QN]
  }

  # The latch is open while the clock is low, so the partition's first flop, clocked by its
  # own tree, takes at its next rising edge what the top's last flop launched at the previous
  # one, however late the partition's clock arrives within half a period.
  set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm D] connect $previous
  set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
  [$latch findITerm Q] connect $latch_net
  $bank_pin connect $latch_net
  lassign [centre [$bank_pin getBBox]] pin_x pin_y
  set offset [expr {$towards_north ? -2 * $dbu : 2 * $dbu}]
  $latch setLocation $pin_x [expr {$pin_y + $offset}]
  $latch setPlacementStatus PLACED
  utl::info FLW 20 "chain $chain: scan_in\[$chain\], [llength $order] flops, scan_lockup_$chain, u_bank$bank/scan_in\[[expr {$chain % 2}]\]"
}
