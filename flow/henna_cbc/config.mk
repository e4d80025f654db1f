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
export ADDITIONAL_GDS = $(WORK_HOME)/views/cbc_bank.gds

# corners: setup at SS, hold at FF, each with the partition's view of that corner
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(WORK_HOME)/views/cbc_bank_SS.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(WORK_HOME)/views/cbc_bank_FF.lib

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
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/henna_cbc/scan_stitch.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = flow/henna_cbc/repair_dont_use.tcl

# clock tree: LVT buffers, skew bounded. The partitions' clk pins are sinks whose own
# insertion delay comes from their timing views, and the tree is balanced against it.
export CTS_ARGS = -repair_clock_nets -max_skew 25 -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# timing repair after the tree, with the port budgets taken against it
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/henna_cbc/post_cts.tcl
export TOP_SDC = constraints/henna_cbc_func.sdc
# With a margin of 10 ps, routed hold at the fill FIFO came out 10 ps under the global
# route's, at +0.0 ps.
export HOLD_SLACK_MARGIN = 20

# routing: signals up to M7, M8 and M9 carry the power mesh alone
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = flow/henna_cbc/post_grt.tcl
export POST_DETAIL_ROUTE_TCL = flow/henna_cbc/post_route.tcl
