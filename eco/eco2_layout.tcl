# ECO 2's spare mapping and reconnection on the base top's routed database

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc eco2_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc eco2_distance {a b} {
  expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

# Objects by the netlist's name, or with its brackets escaped as the database keeps them
proc eco2_lookup {block kind name} {
  set object [$block find$kind $name]
  if {$object eq "NULL"} {
    set object [$block find$kind [string map {[ \\[ ] \\]} $name]]
  }
  if {$object eq "NULL"} {
    error "eco2: no [string tolower $kind] $name"
  }
  return $object
}

# Patch: gates, what each pin reads, the pins that move to new nets, the cones that share a
# group and the weight of each new net's wire
set stream [open $::env(ECO_PATCH)]
set gates {}
set masters [dict create]
set inputs [dict create]
set output [dict create]
set moves {}
set cones [dict create]
set weights [dict create]
foreach line [split [read $stream] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  switch [lindex $line 0] {
    gate {
      lappend gates [lindex $line 1]
      dict set masters [lindex $line 1] [lindex $line 2]
      dict set inputs [lindex $line 1] {}
    }
    connect {
      lassign $line - name pin kind
      if {$pin eq "Y"} {
        dict set output [lindex $line 4] $name
      } elseif {$kind ne "tie"} {
        dict lappend inputs $name [list $pin {*}[lrange $line 3 end]]
      }
    }
    move {
      lappend moves [lrange $line 1 end]
    }
    cone {
      dict set cones [lindex $line 1] [lrange $line 2 end]
    }
    weight {
      dict set weights [lindex $line 1] [lindex $line 2]
    }
  }
}
close $stream
foreach name $gates {
  if {![llength [lsearch -all -inline [concat {*}[dict values $cones]] $name]]} {
    dict set cones $name [list $name]
  }
}

# Drive strength of a master, from its name (x4, x12f)
proc eco2_drive {master} {
  if {[regexp {x(\d+)} $master -> drive]} {
    return $drive
  }
  return 1
}

# Nets that carry the value of a net through buffers, the net itself first. Buffers of two
# or more drive only, since a tap on the output of a weak one slows what it already serves.
proc eco2_buffer_tree {net} {
  set tree [list $net]
  for {set i 0} {$i < [llength $tree]} {incr i} {
    foreach iterm [[lindex $tree $i] getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {^BUFx} $master] && [eco2_drive $master] >= 4} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL" && $out ni $tree} {
          lappend tree $out
        }
      }
    }
  }
  return $tree
}

proc eco2_pin_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [eco2_centre [$iterm getInst]]
  }
  return $points
}

proc eco2_manhattan {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# What each gate connects to. A new net is a star from its driver to its loads; a tapped
# net joins the gate at the nearest pin of any net in its buffer tree; a flop's pin is at
# the flop. Each carries the weight of the gate's own output.
set taps [dict create]
set fixed_loads [dict create]
foreach move $moves {
  lassign $move object pin - target
  dict lappend fixed_loads $target [eco2_centre [eco2_lookup $block Inst $object]]
}
set reads [dict create]
foreach name $gates {
  set own_weight 1
  foreach {net driver} $output {
    if {$driver eq $name && [dict exists $weights $net]} {
      set own_weight [dict get $weights $net]
    }
  }
  dict set reads $name {}
  foreach source [dict get $inputs $name] {
    lassign $source pin kind object object_pin
    switch $kind {
      new {
        dict lappend reads $name [list new $object]
      }
      pin - load {
        dict lappend reads $name [list point [eco2_centre [eco2_lookup $block Inst $object]] 1]
      }
      net {
        if {![dict exists $taps $object]} {
          set choices {}
          foreach tree_net [eco2_buffer_tree [eco2_lookup $block Net $object]] {
            foreach point [eco2_pin_points $tree_net] {
              lappend choices [list $tree_net $point]
            }
          }
          dict set taps $object $choices
        }
        dict lappend reads $name [list tap $object $own_weight $pin]
      }
    }
  }
}

set ::eco2_tap_cache [dict create]
proc eco2_nearest_tap {choices point} {
  set key [list [string length $choices] [lindex $choices 0] $point]
  if {[dict exists $::eco2_tap_cache $key]} {
    return [dict get $::eco2_tap_cache $key]
  }
  set best {}
  set best_distance 1e18
  foreach choice $choices {
    set distance [eco2_manhattan [lindex $choice 1] $point]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $choice
    }
  }
  dict set ::eco2_tap_cache $key [list [lindex $best 0] $best_distance]
  return [list [lindex $best 0] $best_distance]
}

# Weighted wire of a placement of the gates (gate -> point): each new net as the half
# perimeter of its driver and loads, each tap and flop pin as its distance
proc eco2_cost {place} {
  upvar #0 gates gates reads reads output output weights weights fixed_loads fixed_loads taps taps
  set total 0.0
  set net_points [dict create]
  foreach name $gates {
    set point [dict get $place $name]
    foreach item [dict get $reads $name] {
      switch [lindex $item 0] {
        new {
          dict lappend net_points [lindex $item 1] $point
        }
        point {
          set total [expr {$total + [lindex $item 2] * [eco2_manhattan [lindex $item 1] $point]}]
        }
        tap {
          set total [expr {$total + [lindex $item 2] * [lindex [eco2_nearest_tap [dict get $taps [lindex $item 1]] $point] 1]}]
        }
      }
    }
  }
  dict for {net driver} $output {
    set points [list [dict get $place $driver]]
    if {[dict exists $net_points $net]} {
      lappend points {*}[dict get $net_points $net]
    }
    if {[dict exists $fixed_loads $net]} {
      lappend points {*}[dict get $fixed_loads $net]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set weight [expr {[dict exists $weights $net] ? [dict get $weights $net] : 1}]
    set total [expr {$total + $weight * ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                                          + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  }
  return $total
}

# Free spare gates by group and master: gates of the spare groups whose output drives nothing
set spares [dict create]
set group_points [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(spare_g\d+)_} $name -> group] || [string match *_tie $name] || [string match *_flop_* $name]} {
    continue
  }
  dict lappend group_points $group [eco2_centre $inst]
  set out [$inst findITerm Y]
  if {$out eq "NULL" || [$out getNet] ne "NULL"} {
    continue
  }
  dict lappend spares $group [list $name [[$inst getMaster] getName] [eco2_centre $inst]]
}
set group_centre [dict create]
dict for {group points} $group_points {
  dict set group_centre $group [list [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]]
}

# Fixed points of a cone: the flops and cells it reads and drives, and the nearest pins of
# the nets it taps to the middle of those
set all_points {}
foreach name $gates {
  foreach item [dict get $reads $name] {
    if {[lindex $item 0] eq "point"} {
      lappend all_points [lindex $item 1]
    }
  }
}
dict for {net points} $fixed_loads {
  lappend all_points {*}$points
}
set middle [list [expr {[tcl::mathop::+ {*}[lmap p $all_points {lindex $p 0}]] / [llength $all_points]}] \
  [expr {[tcl::mathop::+ {*}[lmap p $all_points {lindex $p 1}]] / [llength $all_points]}]]

# Spares of a group for the gates of a cone, each gate on a spare of its master; with
# the gates that the group already holds for other cones taken out
proc eco2_fill {group members used} {
  upvar #0 spares spares masters masters
  set chosen [dict create]
  foreach name $members {
    set found {}
    foreach spare [dict get $spares $group] {
      lassign $spare spare_name master point
      if {$master eq [dict get $masters $name] && ![dict exists $used $spare_name]} {
        set found $spare
        break
      }
    }
    if {![llength $found]} {
      return {}
    }
    dict set used [lindex $found 0] 1
    dict set chosen $name $found
  }
  return [list $chosen $used]
}

# Each cone goes whole into one group: every way of giving the cones groups among the
# nearest few is tried, and the one with the least weighted wire is kept
set candidate_groups [lrange [lsort -real -index 1 [lmap group [dict keys $spares] {
  list $group [expr {[eco2_manhattan [dict get $group_centre $group] $middle]}]
}]] 0 [expr {$::env(GROUP_CHOICES) - 1}]]
set candidate_groups [lmap item $candidate_groups {lindex $item 0}]
set cone_names [dict keys $cones]
set best_cost 1e18
set best_place {}
set best_map {}
proc eco2_combinations {count choices} {
  if {$count == 0} {
    return [list {}]
  }
  set result {}
  foreach rest [eco2_combinations [expr {$count - 1}] $choices] {
    foreach choice $choices {
      lappend result [concat $rest [list $choice]]
    }
  }
  return $result
}
foreach combination [eco2_combinations [llength $cone_names] $candidate_groups] {
  set used [dict create]
  set map [dict create]
  set fits 1
  foreach cone $cone_names group $combination {
    set filled [eco2_fill $group [dict get $cones $cone] $used]
    if {![llength $filled]} {
      set fits 0
      break
    }
    lassign $filled chosen used
    set map [dict merge $map $chosen]
  }
  if {!$fits} {
    continue
  }
  set place [dict create]
  dict for {name spare} $map {
    dict set place $name [lindex $spare 2]
  }
  set cost [eco2_cost $place]
  if {$cost < $best_cost} {
    set best_cost $cost
    set best_place $place
    set best_map $map
  }
}
if {![llength $best_map]} {
  error "eco2: no way to place the cones in the nearest $::env(GROUP_CHOICES) spare groups"
}

# Swaps between gates of one master and moves onto a free spare of the same group, while
# they shorten the weighted wire
set mapping [dict create]
dict for {name spare} $best_map {
  dict set mapping $name [lindex $spare 0]
}
set where [dict create]
set free [dict create]
foreach group $candidate_groups {
  foreach spare [dict get $spares $group] {
    lassign $spare spare_name master point
    dict set where $spare_name [list $point $master $group]
    dict set free $spare_name 1
  }
}
dict for {name spare_name} $mapping {
  dict unset free $spare_name
}
set improved 1
while {$improved} {
  set improved 0
  foreach a $gates {
    set group_a [lindex [dict get $where [dict get $mapping $a]] 2]
    foreach b [concat $gates [dict keys $free]] {
      if {$a eq $b} {
        continue
      }
      set is_gate [expr {[lsearch -exact $gates $b] >= 0}]
      set spare_b [expr {$is_gate ? [dict get $mapping $b] : $b}]
      lassign [dict get $where $spare_b] point_b master_b group_b
      if {$master_b ne [dict get $masters $a] || (!$is_gate && $group_b ne $group_a)} {
        continue
      }
      set trial $best_place
      dict set trial $a $point_b
      if {$is_gate} {
        dict set trial $b [dict get $best_place $a]
      }
      set cost [eco2_cost $trial]
      if {$cost < $best_cost - 0.5 * $dbu} {
        set spare_a [dict get $mapping $a]
        dict set mapping $a $spare_b
        if {$is_gate} {
          dict set mapping $b $spare_a
        } else {
          dict unset free $spare_b
          dict set free $spare_a 1
        }
        set best_place $trial
        set best_cost $cost
        set improved 1
        break
      }
    }
  }
}

set stream [open $::env(SPARE_MAP) w]
foreach name $gates {
  puts $stream "$name [dict get $mapping $name]"
}
close $stream

# The net in each tap's buffer tree nearest to the gate's spare
set stream [open $::env(TAP_MAP) w]
set tap_report {}
foreach name $gates {
  foreach item [dict get $reads $name] {
    if {[lindex $item 0] eq "tap"} {
      lassign [eco2_nearest_tap [dict get $taps [lindex $item 1]] [dict get $best_place $name]] net distance
      puts $stream [list $name [lindex $item 3] [$net getName]]
      lappend tap_report [list $name [lindex $item 3] [lindex $item 1] [$net getName] [expr {$distance / $dbu}]]
    }
  }
}
close $stream

# Distance of each gate to the farthest point that it connects to, for the report
set gate_report {}
foreach name $gates {
  set point [dict get $best_place $name]
  set far 0
  foreach item [dict get $reads $name] {
    switch [lindex $item 0] {
      new {
        set other [dict get $best_place [dict get $output [lindex $item 1]]]
        set far [expr {max($far, [eco2_manhattan $other $point])}]
      }
      point {
        set far [expr {max($far, [eco2_manhattan [lindex $item 1] $point])}]
      }
      tap {
        set far [expr {max($far, [lindex [eco2_nearest_tap [dict get $taps [lindex $item 1]] $point] 1])}]
      }
    }
  }
  foreach {net driver} $output {
    if {$driver ne $name} {
      continue
    }
    foreach other $gates {
      foreach item [dict get $reads $other] {
        if {[lindex $item 0] eq "new" && [lindex $item 1] eq $net} {
          set far [expr {max($far, [eco2_manhattan [dict get $best_place $other] $point])}]
        }
      }
    }
    if {[dict exists $fixed_loads $net]} {
      foreach load [dict get $fixed_loads $net] {
        set far [expr {max($far, [eco2_manhattan $load $point])}]
      }
    }
  }
  set cone {}
  dict for {cone_name members} $cones {
    if {$name in $members} {
      set cone $cone_name
    }
  }
  lappend gate_report [list $name [dict get $mapping $name] $cone [expr {$far / $dbu}]]
}

# Pins of every signal net before and after the patch
proc eco2_net_pins {block} {
  set nets [dict create]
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

set pins_before [eco2_net_pins $block]
set insts_before [llength [$block getInsts]]
source [file dirname [info script]]/eco2_apply_patch.tcl
set pins_after [eco2_net_pins $block]
if {[llength [$block getInsts]] != $insts_before} {
  error "eco2: the patch changed the number of cells"
}

# Shapes of a net's wiring, each with its boxes by layer: {kind name {{layer x1 y1 x2 y2} ..}}
proc eco2_wire_shapes {wire} {
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set result {}
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set kind tech_via
      if {$via eq "NULL"} {
        set via [$shape getVia]
        set kind via
      }
      lassign [$shape getViaXY] x y
      set boxes {}
      foreach box [$via getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
          [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
      }
      lappend result [list $kind $via $boxes $x $y]
    } else {
      set box [$shape getBox]
      set kind [expr {[$shapes isPatch] ? "patch" : "segment"}]
      lappend result [list $kind [$shape getTechLayer] \
        [list [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]]
    }
  }
  return $result
}

proc eco2_touch {a b} {
  lassign $a layer_a ax1 ay1 ax2 ay2
  lassign $b layer_b bx1 by1 bx2 by2
  expr {$layer_a eq $layer_b && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}
}

proc eco2_shapes_touch {a b} {
  foreach box_a [lindex $a 2] {
    foreach box_b [lindex $b 2] {
      if {[eco2_touch $box_a $box_b]} {
        return 1
      }
    }
  }
  return 0
}

# Pin boxes of a net's cells on their own layers
proc eco2_pin_boxes {iterm} {
  set box [$iterm getBBox]
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      if {[$geometry getTechLayer] ne "NULL"} {
        lappend boxes [list [[$geometry getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort -unique $boxes]
}

# A net's wiring rebuilt from some of its shapes, each one a path of its own
proc eco2_encode {net shapes} {
  set tech [[$net getBlock] getTech]
  odb::dbWire_destroy [$net getWire]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach item $shapes {
    lassign $item kind object boxes x y
    switch $kind {
      tech_via - via {
        set bottom [lindex [lsort -index 0 [lmap box $boxes {
          set layer [$tech findLayer [lindex $box 0]]
          expr {[$layer getType] eq "ROUTING" ? [list [$layer getRoutingLevel] $layer] : [continue]}
        }]] 0 1]
        $encoder newPath $bottom ROUTED
        $encoder addPoint $x $y
        if {$kind eq "tech_via"} {
          $encoder addTechVia $object
        } else {
          $encoder addVia $object
        }
      }
      default {
        lassign [lindex $boxes 0] - x1 y1 x2 y2
        set half [expr {[$object getWidth] / 2}]
        set width [expr {min($x2 - $x1, $y2 - $y1)}]
        $encoder newPath $object ROUTED
        if {$kind eq "segment" && $width == 2 * $half && $x2 - $x1 != $y2 - $y1} {
          if {$x2 - $x1 > $y2 - $y1} {
            set y [expr {($y1 + $y2) / 2}]
            $encoder addPoint [expr {$x1 + $half}] $y
            $encoder addPoint [expr {$x2 - $half}] $y
          } else {
            set x [expr {($x1 + $x2) / 2}]
            $encoder addPoint $x [expr {$y1 + $half}]
            $encoder addPoint $x [expr {$y2 - $half}]
          }
        } else {
          set x [expr {($x1 + $x2) / 2}]
          set y [expr {($y1 + $y2) / 2}]
          $encoder addPoint $x $y
          $encoder addRect [expr {$x1 - $x}] [expr {$y1 - $y}] [expr {$x2 - $x}] [expr {$y2 - $y}]
        }
      }
    }
  }
  $encoder end
}

# Shapes connected to one, among the live ones that a mask selects
proc eco2_group {start adjacent alive select} {
  set group [dict create $start 1]
  set stack [list $start]
  while {[llength $stack]} {
    set i [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach j [lindex $adjacent $i] {
      if {[lindex $alive $j] && [lindex $select $j] && ![dict exists $group $j]} {
        dict set group $j 1
        lappend stack $j
      }
    }
  }
  return [dict keys $group]
}

# Nets whose pins changed lose their wiring and are routed again on M2 to M5. A net
# whose wiring reaches M6 or above keeps it, since the masks from V5 up are frozen: only
# the branches that served the pins it lost are cut, up to the last shape below V5, and
# the pins it gained are routed to an anchor on what is left.
set upper_layers {M6 M7 M8 M9 V5 V6 V7 V8}
set changed {}
set anchored {}
set routing_layers {M2 M3 M4 M5}
foreach name [lsort [dict keys $pins_before]] {
  if {![dict exists $pins_after $name]} {
    error "eco2: the patch removed the net $name"
  }
}
dict for {name pins} $pins_after {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} {
    continue
  }
  lappend changed $name
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set shapes [eco2_wire_shapes $wire]
  set upper 0
  foreach item $shapes {
    foreach box [lindex $item 2] {
      if {[lindex $box 0] in $upper_layers} {
        set upper 1
      }
    }
  }
  if {!$upper} {
    odb::dbWire_destroy $wire
    continue
  }

  # Shapes held: those on V5 and above, the M5 under a held via, and those on a kept pin
  set before [dict get $pins_before $name]
  set terminals {}
  set new_pins {}
  foreach iterm [$net getITerms] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$pin in $before} {
      lappend terminals {*}[eco2_pin_boxes $iterm]
    } else {
      lappend new_pins $iterm
    }
  }
  set count [llength $shapes]
  set held {}
  for {set i 0} {$i < $count} {incr i} {
    set hold 0
    foreach box [lindex $shapes $i 2] {
      if {[lindex $box 0] in $upper_layers} {
        set hold 1
      }
      foreach terminal $terminals {
        if {[eco2_touch $box $terminal]} {
          set hold 1
        }
      }
    }
    lappend held $hold
  }
  for {set i 0} {$i < $count} {incr i} {
    if {[lindex $held $i]} {
      continue
    }
    foreach box [lindex $shapes $i 2] {
      for {set j 0} {$j < $count} {incr j} {
        if {[lindex $shapes $j 0] in {via tech_via} && [lsearch -index 0 [lindex $shapes $j 2] V5] >= 0
            && [lindex $box 0] eq "M5" && [eco2_shapes_touch [lindex $shapes $i] [lindex $shapes $j]]} {
          lset held $i 2
        }
      }
    }
  }

  # Shapes on a lost pin go. Of the rest, a group of connected shapes that are not held
  # stays only if it joins two groups of held shapes, since anything else is a branch
  # that served the lost pins alone.
  set lost_boxes {}
  foreach pin $before {
    if {$pin ni [dict get $pins_after $name]} {
      regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
      set iterm [[$block findInst $inst_name] findITerm $pin_name]
      lappend lost_boxes {*}[eco2_pin_boxes $iterm]
    }
  }
  set alive {}
  for {set i 0} {$i < $count} {incr i} {
    set live 1
    if {![lindex $held $i]} {
      foreach box [lindex $shapes $i 2] {
        foreach lost $lost_boxes {
          if {[eco2_touch $box $lost]} {
            set live 0
          }
        }
      }
    }
    lappend alive $live
  }
  set adjacent [lrepeat $count {}]
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      if {[eco2_shapes_touch [lindex $shapes $i] [lindex $shapes $j]]} {
        lset adjacent $i [concat [lindex $adjacent $i] $j]
        lset adjacent $j [concat [lindex $adjacent $j] $i]
      }
    }
  }
  set held_group [lrepeat $count -1]
  set is_held [lmap hold $held {expr {$hold ? 1 : 0}}]
  set is_free [lmap hold $held {expr {$hold ? 0 : 1}}]
  for {set i 0} {$i < $count} {incr i} {
    if {[lindex $is_held $i] && [lindex $held_group $i] < 0} {
      foreach j [eco2_group $i $adjacent $alive $is_held] {
        lset held_group $j $i
      }
    }
  }
  set seen [lrepeat $count 0]
  for {set i 0} {$i < $count} {incr i} {
    if {![lindex $is_free $i] || ![lindex $alive $i] || [lindex $seen $i]} {
      continue
    }
    set group [eco2_group $i $adjacent $alive $is_free]
    set joined {}
    foreach j $group {
      lset seen $j 1
      foreach k [lindex $adjacent $j] {
        if {[lindex $is_held $k]} {
          lappend joined [lindex $held_group $k]
        }
      }
    }
    if {[llength [lsort -unique $joined]] < 2} {
      foreach j $group {
        lset alive $j 0
      }
    }
  }
  set kept {}
  set cut 0
  for {set i 0} {$i < $count} {incr i} {
    if {[lindex $alive $i]} {
      lappend kept [lindex $shapes $i]
    } else {
      incr cut
    }
  }

  # No kept shape may still touch a pin that the net lost
  foreach lost $lost_boxes {
    foreach item $kept {
      foreach box [lindex $item 2] {
        if {[eco2_touch $box $lost]} {
          error "eco2: the kept wiring of $name still touches a pin that it lost"
        }
      }
    }
  }
  if {$cut} {
    eco2_encode $net $kept
  }

  # Anchors: where a cut branch left the kept wiring, so that the route joins every cut
  # end again and leaves none dead, or else the point of the kept wiring on M2 to M5
  # nearest to the gained pins
  set anchors {}
  set tech [$block getTech]
  for {set i 0} {$i < $count} {incr i} {
    if {![lindex $alive $i]} {
      continue
    }
    foreach j [lindex $adjacent $i] {
      if {[lindex $alive $j]} {
        continue
      }
      foreach box_i [lindex $shapes $i 2] {
        foreach box_j [lindex $shapes $j 2] {
          lassign $box_i layer x1 y1 x2 y2
          if {$layer ni $routing_layers || ![eco2_touch $box_i $box_j]} {
            continue
          }
          set half [expr {[[$tech findLayer $layer] getWidth] / 2}]
          lassign $box_j - u1 v1 u2 v2
          set px [expr {max($x1 + $half, min($x2 - $half, (max($x1, $u1) + min($x2, $u2)) / 2))}]
          set py [expr {max($y1 + $half, min($y2 - $half, (max($y1, $v1) + min($y2, $v2)) / 2))}]
          set anchor [list $layer [expr {$px - $half}] [expr {$py - $half}] [expr {$px + $half}] [expr {$py + $half}]]
          if {$anchor ni $anchors} {
            lappend anchors $anchor
          }
        }
      }
    }
  }
  if {![llength $anchors] && [llength $new_pins]} {
    set xs 0.0
    set ys 0.0
    foreach iterm $new_pins {
      lassign [eco2_centre [$iterm getInst]] x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
    }
    set target [list [expr {$xs / [llength $new_pins]}] [expr {$ys / [llength $new_pins]}]]
    set best_distance 1e18
    foreach item $kept {
      if {[lindex $item 0] ne "segment"} {
        continue
      }
      lassign [lindex $item 2 0] layer x1 y1 x2 y2
      if {$layer ni $routing_layers} {
        continue
      }
      set half [expr {[[lindex $item 1] getWidth] / 2}]
      set px [expr {max($x1 + $half, min($x2 - $half, round([lindex $target 0])))}]
      set py [expr {max($y1 + $half, min($y2 - $half, round([lindex $target 1])))}]
      set distance [eco2_distance $target [list $px $py]]
      if {$distance < $best_distance} {
        set best_distance $distance
        set anchors [list [list $layer [expr {$px - $half}] [expr {$py - $half}] [expr {$px + $half}] [expr {$py + $half}]]]
      }
    }
  }
  if {[llength $anchors] + [llength $new_pins] == 1} {
    error "eco2: the kept wiring of $name would end dead at [lindex $anchors 0]"
  }
  if {[llength $new_pins] && ![llength $anchors]} {
    error "eco2: no wiring of $name on M2 to M5 to anchor its new pins"
  }
  lappend anchored [list $name $anchors [lmap iterm $new_pins {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}] $cut]
}

set stream [open $::env(CHANGED_NETS) w]
foreach name $changed {
  set anchor [lsearch -exact -inline -index 0 $anchored $name]
  if {[llength $anchor]} {
    puts $stream [list $name anchor [lindex $anchor 1] [lindex $anchor 2]]
  } else {
    puts $stream [list $name]
  }
}
close $stream
write_def $::env(OUTPUT_DEF)

# Report
set by_master [dict create]
dict for {name master} $masters {
  dict incr by_master $master
}
set free_count 0
dict for {group candidates} $spares {
  incr free_count [llength $candidates]
}
set report [open $::env(REPORT) w]
puts $report "eco2_layout: [llength $gates] patch gates on [dict size $mapping] spare gates of $free_count free, $::eco2_moves pins moved, [llength $changed] nets with changed pins"
dict for {master count} $by_master {
  puts $report "  $master $count"
}
puts $report [format "weighted wire %.0f um; gates by cone, spare and distance to the farthest point each connects to:" [expr {$best_cost / $dbu}]]
foreach item $gate_report {
  lassign $item name spare cone distance
  puts $report [format "  %-34s %-12s %-22s %5.1f um" $name $cone $spare $distance]
}
puts $report "taps, each on the net of its buffer tree nearest to the gate:"
foreach item $tap_report {
  lassign $item name pin logical net distance
  puts $report [format "  %-34s %-3s %-14s on %-14s %5.1f um" $name $pin $logical $net $distance]
}
puts $report "nets with changed pins [llength $changed], of them new [llength [lmap name $changed {expr {[dict exists $pins_before $name] ? [continue] : 1}}]]"
foreach item $anchored {
  lassign $item name anchor new_pins cut
  puts $report "  $name keeps its wiring on M6 and above: $cut shapes cut, [llength $new_pins] new pins routed to [llength $anchor] anchors"
  foreach box $anchor {
    puts $report "    anchor on [lindex $box 0] at ([lrange $box 1 end])"
  }
}
close $report
