# Flat timing of chosen port paths at one corner (CORNER), in the terms of the level's timing view
read_db $::env(ODB)
source flow/scripts/read_corner.tcl
if {[info exists ::env(BANK_VIEWS)]} {
  read_liberty $::env(BANK_VIEWS)/cbc_bank_$::env(CORNER).lib
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
write_sdc $::env(CONSTRAINTS)

# A timing view carries no clock uncertainty, since the level above adds its own
set_clock_uncertainty 0 [get_clocks clk]
set period [get_property [get_clocks clk] period]

# The chosen ports, and the data input and data output with the least setup slack
set ports [get_ports $::env(PORTS)]
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match scan_* [get_name $port]]} {
    lappend data_inputs $port
  }
}
set data_outputs {}
foreach port [all_outputs] {
  if {![string match scan_* [get_name $port]]} {
    lappend data_outputs $port
  }
}
foreach {option objects property} [list -from $data_inputs startpoint -to $data_outputs endpoint] {
  set worst [get_property [lindex [find_timing_paths $option $objects -path_delay max] 0] $property]
  if {[get_full_name $worst] ni [lmap port $ports {get_full_name $port}]} {
    lappend ports [get_ports [get_full_name $worst]]
  }
}

set table [open $::env(TABLE) w]
puts $table "# corner port check edge ps"
foreach port $ports {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    if {[get_property $port direction] eq "input"} {
      # Setup is the data delay from the pin plus the register's setup, less the early capture clock
      set path [lindex [find_timing_paths -${edge}_from $port -path_delay max] 0]
      if {$path ne ""} {
        set start [get_property [lindex [get_property $path points] 0] arrival]
        set value [expr {[get_property $path arrival] - $start - ([get_property $path required] - $period)}]
        puts $table "$::env(CORNER) $name setup $edge [format %.2f $value]"
      }
      # Hold is the register's hold plus the late capture clock, less the data delay
      set path [lindex [find_timing_paths -${edge}_from $port -path_delay min] 0]
      if {$path ne ""} {
        set start [get_property [lindex [get_property $path points] 0] arrival]
        set value [expr {[get_property $path required] - ([get_property $path arrival] - $start)}]
        puts $table "$::env(CORNER) $name hold $edge [format %.2f $value]"
      }
    } else {
      foreach {side check} {max late min early} {
        set path [lindex [find_timing_paths -${edge}_to $port -path_delay $side] 0]
        if {$path ne ""} {
          puts $table "$::env(CORNER) $name $check $edge [format %.2f [get_property $path arrival]]"
        }
      }
    }
  }
}
close $table
