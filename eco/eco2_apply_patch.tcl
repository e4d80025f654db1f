# ECO 2's patch on the loaded block

# Without SPARE_MAP every gate of the patch is a new cell, as on the synthesized netlist.
# With it, each gate is the spare gate that the map names, and an input that the patch
# leaves on the tie stays on its group's tie net. TAP_MAP may put a gate's input on a
# buffered copy of the net that the patch names.

set block [ord::get_db_block]
set db [ord::get_db]

# The pin that reads the logical net of a load: buffers that the flow put in front of
# it alone, such as hold buffers, stay in front of it
proc eco2_logical_load {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return $iterm
    }
    set driver NULL
    set loads 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      } elseif {[$other isInputSignal]} {
        incr loads
      }
    }
    if {$driver eq "NULL" || $loads != 1 || [llength [$net getBTerms]]} {
      return $iterm
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return $iterm
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set iterm $input
      }
    }
  }
}

# Objects by the netlist's name, or with its brackets escaped as the database may keep them
proc eco2_find {block kind name} {
  set object [$block find$kind $name]
  if {$object eq "NULL"} {
    set object [$block find$kind [string map {[ \\[ ] \\]} $name]]
  }
  return $object
}

proc eco2_iterm {block name pin} {
  set inst [eco2_find $block Inst $name]
  if {$inst eq "NULL"} {
    error "eco2: no cell $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco2: no pin $pin on $name"
  }
  return $iterm
}

# A net of the patch: a kept net by name, the net of a driver pin, the net that a load
# reads, or a new net
proc eco2_net {block source} {
  lassign $source kind name pin
  switch $kind {
    net {
      set net [eco2_find $block Net $name]
    }
    pin {
      set net [[eco2_iterm $block $name $pin] getNet]
    }
    load {
      set net [[eco2_logical_load [eco2_iterm $block $name $pin]] getNet]
    }
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
    }
    default {
      error "eco2: unknown source $source"
    }
  }
  if {$net eq "NULL"} {
    error "eco2: no net for $source"
  }
  return $net
}

# Spare gates, their tie nets and the kept nets are dont_touch, which bars a new connection:
# each is released while it is edited and held again at the end
set ::eco2_held {}
proc eco2_release {args} {
  foreach object $args {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend ::eco2_held $object
    }
  }
}

proc eco2_reconnect {iterm net} {
  eco2_release [$iterm getInst] [$iterm getNet] $net
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# A pin on a net that a tie-low cell drives
proc eco2_on_tie {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match TIELO* [[[$other getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Spare gate of each patch gate
set spare_map [dict create]
if {[info exists ::env(SPARE_MAP)] && $::env(SPARE_MAP) ne ""} {
  set stream [open $::env(SPARE_MAP)]
  foreach line [split [read $stream] \n] {
    if {[llength $line] == 2 && [string index $line 0] ne "#"} {
      dict set spare_map {*}$line
    }
  }
  close $stream
}

# Buffered copy of a tapped net for a gate's pin
set tap_map [dict create]
if {[info exists ::env(TAP_MAP)] && $::env(TAP_MAP) ne ""} {
  set stream [open $::env(TAP_MAP)]
  foreach line [split [read $stream] \n] {
    if {[llength $line] == 3} {
      dict set tap_map [lrange $line 0 1] [lindex $line 2]
    }
  }
  close $stream
}

# A net that carries another's value through buffers alone
proc eco2_buffered_from {net root} {
  while {$net ne $root} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![regexp {^BUFx} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 1
}

set stream [open $::env(ECO_PATCH)]
set lines [split [read $stream] \n]
close $stream

set ::eco2_gates {}
set ::eco2_moves 0
set tie_net NULL
foreach line $lines {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  switch [lindex $line 0] {
    gate {
      lassign $line - name master_name
      if {[dict size $spare_map]} {
        if {![dict exists $spare_map $name]} {
          error "eco2: no spare gate for $name"
        }
        set inst [eco2_find $block Inst [dict get $spare_map $name]]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master_name} {
          error "eco2: [dict get $spare_map $name] is not a spare $master_name"
        }
        if {[[$inst findITerm Y] getNet] ne "NULL"} {
          error "eco2: the spare [$inst getName] already drives a net"
        }
      } else {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
          error "eco2: no master $master_name"
        }
        set inst [odb::dbInst_create $block $master $name]
      }
      dict set ::eco2_gates $name $inst
    }
    connect {
      lassign $line - name pin kind
      set iterm [[dict get $::eco2_gates $name] findITerm $pin]
      if {$kind eq "tie"} {
        if {[dict size $spare_map]} {
          if {![eco2_on_tie $iterm]} {
            error "eco2: [[$iterm getInst] getName]/$pin is not on its group's tie"
          }
          continue
        }
        if {$tie_net eq "NULL"} {
          set tie_net [odb::dbNet_create $block eco2_tie]
          set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] eco2_u_tie]
          [$tie findITerm L] connect $tie_net
        }
        set net $tie_net
      } else {
        set net [eco2_net $block [lrange $line 3 end]]
        if {$kind eq "net" && [dict exists $tap_map [list $name $pin]]} {
          set copy [eco2_find $block Net [dict get $tap_map [list $name $pin]]]
          if {$copy eq "NULL" || ![eco2_buffered_from $copy $net]} {
            error "eco2: [dict get $tap_map [list $name $pin]] is not a buffered copy of [$net getName]"
          }
          set net $copy
        }
      }
      eco2_reconnect $iterm $net
    }
    move {
      lassign $line - name pin
      set iterm [eco2_logical_load [eco2_iterm $block $name $pin]]
      eco2_reconnect $iterm [eco2_net $block [lrange $line 3 end]]
      incr ::eco2_moves
    }
    cone - weight {
    }
    default {
      error "eco2: unknown patch line: $line"
    }
  }
}

foreach object [lsort -unique $::eco2_held] {
  $object setDoNotTouch 1
}

utl::info FLW 60 "eco2: [dict size $::eco2_gates] gates, $::eco2_moves loads moved"
