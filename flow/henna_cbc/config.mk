# henna_cbc top level: one layout for all three speed bins, built at 833 ps with spare cells

# design
export DESIGN_NAME = henna_cbc
export DESIGN_NICKNAME = henna_cbc
export PLATFORM = asap7
export SDC_FILE = constraints/1200/henna_cbc_func.sdc
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT RVT
export ADDITIONAL_LEFS = $(WORK_HOME)/views/cbc_bank.lef
export ADDITIONAL_LIBS = $(WORK_HOME)/cts_views/cbc_bank_SS.lib
export ADDITIONAL_GDS = $(WORK_HOME)/views/cbc_bank.gds

# corners: setup at SS, hold at FF, each with the partition's view of that corner. The flow
# reads a copy whose clock insertion is the mean arrival at the partition's registers
# (scripts/cts_view.py), so that the tree clocks them with the top's own; timing is the same.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(WORK_HOME)/cts_views/cbc_bank_SS.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(WORK_HOME)/cts_views/cbc_bank_FF.lib

# wire estimates, with clock wires on M5
export LAYER_PARASITICS_FILE = flow/henna_cbc/wire_rc.tcl

# floorplan
# The outline is four partitions and three 12 um channels wide, two partitions and the
# 91 um band high, on the site grid. It follows the partition's size. The core stops a row
# short of the north and south edges, so that the outer rails stay inside the die.
export DIE_AREA = 0 0 437.67 293.22
export CORE_AREA = 0 0.27 437.67 292.95
export FOOTPRINT_TCL = flow/henna_cbc/floorplan.tcl
export PDN_TCL = flow/henna_cbc/power_grid.tcl
export POST_PDN_TCL = flow/henna_cbc/ports.tcl
# The channels keep no rows: a cell there could reach a pin under a partition only by a
# horizontal wire over it, where no horizontal layer is free.
export MACRO_ROWS_HALO_X = 6
export MACRO_ROWS_HALO_Y = 1
# The partitions are placed by the floorplan script. Without pins at that step, the macro
# step would put soft blockages of 10 um round them, over the port and skid strips.
export MACRO_PLACE_HALO = 0 0
export POST_FLOORPLAN_TCL = flow/henna_cbc/scan_swap.tcl

# placement
# Of 0.56, 0.58 and 0.60, a density of 0.56 gave a trial global route the most slack on
# its wires, with as little overflow as 0.60.
export PLACE_DENSITY = 0.56
# Spare groups go in after a first global placement, ahead of the stitching, which then
# takes their flops into the chains by location
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scripts/spare_place.tcl
export SPARE_STITCH_TCL = flow/henna_cbc/scan_stitch.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = flow/henna_cbc/repair_dont_use.tcl
# Repair aim on estimated wires. With the stock aim, the repair after placement left paths
# 21 to 25 ps short once routed (the return path's valid into the page tracker's read
# counts, the prefetch address), and the repair on extracted wires brought them only to
# -1.4 ps. An aim of 20 ps gave +14.6 ps routed and +8.9 ps flat; 10 ps gave -11.8 ps flat.
export SETUP_SLACK_MARGIN = 20

# clock tree: LVT buffers, skew bounded. The partitions' clk pins are sinks whose own
# insertion delay comes from their timing views, and the tree is balanced against it.
export CTS_ARGS = -repair_clock_nets -max_skew 25 -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# timing repair after the tree, with the port budgets taken against it
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/henna_cbc/post_cts.tcl
export TOP_SDC = constraints/1200/henna_cbc_func.sdc
# Hold is repaired with the clock paths underated (flow/scripts/hold_repair.tcl), since the
# repair times it without clock reconvergence pessimism removal. The aim covers the
# derate on the unshared part of the tree, about 10 ps at FF between branches.
export HOLD_CLOCK_UNDERATED = 1

# Margins of the south-edge ports in the flow's constraints alone: output setup and input hold
# (ps), for the flat run's earlier reference (constraints/henna_cbc_func.sdc)
export FLOW_PORT_MARGIN = 15 0
export HOLD_SLACK_MARGIN = 15

# routing: signals up to M7, M8 and M9 carry the power mesh alone
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = flow/henna_cbc/post_grt.tcl
export POST_DETAIL_ROUTE_TCL = flow/henna_cbc/post_route.tcl

# Spare grid: the partitions' halo, and the distance from any row to a group that the grid
# aims at. Groups stay out of the port and skid fences, so a group sits at least 18.8 um
# above the south rows, and 22.5 um there allows the band's own pitch instead of one twice
# as dense. The band's column over the central channel, where the clock enters and the fill
# FIFO's paths run, is kept free.
export SPARE_HALO = 6 1
export SPARE_DISTANCE = 22.5
export SPARE_KEEPOUTS = 213.03 100.98 224.64 192.24
export SPARE_MIN_GROUPS = 46

# Power recovery on the global routes: buffers one size down where every path through them
# keeps this setup slack (ps) on the global routes' parasitics (flow/scripts/recover_grt.tcl)
export RECOVER_GRT_MARGIN = 40
