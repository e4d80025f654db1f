# Port budgets of a routed level at one corner (CORNER), as delays against the clock at its clk pin
read_db $::env(ODB)
source flow/scripts/read_corner.tcl
if {[info exists ::env(BANK_VIEWS)]} {
  read_liberty $::env(BANK_VIEWS)/cbc_bank_$::env(CORNER).lib
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Reference of every budget: the mean clock arrival at the registers, from the sign-off's SDC library
set mean [mean_clock_arrival clk]

# Registers on port paths: those an input reaches and those that drive an output.
# The scan enable reaches every scan flop, and a clock gate's enable goes to its latch.
set registers [dict create]
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] eq "scan_en"} {
    continue
  }
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    if {![get_property $pin is_port]} {
      dict set registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
}
foreach port [all_outputs] {
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    if {![get_property $pin is_port]} {
      dict set registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
}
set arrivals {}
foreach name [dict keys $registers] {
  set register [get_cells $name]
  if {[get_property $register is_macro] || [get_property $register is_clock_gate]} {
    continue
  }
  set clock_pin [get_pins -of_objects $register -filter "is_clock == 1"]
  if {[llength $clock_pin] != 1} {
    continue
  }
  set early [get_property $clock_pin arrival_min_rise]
  set late [get_property $clock_pin arrival_max_rise]
  lappend arrivals [expr {($early + $late) / 2}]
}
if {![llength $arrivals]} {
  error "no port register has a clock arrival"
}
set first [tcl::mathfunc::min {*}$arrivals]
set last [tcl::mathfunc::max {*}$arrivals]
set offset [expr {max($last - $mean, $mean - $first)}]

# The project's port delays as the timer holds them, each with its reference pin
set resolved $::env(OUT).tmp
write_sdc $resolved
set input [open $resolved]
set lines [split [read $input] "\n"]
close $input
file delete $resolved

set design [[ord::get_db_block] getName]
set output [open $::env(OUT) w]
puts $output "# $design port budgets at $::env(CORNER), as delays against the clock at its clk pin (ps, fF)"
puts $output "#"
puts $output "# Each delay is the budget of $::env(SDC), counted from the mean clock arrival at the"
puts $output "# registers, here [format %.1f $mean] ps on the routed layout with its extracted parasitics."
puts $output "# The [llength $arrivals] registers on port paths are clocked from [format %.1f $first] to [format %.1f $last] ps,"
puts $output "# a skew of [format %.1f [expr {$last - $first}]] ps, and at most [format %.1f $offset] ps from that mean."
puts $output "set_units -time ps -capacitance fF"

# Reference pins are replaced by the mean arrival: added for inputs, taken off for outputs
set delay_line {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{([^\}]+)\}\] -(min|max) -add_delay }
append delay_line {-reference_pin \[get_pins \{[^\}]+\}\] (\[get_ports \{[^\}]+\}\])$}
set count 0
foreach line $lines {
  if {[string match "create_clock *" $line]} {
    puts $output $line
    continue
  }
  if {![string match "set_*put_delay *" $line]} {
    continue
  }
  if {![regexp $delay_line $line -> direction value clock side ports]} {
    error "unexpected port delay: $line"
  }
  set delay [expr {$direction eq "input" ? $value + $mean : $value - $mean}]
  puts $output "set_${direction}_delay [format %.2f $delay] -clock $clock -$side -add_delay $ports"
  incr count
}
close $output
if {!$count} {
  error "$::env(SDC) holds no port delay"
}
puts "budgets: $count port delays, mean arrival [format %.1f $mean] ps, port registers [format %.1f $first] to [format %.1f $last] ps"
