# henna_cbc top level, release 1.3 base: the 1.1 GHz grade's flow with spare cells
include flow/henna_cbc/config_1100.mk

# Spare groups go in after a first global placement, ahead of the stitching, which
# then takes their flops into the chains by location
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scripts/spare_place.tcl
export SPARE_STITCH_TCL = flow/henna_cbc/scan_stitch.tcl

# Spare grid: the partitions' halo, and the distance from any row to a group that the grid
# aims at. Groups stay out of the port and skid fences, so a group sits at least 18.8 um
# above the south rows, and 22.5 um there allows the band's own pitch instead of one twice
# as dense. The band's column over the central channel, where the clock enters and the fill
# FIFO's paths run, is kept free.
export SPARE_HALO = 6 1
export SPARE_DISTANCE = 22.5
export SPARE_KEEPOUTS = 213.03 100.98 224.64 192.24
export SPARE_MIN_GROUPS = 46
