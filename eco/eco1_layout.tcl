# ECO 1 on release 1.0's routed top: the netlist patch, its cells placed in free sites
# next to the logic that they connect to, and an incremental route of the touched nets.
# Every start cell stays where it is.

# Slow corner only: the new logic is sized for setup here, and hold is the repair stage's
source $::env(READ_CORNER)
read_liberty $::env(BANK_VIEWS)/cbc_bank_SS.lib
read_db $::env(ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# Signal nets by their pins, to find what the patch touches
proc net_pins {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# Fill masters as the route stage placed them, in every threshold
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

global_route -start_incremental
set pins_before [net_pins $block]
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getPlacementStatus]
}

# The released cells, for the repair stage to hold
set stream [open $::env(HOLD_LIST) w]
puts $stream [join [lsort [dict keys $start_cells]] \n]
close $stream

source [file dirname [info script]]/apply_patch.tcl

# New cells start at the centre of the placed cells that they connect to, and
# go where their neighbours are placed once those have a place. A select in front
# of a register goes beside the register, so that only the late test travels.
set unplaced $::eco_added
for {set pass 0} {$pass < 20 && [llength $unplaced]} {incr pass} {
  set waiting {}
  foreach inst $unplaced {
    set xs {}
    set ys {}
    set select [string match *_select_* [$inst getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ($select && ![$iterm isOutputSignal])} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [$neighbour isPlaced]} {
          lassign [$neighbour getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {![llength $xs]} {
      lappend waiting $inst
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}
if {[llength $unplaced]} {
  error "eco: [llength $unplaced] new cells have no placed neighbour"
}

# Every start cell is held in place and size while the new cells are legalized and
# repaired: placed cells stay LOCKED, and all of them are dont_touch
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
    if {[$inst isPlaced]} {
      $inst setPlacementStatus LOCKED
    }
  }
}

# The new cells keep a site free on either side, since the fill head's
# neighbourhood is dense in pins
set_placement_padding -instances [lmap inst $::eco_added {$inst getName}] -left 1 -right 1
detailed_placement

# Sizes and buffers for the new logic on estimated wires. Only the nets that the
# patch touched may change, so the repair leaves the released paths alone.
set pins_patched [net_pins $block]
set untouched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && ![$net isDoNotTouch] && [dict exists $pins_before $name]
      && [dict get $pins_before $name] eq [dict get $pins_patched $name]} {
    $net setDoNotTouch 1
    lappend untouched $net
  }
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
foreach net $untouched {
  $net setDoNotTouch 0
}
detailed_placement

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    $inst setDoNotTouch 0
    if {[$inst isPlaced]} {
      $inst setPlacementStatus [dict get $start_cells $name]
    }
  }
}
check_placement
global_connect

# Nets whose pins changed lose their wires and are routed again
set pins_after [net_pins $block]
set touched 0
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
utl::info FLW 51 "eco: $touched nets routed again"
global_route -end_incremental

set drc_report [file rootname $::env(OUTPUT)]_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set markers 0
if {[file exists $drc_report]} {
  set stream [open $drc_report]
  set markers [llength [regexp -all -inline {bbox = } [read $stream]]]
  close $stream
}

filler_placement $fillers
check_placement
global_connect

if {$markers || ![design_is_routed]} {
  write_db [file rootname $::env(OUTPUT)]-failed.odb
  error "eco: detailed routing left $markers violations or unrouted nets, see $drc_report"
}
write_db $::env(OUTPUT)

set report [open $::env(REPORT) w]
puts $report "design [$block getName]"
puts $report "cells added [llength $::eco_added], removed [llength $::eco_removed]"
puts $report "nets routed again $touched, router violations $markers"
close $report
