# Failing endpoints by class, appended to CLASSES: where each failing path starts and ends
# (a south-edge port group, a partition, this level's own registers), with its count, worst
# slack and worst path. Sourced by a timing report once its design, constraints and
# parasitics are read. MODE names the mode; every path of the shift mode is one class.

proc timing_class_side {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    foreach {pattern group} {req_* request ret_* return fill_* fill pf_* prefetch rst_n reset scan_* scan} {
      if {[string match $pattern $name]} {
        return "port $group"
      }
    }
    return "port other"
  }
  if {[regexp {^(u_bank[0-9]+)/} $name]} {
    return partition
  }
  return level
}

proc timing_class {mode start end} {
  if {$mode eq "shift"} {
    return "shift"
  }
  set from [timing_class_side $start]
  set to [timing_class_side $end]
  if {[string match "port *" $from]} {
    return "[lindex $from 1] in"
  }
  if {[string match "port *" $to]} {
    return "[lindex $to 1] out"
  }
  if {$from eq "partition" && $to eq "partition"} {
    if {[lindex [split [get_full_name $start] /] 0] eq [lindex [split [get_full_name $end] /] 0]} {
      return "partition internal"
    }
    return "partition to partition"
  }
  if {$from eq "partition"} {
    return "partition to level"
  }
  if {$to eq "partition"} {
    return "level to partition"
  }
  return "level internal"
}

proc timing_classes {channel check} {
  set min_max [expr {$check eq "setup" ? "max" : "min"}]
  set ends [find_timing_paths -path_delay $min_max -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 \
    -sort_by_slack]
  set classes {}
  foreach path_end $ends {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set slack [get_property $path_end slack]
    set class [timing_class $::env(MODE) $start $end]
    if {![dict exists $classes $class]} {
      dict set classes $class [list 0 $slack "[get_full_name $start] -> [get_full_name $end]"]
    }
    dict set classes $class [lreplace [dict get $classes $class] 0 0 [expr {[lindex [dict get $classes $class] 0] + 1}]]
  }
  puts $channel "$check failing endpoints: [llength $ends]"
  dict for {class figures} $classes {
    lassign $figures count worst path
    puts $channel [format "  %-24s %6d endpoints, worst %8.1f ps: %s" $class $count $worst $path]
  }
}

set classes_channel [open $::env(CLASSES) w]
puts $classes_channel "mode $::env(MODE) corner $::env(CORNER) wns [format %.1f [worst_slack -max]] hold [format %.1f [worst_slack -min]] ps"
timing_classes $classes_channel setup
timing_classes $classes_channel hold
close $classes_channel
