# Port registers: each port's request and return registers stand in the band above its pins

set port_fields {
  req_valid 1 req_ready 1 req_draw 2 req_range 2 req_slot 8 req_tag 4
  ret_valid 1 ret_tag 4 ret_data 128
}

# Registers behind a pin, through buffers and inverters
proc pin_registers {bterm} {
  set found {}
  set nets [list [$bterm getNet]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential]} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach other [$inst getITerms] {
          if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  return $found
}

# The strip runs from the port's first pin to its last, along the band's south edge.
set strip_height 12.0
set strip_bottom [expr {$south_y + $bank_height + 1.0}]
for {set port 0} {$port < 8} {incr port} {
  set left 1e9
  set right -1e9
  set members {}
  dict for {field width} $port_fields {
    for {set bit [expr {$port * $width}]} {$bit < ($port + 1) * $width} {incr bit} {
      set bterm [$block findBTerm "$field\[$bit\]"]
      set box [$bterm getBBox]
      set left [expr {min($left, [ord::dbu_to_microns [$box xMin]])}]
      set right [expr {max($right, [ord::dbu_to_microns [$box xMax]])}]
      lappend members {*}[pin_registers $bterm]
    }
  }
  set region [odb::dbRegion_create $block "port$port"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu $strip_bottom] \
    [ord::microns_to_dbu $right] [ord::microns_to_dbu [expr {$strip_bottom + $strip_height}]]
  # Registers join the group by name. In OpenROAD an instance handle is its memory address,
  # so an order by handle would change from run to run.
  set group [odb::dbGroup_create $region "port$port"]
  set names [lsort -unique [lmap inst $members {$inst getName}]]
  foreach name $names {
    $group addInst [$block findInst $name]
  }
  utl::info FLW 3 "port $port: [llength $names] registers in x $left to $right"
}

# The prefetch registers stand in a strip of their own above the prefetch pins, since pf_ready
# reaches the address registers through their increment's select and pf_addr leaves from them,
# both within half the period
set left 1e9
set right -1e9
set members {}
foreach bterm [$block getBTerms] {
  if {[string match pf_* [$bterm getName]]} {
    set box [$bterm getBBox]
    set left [expr {min($left, [ord::dbu_to_microns [$box xMin]])}]
    set right [expr {max($right, [ord::dbu_to_microns [$box xMax]])}]
    lappend members {*}[pin_registers $bterm]
  }
}
set region [odb::dbRegion_create $block prefetch]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu $strip_bottom] \
  [ord::microns_to_dbu $right] [ord::microns_to_dbu [expr {$strip_bottom + $strip_height}]]
set group [odb::dbGroup_create $region prefetch]
set names [lsort -unique [lmap inst $members {$inst getName}]]
foreach name $names {
  $group addInst [$block findInst $name]
}
utl::info FLW 4 "prefetch: [llength $names] registers in x $left to $right"
