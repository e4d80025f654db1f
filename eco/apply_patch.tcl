# Netlist patch of ECO 1 on the loaded block: new cells, their nets, endpoints moved
# to the new logic and old cells that nothing reads any more. Old nets are found by
# the pin that drives them, since synthesis names nets by number only.

set block [ord::get_db_block]
set db [ord::get_db]

# A net of the patch: new, or the net of an old driver pin or port
proc patch_net {block target} {
  lassign $target kind name pin
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: no cell $name"
      }
      set net [[$inst findITerm $pin] getNet]
    }
    port {
      set net [[$block findBTerm $name] getNet]
    }
    default {
      error "eco: unknown source $target"
    }
  }
  if {$net eq "NULL"} {
    error "eco: no net for $target"
  }
  return $net
}

# The pin that reads the logical net of an endpoint: buffers that the flow put
# in front of it alone, such as hold buffers, stay in front of it
proc logical_load {iterm} {
  while {1} {
    set net [$iterm getNet]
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

set stream [open $::env(ECO_PATCH)]
set lines [split [read $stream] \n]
close $stream

set added {}
set driven 0
set removed {}
set loose {}
foreach line $lines {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  switch [lindex $line 0] {
    cell {
      lassign $line - name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "eco: no master $master_name"
      }
      lappend added [odb::dbInst_create $block $master $name]
    }
    connect {
      lassign $line - name pin
      set iterm [[$block findInst $name] findITerm $pin]
      $iterm connect [patch_net $block [lrange $line 3 end]]
    }
    drive {
      if {[lindex $line 1] eq "port"} {
        error "eco: the patch moves the port [lindex $line 2], which this script does not do"
      }
      lassign $line - - name pin
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: no endpoint $name"
      }
      set iterm [logical_load [$inst findITerm $pin]]
      set net [patch_net $block [lrange $line 4 end]]
      $iterm disconnect
      $iterm connect $net
      incr driven
    }
    remove {
      set inst [$block findInst [lindex $line 1]]
      if {$inst eq "NULL"} {
        error "eco: no cell [lindex $line 1] to remove"
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend loose [$iterm getNet]
        }
      }
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
    }
    default {
      error "eco: unknown patch line: $line"
    }
  }
}

# Buffers left driving nothing, then nets left with no pin
set swept 0
while {[llength $loose]} {
  set next {}
  foreach net [lsort -unique $loose] {
    if {[llength [$net getBTerms]]} {
      continue
    }
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads} {
      continue
    }
    if {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      set inst [$driver getInst]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
      incr swept
      set driver NULL
    }
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
    }
  }
  set loose $next
}

set ::eco_added $added
set ::eco_removed $removed
utl::info FLW 50 "eco: [llength $added] cells added, $driven endpoints moved, [llength $removed] cells removed ($swept of them buffers left driving nothing)"
