# Repair on the extracted wires of the routed database, and a new route of what it changed

# Libraries: setup at SS, hold at FF, the partition's view of each at the top. A pass with
# ECO_CORNERS=slow times and repairs the slow corner alone.
set corners [expr {[info exists ::env(ECO_CORNERS)] ? $::env(ECO_CORNERS) : {slow fast}}]
define_corners {*}$corners
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach corner $corners {
  set tag [dict get {slow SS fast FF} $corner]
  foreach vt {LVT SLVT RVT} {
    dict for {group date} $dates {
      set suffix [expr {$group eq "SEQ" ? "lib" : "lib.gz"}]
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.$suffix
    }
  }
  read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
  if {[info exists ::env(BANK_VIEWS)]} {
    read_liberty -corner $corner $::env(BANK_VIEWS)/cbc_bank_$tag.lib
  }
}

read_db $::env(ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# Reports of an earlier run
set drc_report [file rootname $::env(REPORT)]_drc.rpt
file delete $::env(REPORT) $drc_report

# Routed wires into the timer, one SPEF read for each corner
set spef [file rootname $::env(OUTPUT)].spef
proc extract_wires {spef} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
  file delete $spef
}

# Pins over a slew or load limit
proc limit_violations {kind corner} {
  sta::redirect_string_begin
  report_check_types -$kind -violators -no_line_splits -corner $corner
  set pins {}
  foreach line [split [sta::redirect_string_end] \n] {
    if {[string match "*(VIOLATED)" $line] && [regexp {^(\S+)\s} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Worst slack on either side and limit violations, by corner
proc timing_summary {} {
  set summary {}
  foreach corner $::corners {
    dict set summary $corner setup [format %.1f [worst_slack -max -corner $corner]]
    dict set summary $corner hold [format %.1f [worst_slack -min -corner $corner]]
    foreach kind {max_slew max_capacitance} {
      dict set summary $corner $kind [llength [limit_violations $kind $corner]]
    }
  }
  return $summary
}

# Each cell by master, origin and orientation, and each signal net by its pins
proc layout_state {block} {
  set cells {}
  foreach inst [$block getInsts] {
    # A change of threshold keeps the footprint and the pins, so it is no change of place
    set footprint [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] _ASAP7_75t]
    dict set cells [$inst getName] [list $footprint {*}[$inst getOrigin] [$inst getOrient]]
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list "" [$bterm getName]]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  list $cells $nets
}

# Short report: what changed, and the summaries side by side
proc write_report {block lines before after} {
  set report [open $::env(REPORT) w]
  puts $report "design [$block getName]"
  foreach line $lines {
    puts $report $line
  }
  puts $report [format "%-6s %-16s %10s %10s" corner check before after]
  dict for {corner values} $before {
    dict for {check value} $values {
      puts $report [format "%-6s %-16s %10s %10s" $corner $check $value [dict get $after $corner $check]]
    }
  }
  close $report
}

extract_wires $spef
set before [timing_summary]
puts "eco: before $before"

# Fill masters as the route stage placed them, in every threshold, since a resized
# cell may bring a threshold that no filler beside it had
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    foreach vt {L SL R} {
      lappend fillers [regsub {_[A-Z]+$} [[$inst getMaster] getName] _$vt]
    }
  }
}
set fillers [lsort -unique $fillers]
remove_fillers

# Nets over a slew or load limit at either corner
set limited {}
foreach corner $corners {
  foreach kind {max_slew max_capacitance} {
    foreach pin [limit_violations $kind $corner] {
      set slash [string last / $pin]
      if {$slash < 0} {
        set net [[$block findBTerm $pin] getNet]
      } else {
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
          error "eco: no instance for the pin $pin"
        }
        set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      }
      dict set limited [$net getName] 1
    }
  }
}

global_route -start_incremental
lassign [layout_state $block] old_cells old_nets
set old_masters {}
foreach inst [$block getInsts] {
  dict set old_masters [$inst getName] [[$inst getMaster] getName]
}

# An ECO on a released layout holds every cell of the released layout through repair
# and legalization (HOLD_LIST names them, one a line): repair then adds buffers and sizes
# the ECO's own cells only, so no released cell is resized and then shifted.
set held_start {}
if {[info exists ::env(HOLD_LIST)]} {
  set stream [open $::env(HOLD_LIST)]
  set released [lsort [split [string trim [read $stream]] \n]]
  close $stream
  foreach inst [$block getInsts] {
    if {[lsearch -sorted -exact $released [$inst getName]] >= 0 && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_start [list $inst [$inst getPlacementStatus]]
      if {[$inst isPlaced]} {
        $inst setPlacementStatus LOCKED
      }
    }
  }
}

# repair_design works only on the nets that the timer finds over a limit, with every other
# net held by dont_touch. Left free, it buffered 3,500 nets into and over the partitions
# against crosstalk that no limit asks for, and setup at the top fell from +31 to -130 ps.
if {[dict size $limited]} {
  set frozen {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![$net isDoNotTouch] && ![dict exists $limited [$net getName]]} {
      $net setDoNotTouch 1
      lappend frozen $net
    }
  }
  repair_design
  foreach net $frozen {
    $net setDoNotTouch 0
  }
}

# A hold margin just under zero keeps the repair from padding endpoints that meet hold
# narrowly. The route stage's own margin has done that, and here it would reroute a clean layout.
# The top sets HOLD_MARGIN, since flat timing through the partitions read hold up to
# 3.3 ps worse than their timing views.
set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : -0.001}]
set setup_margin [expr {[info exists ::env(SETUP_MARGIN)] ? $::env(SETUP_MARGIN) : 0}]
# Clock gates whose enable misses its setup at SS by less than ICG_SETUP_SLACK (ps) take
# the same gate in SLVT. The repair leaves clock gates as they are, and a gate near the
# tree's root leaves its enable 150 ps less than a register's input.
if {[info exists ::env(ICG_SETUP_SLACK)] && $::env(ICG_SETUP_SLACK) ne ""} {
  set swapped_gates 0
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $::env(ICG_SETUP_SLACK)] {
    set cell [get_cells -of_objects [get_property $path_end endpoint]]
    if {[regexp {^(ICGx[0-9a-z]+_ASAP7_75t)_(R|L)$} [get_property $cell ref_name] -> base]} {
      replace_cell $cell [get_lib_cells -quiet */${base}_SL]
      incr swapped_gates
    }
  }
  puts "eco: $swapped_gates clock gates to SLVT"
}

source flow/scripts/hold_repair.tcl
if {[hold_underated]} {
  repair_timing -setup -setup_margin $setup_margin
  repair_hold_underated $::env(SDC) $hold_margin
} else {
  repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
}

# Power recovery (RECOVER_MARGIN, in ps): smaller buffers and higher thresholds where every
# path through a cell keeps that margin (recover_power.tcl), then hold repair. The
# repair's own -recover_power was tried first and took itself back each time, since it
# weighs the slack under its margin as a whole. Endpoint slack before and after goes to
# the report's folder.
proc endpoint_slacks {path} {
  set stream [open $path w]
  foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < 1e6} {
      puts $stream [format "%s %.2f" [get_full_name $pin] $slack]
    }
  }
  close $stream
}
if {[info exists ::env(RECOVER_MARGIN)] && $::env(RECOVER_MARGIN) ne ""} {
  set recover_dir [file dirname $::env(REPORT)]
  endpoint_slacks $recover_dir/recover_slack_before.txt
  # On the routed database only thresholds change, which keep every cell's place and wires
  if {![info exists ::env(RECOVER_KINDS)]} {
    set ::env(RECOVER_KINDS) vt
  }
  set ::env(RECOVER_HOLD) [expr {$hold_margin > 0 ? $hold_margin : 0}]
  set ::env(RECOVER_REPORT) $recover_dir/recover_changes.txt
  source flow/scripts/recover_power.tcl
  if {[hold_underated]} {
    repair_hold_underated $::env(SDC) $hold_margin
  } else {
    repair_timing -hold -hold_margin $hold_margin
  }
  endpoint_slacks $recover_dir/recover_slack_after.txt
}
# Hold at the capturing pins (HOLD_PIN_MARGIN: on paths from ports and from registers, ps at
# FF, with the clock paths' full derates and their common part removed): one buffer
# (HOLD_PIN_CELL) before each pin under its margin a pass, where setup keeps HOLD_PIN_SETUP at SS.
# Buffers at the pin leave a path's common part and the clock gates' enables as they are.
if {[info exists ::env(HOLD_PIN_MARGIN)] && $::env(HOLD_PIN_MARGIN) ne ""} {
  lassign $::env(HOLD_PIN_MARGIN) port_margin register_margin
  set pin_count 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    set pins {}
    foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max [expr {max($port_margin, $register_margin)}]] {
      set start [get_property $path_end startpoint]
      set end [get_property $path_end endpoint]
      set margin [expr {[get_property $start is_port] ? $port_margin : $register_margin}]
      if {[get_property $path_end slack] >= $margin || [get_property $end is_port]} {
        continue
      }
      set setup [lindex [find_timing_paths -to $end -path_delay max -corner slow] 0]
      if {$setup ne "" && [get_property $setup slack] < $::env(HOLD_PIN_SETUP)} {
        continue
      }
      lappend pins $end
    }
    if {![llength $pins]} {
      break
    }
    foreach pin $pins {
      insert_buffer -buffer_cell $::env(HOLD_PIN_CELL) -load_pins $pin -buffer_name hold_pin -net_name hold_pin
    }
    incr pin_count [llength $pins]
    puts "eco: hold pass $pass, [llength $pins] pins buffered"
  }
  puts "eco: $pin_count hold buffers at capturing pins"
}
lassign [layout_state $block] new_cells new_nets

set added {}
set resized {}
set moved {}
dict for {name state} $new_cells {
  if {![dict exists $old_cells $name]} {
    lappend added $name
  } elseif {[lindex $state 0] ne [lindex [dict get $old_cells $name] 0]} {
    lappend resized $name
  } elseif {$state ne [dict get $old_cells $name]} {
    lappend moved $name
  }
}
set removed 0
dict for {name state} $old_cells {
  if {![dict exists $new_cells $name]} {
    incr removed
  }
}
set rewired 0
dict for {name pins} $new_nets {
  if {![dict exists $old_nets $name] || [dict get $old_nets $name] ne $pins} {
    incr rewired
  }
}

# Threshold changes, which keep each cell's place and wires
set vt_swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_masters $name] && [dict get $old_masters $name] ne [[$inst getMaster] getName]
      && [lsearch -exact $resized $name] < 0} {
    incr vt_swapped
  }
}

# Nothing to do: the routed database goes on as it was read
if {![llength $added] && ![llength $resized] && ![llength $moved] && !$removed && !$rewired && !$vt_swapped} {
  utl::info FLW 40 "eco: nothing to do, [file tail $::env(ODB)] written unchanged as [file tail $::env(OUTPUT)]"
  file copy -force $::env(ODB) $::env(OUTPUT)
  write_report $block {"result unchanged, nothing to do"} $before $before
  exit
}
utl::info FLW 41 "eco: [llength $added] cells added, [llength $resized] resized, $vt_swapped of another threshold, [llength $moved] moved, $removed removed, $rewired nets rewired"

# New and resized cells are legalized around the others, which are held
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $old_cells $name]
      && [dict get $old_cells $name] eq [dict get $new_cells $name]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement
foreach held_cell $held_start {
  lassign $held_cell inst status
  $inst setDoNotTouch 0
  $inst setPlacementStatus $status
}

# Start cells that legalization moved all the same
set shifted 0
foreach inst [concat $held [lmap held_cell $held_start {lindex $held_cell 0}]] {
  if {[list {*}[$inst getOrigin] [$inst getOrient]] ne [lrange [dict get $old_cells [$inst getName]] 1 end]} {
    incr shifted
  }
}

# Nets whose pins changed or moved lose their wires and are routed again
lassign [layout_state $block] placed_cells placed_nets
set touched {}
dict for {name pins} $placed_nets {
  set changed [expr {![dict exists $old_nets $name] || [dict get $old_nets $name] ne $pins}]
  foreach pin $pins {
    set cell [lindex $pin 0]
    if {$changed || $cell eq ""} {
      continue
    }
    if {![dict exists $old_cells $cell] || [dict get $old_cells $cell] ne [dict get $placed_cells $cell]} {
      set changed 1
    }
  }
  if {$changed} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend touched $name
  }
}
utl::info FLW 42 "eco: [llength $touched] nets routed again"
global_route -end_incremental

set start [clock seconds]
detailed_route -output_drc $drc_report -verbose 1
set route_time [expr {[clock seconds] - $start}]
set markers 0
if {[file exists $drc_report]} {
  set stream [open $drc_report]
  set markers [llength [regexp -all -inline {bbox = } [read $stream]]]
  close $stream
}

filler_placement $fillers
check_placement
global_connect

# A route that left violations or opens stops the flow, with the database kept for a look
if {$markers || ![design_is_routed]} {
  write_db [file rootname $::env(OUTPUT)]-failed.odb
  error "eco: detailed routing left $markers violations or unrouted nets, see $drc_report"
}
write_db $::env(OUTPUT)

extract_wires $spef
set after [timing_summary]
puts "eco: after $after"

write_report $block [list \
  "result repaired: [llength $added] cells added, [llength $resized] resized, $vt_swapped of another threshold, [llength $moved] moved, $removed removed" \
  "nets routed again [llength $touched], router violations $markers, detailed route $route_time s" \
  "held cells shifted by legalization $shifted"] $before $after
