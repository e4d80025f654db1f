# Power stacks and bump pins, then south-edge pins, port registers and return skids,
# placed once the power grid stands

source [file join [file dirname [info script]] power_stacks.tcl]
source [file join [file dirname [info script]] bumps.tcl]

set block [ord::get_db_block]
set banks [lsort -dictionary [get_cells -filter "ref_name == cbc_bank" *]]
set master [[$block findInst [get_full_name [lindex $banks 0]]] getMaster]
set bank_height [ord::dbu_to_microns [$master getHeight]]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set south_y [ord::dbu_to_microns [[[$block findInst u_bank4] getBBox] yMin]]
set north_y [ord::dbu_to_microns [[[$block findInst u_bank0] getBBox] yMin]]

source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] port_regions.tcl]
source [file join [file dirname [info script]] skid_regions.tcl]
