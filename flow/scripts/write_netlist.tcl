# Netlist of a saved database for equivalence, without taps and the scan outputs,
# which the RTL ties low and the layout stitches
read_db $::env(ODB)
set block [ord::get_db_block]
foreach name {scan_out[0] scan_out[1]} {
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST)
