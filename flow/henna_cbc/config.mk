# henna_cbc top level

# design
export DESIGN_NAME = henna_cbc
export DESIGN_NICKNAME = henna_cbc
export PLATFORM = asap7
export SDC_FILE = constraints/henna_cbc_func.sdc
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT RVT
export ADDITIONAL_LEFS = $(WORK_HOME)/views/cbc_bank.lef
export ADDITIONAL_LIBS = $(WORK_HOME)/views/cbc_bank_SS.lib

# floorplan
# The outline is four partitions and three 12 um channels wide, two partitions and the
# 91 um band high, on the site grid. It follows the partition's size. The core stops a row
# short of the north and south edges, so that the outer rails stay inside the die.
export DIE_AREA = 0 0 437.67 293.22
export CORE_AREA = 0 0.27 437.67 292.95
export FOOTPRINT_TCL = flow/henna_cbc/floorplan.tcl
export PDN_TCL = flow/henna_cbc/power_grid.tcl
# The channels keep no rows: a cell there could reach a pin under a partition only by a
# horizontal wire over it, where no horizontal layer is free.
export MACRO_ROWS_HALO_X = 6
export MACRO_ROWS_HALO_Y = 1
export POST_FLOORPLAN_TCL = flow/henna_cbc/scan_swap.tcl

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/henna_cbc/scan_stitch.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = flow/henna_cbc/repair_dont_use.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
