# cbc_bank partition, release 1.3 base: the 1.1 GHz grade's flow with spare cells
include flow/cbc_bank/config_1100.mk

# Spare groups go in after the first global placement, ahead of the stitching, which
# then takes their flops into the chains by location
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scripts/spare_place.tcl
export SPARE_STITCH_TCL = flow/scripts/scan_stitch.tcl

# Spare grid: the SRAMs' halo, and the distance from any row to a group that the grid aims at
export SPARE_HALO = 2 2
export SPARE_DISTANCE = 18
export SPARE_MIN_GROUPS = 13
