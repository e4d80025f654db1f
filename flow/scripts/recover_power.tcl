# Power recovery with the wires in the timer, sourced by a flow step. Each buffer and
# inverter of the signal nets steps down one drive size (RECOVER_KINDS has size), and each
# logic cell one threshold, SLVT to LVT and LVT to RVT (RECOVER_KINDS has vt), only where
# every path through it keeps at least RECOVER_MARGIN ps of setup slack afterwards and its
# hold slack stays at or above RECOVER_HOLD ps. A cell whose paths have less is left as it
# is, so paths under the margin are not touched. Registers, clock gates, clock buffers,
# spare cells and dont_touch cells stay; cells of paths to output ports keep a larger
# margin. RECOVER_PASSES rounds (default 2); the moves are counted in RECOVER_REPORT.

set recover_margin $::env(RECOVER_MARGIN)
set recover_kinds [expr {[info exists ::env(RECOVER_KINDS)] ? $::env(RECOVER_KINDS) : "size vt"}]
set recover_passes [expr {[info exists ::env(RECOVER_PASSES)] ? $::env(RECOVER_PASSES) : 2}]
set recover_hold [expr {[info exists ::env(RECOVER_HOLD)] ? $::env(RECOVER_HOLD) : 0}]
set recover_block [ord::get_db_block]

# Cells that may be used: the flow's dont-use patterns are barred
set ::recover_barred {}
foreach pattern $::env(DONT_USE_CELLS) {
  foreach cell [get_lib_cells -quiet */$pattern] {
    dict set ::recover_barred [get_name $cell] 1
  }
}
proc recover_cell_ok {name} {
  expr {![dict exists $::recover_barred $name] && [llength [get_lib_cells -quiet */$name]] > 0}
}

# Next smaller drive of a buffer or inverter, or "" where there is none
proc recover_smaller {master} {
  if {![regexp {^(BUF|INV)x(\d+)(f?)_ASAP7_75t_(R|L|SL)$} $master -> kind size fast vt]} {
    return ""
  }
  set best ""
  set best_size 0
  foreach cell [get_lib_cells -quiet */${kind}x*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    if {![regexp "^${kind}x(\\d+)(f?)_ASAP7_75t_$vt\$" $name -> other other_fast]} continue
    if {$other >= $size || $other <= $best_size || ![recover_cell_ok $name]} continue
    set best $name
    set best_size $other
  }
  return $best
}

# Next higher threshold of a logic cell, or ""
proc recover_slower {master} {
  if {[regexp {^(.*)_ASAP7_75t_SL$} $master -> base]} {
    set name ${base}_ASAP7_75t_L
  } elseif {[regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
    set name ${base}_ASAP7_75t_R
  } else {
    return ""
  }
  expr {[recover_cell_ok $name] ? $name : ""}
}

# Worst setup and hold slack over the pins of an instance, in ps
proc recover_slacks {inst} {
  set setup 1e9
  set hold 1e9
  foreach pin [get_pins -quiet -of_objects $inst] {
    set s [get_property $pin slack_max]
    if {$s ne "" && $s < $setup} { set setup $s }
    set h [get_property $pin slack_min]
    if {$h ne "" && $h < $hold} { set hold $h }
  }
  list $setup $hold
}

# Cells on paths to an output port need RECOVER_OUTPUT_MARGIN ps (default 100): the port
# budgets are counted against the tree's mean arrival in this session, while the flat run
# across both levels counts them from registers inside the partitions, which leaves output
# paths tighter there. A trial that took such paths down to 40 ps here read -31 ps flat at
# the prefetch outputs. Input paths read looser flat than here.
set recover_output_margin [expr {[info exists ::env(RECOVER_OUTPUT_MARGIN)] ? $::env(RECOVER_OUTPUT_MARGIN) : 100}]
set ::recover_port_cells {}
foreach cell [get_fanin -to [all_outputs] -flat -only_cells] {
  set name [get_full_name $cell]
  if {$name eq ""} continue
  dict set ::recover_port_cells [[sta::sta_to_db_inst $cell] getName] 1
}
puts "recover_power: [dict size $::recover_port_cells] cells on paths to output ports, which keep $recover_output_margin ps"

# Candidates: cells of the signal nets. The flow sources a hook inside a procedure, so what
# the procedures share is global.
set ::recover_skip {SDFH* DFF* DHL* DLL* ICG* TIE* TAP* FILLER* DECAP* fakeram* cbc_bank}
proc recover_candidates {block} {
  set list {}
  foreach dbinst [$block getInsts] {
    set master [[$dbinst getMaster] getName]
    set name [$dbinst getName]
    if {[$dbinst isDoNotTouch] || [string match spare_* $name]} continue
    set skip 0
    foreach pattern $::recover_skip {
      if {[string match $pattern $master]} { set skip 1; break }
    }
    if {$skip} continue
    set clocked 0
    foreach iterm [$dbinst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clocked 1; break }
    }
    if {$clocked} continue
    lappend list $name
  }
  return $list
}

set recover_resized 0
set recover_swapped 0
set recover_tried 0
set recover_counts {}
for {set pass 1} {$pass <= $recover_passes} {incr pass} {
  set changed 0
  foreach name [recover_candidates $recover_block] {
    set inst [get_cells $name]
    set master [get_property $inst ref_name]
    set out [get_pins -quiet -of_objects $inst -filter "direction==output"]
    if {[llength $out] != 1} continue
    set setup [get_property $out slack_max]
    set margin [expr {[dict exists $::recover_port_cells $name] ? $recover_output_margin : $recover_margin}]
    if {$setup eq "" || $setup < $margin + 2} continue
    set target ""
    if {"size" in $recover_kinds} {
      set target [recover_smaller $master]
      set kind size
    }
    if {$target eq "" && "vt" in $recover_kinds} {
      set target [recover_slower $master]
      set kind vt
    }
    if {$target eq ""} continue
    incr recover_tried
    replace_cell $inst $target
    lassign [recover_slacks $inst] new_setup new_hold
    if {$new_setup < $margin || $new_hold < $recover_hold} {
      replace_cell $inst $master
      continue
    }
    incr changed
    dict incr recover_counts "$master -> $target"
    if {$kind eq "size"} { incr recover_resized } else { incr recover_swapped }
  }
  puts "recover_power: pass $pass, $changed cells changed"
  if {!$changed} break
}
puts "recover_power: $recover_tried tried, $recover_resized buffers and inverters one size down, $recover_swapped cells one threshold up, margin $recover_margin ps"
set recover_stream [open $::env(RECOVER_REPORT) w]
foreach {move count} [lsort -stride 2 -index 1 -integer -decreasing $recover_counts] {
  puts $recover_stream "$count $move"
}
close $recover_stream
