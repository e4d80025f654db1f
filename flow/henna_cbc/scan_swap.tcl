# Scan flops in place of the plain ones, before the chains are stitched

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 10 "no scan_en net"
}

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx\d_ASAP7_75t_\w+$} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# Each DFFHQNxN becomes SDFHxN in LVT, whatever threshold synthesis or the floorplan's
# repair gave it, keeping its name, nets and placement group. The layout steps may not
# choose scan flops, so these stay LVT to the end.
set swapped 0
foreach inst $flops {
  regexp {^DFFHQNx(\d)_} [[$inst getMaster] getName] -> drive
  set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_L]
  if {$twin eq "NULL"} {
    utl::error FLW 11 "no scan twin for [[$inst getMaster] getName]"
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  incr swapped
}
utl::info FLW 12 "$swapped flops swapped to SDFH LVT"

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master] || ([string match SDFH* $master] && ![string match *_75t_L $master])} {
    utl::error FLW 13 "[$inst getName] ($master) is no LVT scan flop"
  }
}
