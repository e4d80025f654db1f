# Hand-off constraints read back alone at one corner (CORNER), in a session without the sign-off's SDC library
set input [open $::env(SDC)]
set text [read $input]
close $input

# A file that sources another, or calls the library's procedures, is not self-contained
foreach pattern {{^\s*source\M} {/opt/signoff} {\m(at_mean_arrival|mean_clock_arrival)\M}} {
  foreach line [split $text "\n"] {
    if {[string match "#*" [string trimleft $line]]} {
      continue
    }
    if {[regexp -- $pattern $line]} {
      error "$::env(SDC): not self-contained: $line"
    }
  }
}

read_db $::env(ODB)
source flow/scripts/read_corner.tcl
if {[info exists ::env(BANK_VIEWS)]} {
  read_liberty $::env(BANK_VIEWS)/cbc_bank_$::env(CORNER).lib
}

# A line that names nothing, or that the timer refuses, only warns
utl::teeStringBegin
read_sdc $::env(SDC)
set messages [utl::teeStringEnd]
if {[regexp {\[(WARNING|ERROR) [^\n]*} $messages message]} {
  error "$::env(SDC): $message"
}
read_spef $::env(SPEF)

set measured [dict create wns [worst_slack -max] tns [total_negative_slack -max] \
  hold [worst_slack -min] hold_tns [total_negative_slack -min]]
dict for {name value} $measured {
  puts "$name [format %.2f $value]"
}

# With FIGURES, the slack must be the writing session's, within the rounding of both files
if {[info exists ::env(FIGURES)] && $::env(FIGURES) ne ""} {
  set input [open $::env(FIGURES)]
  set expected [read $input]
  close $input
  if {[dict size $expected] != 4} {
    error "$::env(FIGURES): expected four figures, got: $expected"
  }
  dict for {name value} $expected {
    set difference [expr {abs([dict get $measured $name] - $value)}]
    if {$difference > 0.05} {
      error "$::env(SDC): $name reads [format %.2f [dict get $measured $name]] ps, the project's constraints gave $value ps"
    }
  }
}
puts "SDC CHECK PASS $::env(SDC)"
