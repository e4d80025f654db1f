# Routing of ECO 2's changed nets in a scratch session from the patched DEF. Every other
# net is held as special wiring of its own shapes, so that the router moves none of it,
# and the changed nets are routed on M2 to M5, under the frozen masks.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(BANK_LEF)
read_def $::env(DEF)
set block [ord::get_db_block]

# Changed nets, some with an anchor: the point of their kept wiring that their new pins
# are routed to
set stream [open $::env(CHANGED_NETS)]
set changed [dict create]
set anchors [dict create]
foreach line [split [string trim [read $stream]] \n] {
  set name [lindex $line 0]
  dict set changed $name 1
  if {[lindex $line 1] eq "anchor"} {
    dict set anchors $name [lrange $line 2 3]
  }
}
close $stream

# Held nets: their wires become special wires, shape by shape
proc eco2_hold_wire {net} {
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set wire [$net getWire]
  set count 0
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr count
    }
    odb::dbWire_destroy $wire
  }
  return $count
}

set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  incr held_shapes [eco2_hold_wire $net]
  $net setSpecial
  incr held
}
utl::info FLW 61 "eco2: $held nets held with $held_shapes shapes, [dict size $changed] nets to route"

# An anchored net keeps its wiring as special wiring of its own, its old pins leave it
# for this session, and a pin on the anchor stands for them. The router then sees the
# kept wiring short those pins, which is no fault once they are back on the net.
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set index 0
set old_pins [dict create]
dict for {name anchor} $anchors {
  lassign $anchor boxes new_pins
  set net [$block findNet $name]
  eco2_hold_wire $net
  foreach iterm [$net getITerms] {
    set pin [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    if {$pin ni $new_pins} {
      set pin_box [$iterm getBBox]
      dict lappend old_pins $name [list [join $pin /] [expr {[$pin_box xMin] / double($dbu)}] \
        [expr {[$pin_box yMin] / double($dbu)}] [expr {[$pin_box xMax] / double($dbu)}] [expr {[$pin_box yMax] / double($dbu)}]]
      $iterm disconnect
    }
  }
  foreach box $boxes {
    set bterm [odb::dbBTerm_create $net eco2_anchor_[incr index]]
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    lassign $box layer x1 y1 x2 y2
    odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus FIRM
  }
}

# The changed nets alone, between M2 and M5
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    error "eco2: $name is not a signal net of the patched DEF"
  }
  if {[$net getWire] ne "NULL"} {
    error "eco2: $name still has wiring"
  }
  if {![dict exists $anchors $name] && [llength [$net getSWires]]} {
    error "eco2: $name has special wiring"
  }
}
set_routing_layers -signal M2-M5
global_route -verbose
set drc_report [file rootname $::env(OUTPUT_DEF)]_drc.rpt

# A call that stops with violations left is followed by another one, which goes on from
# its wires, up to three calls
proc eco2_markers {report old_pins} {
  if {![file exists $report]} {
    return 0
  }
  set stream [open $report]
  set text [read $stream]
  close $stream
  set count 0
  foreach {- sources x1 y1 x2 y2} [regexp -all -inline {srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
    set artefact 0
    set sources [regexp -all -inline {\S+} $sources]
    foreach source $sources {
      if {[regexp {^net:(.*)$} $source -> name] && [dict exists $old_pins $name]} {
        set artefact 1
        foreach other $sources {
          if {[regexp {^iterm:(.*)$} $other -> pin] && [lsearch -exact -index 0 [dict get $old_pins $name] $pin] < 0} {
            set artefact 0
          } elseif {[regexp {^net:(.*)$} $other -> other_name] && $other_name ne $name} {
            set artefact 0
          }
        }
        set inside 0
        foreach old [dict get $old_pins $name] {
          lassign $old - px1 py1 px2 py2
          if {$x1 <= $px2 && $px1 <= $x2 && $y1 <= $py2 && $py1 <= $y2} {
            set inside 1
          }
        }
        set artefact [expr {$artefact && $inside}]
      }
    }
    if {!$artefact} {
      incr count
    }
  }
  return $count
}
for {set call 1} {$call <= 3} {incr call} {
  detailed_route -bottom_routing_layer M2 -top_routing_layer M5 -output_drc $drc_report -verbose 1
  set markers [eco2_markers $drc_report $old_pins]
  utl::info FLW 63 "eco2: detailed routing call $call left $markers violations"
  if {!$markers} {
    break
  }
}
set unrouted {}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
write_def $::env(OUTPUT_DEF)
if {$markers || [llength $unrouted]} {
  error "eco2: routing left $markers violations and [llength $unrouted] unrouted nets, see $drc_report"
}
utl::info FLW 62 "eco2: [dict size $changed] nets routed, no violations"
