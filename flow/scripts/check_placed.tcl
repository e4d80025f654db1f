# Placed database held to its constraints, macros and supplies; exits 1 on any fault
source [file dirname [info script]]/read_corner.tcl
if {[info exists ::env(EXTRA_LIBS)]} {
  foreach lib $::env(EXTRA_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(ODB)
set faults 0

# Constraints that match nothing, and unconstrained endpoints
sta::redirect_string_begin
read_sdc $::env(SDC)
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set messages [sta::redirect_string_end]
puts $messages
foreach line [split $messages "\n"] {
  if {[string match "*not found*" $line] || [string match "*unconstrained endpoint*" $line]
      || [string match "*no clock*" $line] || [string match "*combinational loop*" $line]} {
    puts "FAIL constraints: $line"
    incr faults
  }
}

# Macros inside the core, on the manufacturing grid and apart
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    puts "FAIL macro $name is not placed"
    incr faults
    continue
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "FAIL macro $name lies outside the die"
    incr faults
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    puts "FAIL macro $name is off the manufacturing grid"
    incr faults
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "FAIL macros $name and [$other getName] overlap"
      incr faults
    }
  }
  lappend macros $inst
}
puts "macros checked: [llength $macros]"

# Every supply pin on a supply net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      if {$open_supplies < 10} {
        puts "FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  puts "FAIL $open_supplies supply pins are unconnected"
  incr faults
}

# Each supply net joined to its grid
check_placement
foreach net {VDD VSS} {
  check_power_grid -net $net
}

if {$faults > 0} {
  puts "PLACED CHECK FAIL: $faults faults"
  exit 1
}
puts "PLACED CHECK PASS"
