# One mode's constraints as resolved on the routed layout at one corner (CORNER), for readers without the sign-off's SDC library
read_db $::env(ODB)
source flow/scripts/read_corner.tcl
if {[info exists ::env(BANK_VIEWS)]} {
  read_liberty $::env(BANK_VIEWS)/cbc_bank_$::env(CORNER).lib
}

# Project constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# The port delays come out with the register that at_mean_arrival chose as their reference pin
set resolved $::env(OUT).tmp
write_sdc $resolved
set input [open $resolved]
set text [read $input]
close $input
file delete $resolved

# write_sdc states no units, and every number in it is in ps and fF
set output [open $::env(OUT) w]
puts $output "# [[ord::get_db_block] getName]: $::env(SDC) as resolved on the routed layout at $::env(CORNER)"
puts $output "set_units -time ps -capacitance fF"
puts -nonewline $output $text
close $output

# Slack for the read-back check
set figures [open $::env(FIGURES) w]
puts $figures "wns [format %.2f [worst_slack -max]]"
puts $figures "tns [format %.2f [total_negative_slack -max]]"
puts $figures "hold [format %.2f [worst_slack -min]]"
puts $figures "hold_tns [format %.2f [total_negative_slack -min]]"
close $figures
