# Flat timing of a level with every partition inside it, one mode (SDC) and one corner (CORNER) per session
source flow/scripts/read_corner.tcl

# Physical views, so that the netlists link down to the cells
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef

# Final netlists, the partitions' first, linked as one design
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design -hier $::env(TOP)

# Parasitics: each partition's own, under its instance, then the level's
proc read_parasitics {} {
  foreach {instance spef} $::env(PARTITION_SPEF) {
    read_spef -path $instance $spef
  }
  read_spef $::env(SPEF)
}
read_parasitics

# Constraints of the level, as sign-off reads them: after the parasitics, so that the port
# budgets count from the register at the mean arrival of the extracted clock tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The SRAM has a typical view only. The partition's constraints derate it by 10%,
# and a level above that holds no SRAM of its own has no such line, so it is set here.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# A load set after the parasitics counts only once they are read again
read_parasitics

# The register that the port budgets count from, for the record
set budget_reference [at_mean_arrival clk]
set at [lsearch -exact $budget_reference -reference_pin]
set reference_name [expr {$at < 0 ? "the clock's edge" : [get_full_name [lindex $budget_reference $at+1]]}]

# Results
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set hold [worst_slack -min]
set hold_tns [total_negative_slack -min]
set report [open $::env(REPORT) w]
puts $report "level $::env(TOP) mode $::env(MODE) corner $::env(CORNER)"
puts $report "period [format %.1f [get_property [get_clocks clk] period]] ps"
puts $report "wns [format %.1f $wns] ps"
puts $report "tns [format %.1f $tns] ps"
puts $report "hold [format %.1f $hold] ps"
puts $report "hold_tns [format %.1f $hold_tns] ps"
puts $report "port budgets from $reference_name"

# Clock arrival (late, rising) at the registers on each side of every partition port
puts $report "port_registers"
foreach instance [dict keys $::env(PARTITION_SPEF)] {
  foreach pin [get_pins $instance/*] {
    set port [get_property $pin name]
    if {$port in {clk scan_en}} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      set sides [list inside [get_fanout -from $pin -endpoints_only -flat] \
        outside [get_fanin -to $pin -startpoints_only -flat]]
    } else {
      set sides [list inside [get_fanin -to $pin -startpoints_only -flat] \
        outside [get_fanout -from $pin -endpoints_only -flat]]
    }
    foreach {side pins} $sides {
      foreach register_pin $pins {
        if {[get_property $register_pin is_port]} {
          continue
        }
        set register [get_cells -of_objects $register_pin]
        # A clock gate's enable is timed to its latch, which is no port register
        if {[string match ICG* [get_property $register ref_name]]} {
          continue
        }
        set clock_pin [get_pins -of_objects $register -filter "is_clock == 1"]
        if {[llength $clock_pin] != 1} {
          continue
        }
        set arrival [get_property [lindex $clock_pin 0] arrival_max_rise]
        puts $report "[get_full_name $pin] $side [get_full_name $register] [format %.1f $arrival]"
      }
    }
  }
}
puts $report "end port_registers"
close $report

report_checks -path_delay max -group_path_count 5 -format end >> $::env(REPORT)
report_checks -path_delay min -group_path_count 5 -format end >> $::env(REPORT)
report_checks -path_delay max -group_path_count 1 >> $::env(REPORT)
report_checks -path_delay min -group_path_count 1 >> $::env(REPORT)
report_parasitic_annotation >> $::env(REPORT)

# Failing endpoints by class, when asked for
if {[info exists ::env(CLASSES)]} {
  source flow/scripts/timing_classes.tcl
}

set result [expr {$wns >= 0 && $hold >= 0 ? "PASS" : "FAIL"}]
puts "FLAT TIMING $result $::env(TOP) $::env(MODE) $::env(CORNER): wns [format %.1f $wns] tns [format %.1f $tns] hold [format %.1f $hold] ps"
if {$result ne "PASS"} {
  exit 1
}
