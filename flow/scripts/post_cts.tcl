# SRAM clock pins on the register tree, then timing repair against the built tree
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Leaf buffers of the free tree, behind no clock gate, that drive register clock pins
set leaves {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach sink [$net getITerms] {
    set inst [$sink getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$sink getMTerm] getName] eq "CLK"} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [lsearch -exact $leaves [$driver getInst]] < 0} {
        lappend leaves [$driver getInst]
      }
    } elseif {[string match BUF* $master] && [[$sink getMTerm] getName] eq "A"} {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}
if {![llength $leaves]} {
  error "post_cts: no leaf buffers in the clock tree"
}

# Each SRAM's clock, through its gate where it has one, gets a copy of the
# nearest leaf buffer, fed from that buffer's input, so that its clock arrives
# with the registers' and the leaf keeps its load
foreach entry $::sram_clock_pins {
  lassign $entry name owner pin_name
  set clock_pin [[$block findInst $owner] findITerm $pin_name]
  lassign [centre [$clock_pin getBBox]] pin_x pin_y
  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign [centre [$leaf getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set base [string map {. _} [lindex [split $name .] 0]]
  set buffer [odb::dbInst_create $block [$nearest getMaster] ${base}_clock_buffer]
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  set net [odb::dbNet_create $block ${base}_clock]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
  lassign [centre [$nearest getBBox]] x y
  $buffer setLocation [expr {($x + $pin_x) / 2}] [expr {($y + $pin_y) / 2}]
  $buffer setPlacementStatus PLACED
  puts "post_cts: $owner/$pin_name beside [$nearest getName] ([[$nearest getMaster] getName]),\
    [format %.1f [expr {$best / double($dbu)}]] um away, for $name"
}
global_connect
detailed_placement

# Port budgets against the mean arrival of the built tree
set ::clock_tree_built 1
source $::env(BANK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
