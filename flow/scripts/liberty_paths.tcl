# Flat timing of chosen port paths at one corner (CORNER), in the terms of the level's timing view.
# With CONTEXT, the hold paths from the partitions' outputs into the top's registers instead: with
# the partitions by their view (ODB), or flat with their own netlists and parasitics (NETLISTS).
if {[info exists ::env(NETLISTS)]} {
  source flow/scripts/read_corner.tcl
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
  foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
  }
  link_design -hier $::env(TOP)
} else {
  read_db $::env(ODB)
  source flow/scripts/read_corner.tcl
  if {[info exists ::env(BANK_VIEWS)]} {
    read_liberty $::env(BANK_VIEWS)/cbc_bank_$::env(CORNER).lib
  }
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(NETLISTS)]} {
  # The SRAM derate of the partition's constraints, which the top's do not hold
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
  foreach {instance spef} $::env(PARTITION_SPEF) {
    read_spef -path $instance $spef
  }
}
read_spef $::env(SPEF)

# Partition outputs into the top's registers: the earliest arrival at the register, for each edge
# at the pin and each edge at the register's input, so that both sessions time the same path
# (the worst hold path of a pair can end on either edge, as the register's hold times differ).
# The flat session takes the pins and registers of the view session's table.
if {[info exists ::env(CONTEXT)]} {
  set pairs {}
  if {[info exists ::env(NETLISTS)]} {
    set source [open $::env(CONTEXT)]
    set seen {}
    foreach line [split [read $source] \n] {
      if {[llength $line] == 6 && [lindex $line 0] ne "#"} {
        set pair [lrange $line 1 3]
        if {![dict exists $seen $pair]} {
          dict set seen $pair 1
          lappend pairs {*}$pair
        }
      }
    }
    close $source
  } else {
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == cbc_bank"]] {
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      foreach edge {rise fall} {
        set path [lindex [find_timing_paths -${edge}_through $pin -path_delay min] 0]
        if {$path eq ""} {
          continue
        }
        set endpoint [get_property $path endpoint]
        if {![get_property $endpoint is_port]} {
          lappend pairs [get_full_name $pin] $edge [get_full_name $endpoint]
        }
      }
    }
  }
  set table [open $::env(TABLE) w]
  puts $table "# corner pin edge register register_edge ps"
  foreach {pin edge endpoint} $pairs {
    set found 0
    foreach end_edge {rise fall} {
      set path [lindex [find_timing_paths -${edge}_through [get_pins $pin] -${end_edge}_to [get_pins $endpoint] \
        -path_delay min] 0]
      if {$path ne ""} {
        incr found
        puts $table "$::env(CORNER) $pin $edge $endpoint $end_edge [format %.2f [get_property $path arrival]]"
      }
    }
    if {!$found} {
      error "no hold path through $pin ($edge) to $endpoint"
    }
  }
  close $table
  exit
}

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
