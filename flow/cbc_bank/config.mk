# cbc_bank partition: one layout for all three speed bins, built at 833 ps with spare cells
export DESIGN_NAME = cbc_bank
export DESIGN_NICKNAME = cbc_bank
export PLATFORM = asap7

# Libraries
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export SDC_FILE = constraints/1200/cbc_bank_func.sdc

# Corners: setup at SS, hold at FF, the SRAM's only view in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Wire estimates, with clock wires on M5
export LAYER_PARASITICS_FILE = flow/cbc_bank/wire_rc.tcl

# Floorplan: a margin of 20 sites and 4 rows leaves the supply pins to the M6 straps alone
export DIE_AREA = 0 0 100.71 100.71
export CORE_AREA = 1.08 1.08 99.63 99.63
export FOOTPRINT_TCL = flow/cbc_bank/pins.tcl
export POST_FLOORPLAN_TCL = flow/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = flow/cbc_bank/macro_place.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = flow/cbc_bank/pdn.tcl
export POST_PDN_TCL = flow/scripts/check_supplies.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# Placement. Spare groups go in after the first global placement, ahead of the stitching,
# which then takes their flops into the chains by location.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scripts/spare_place.tcl
export SPARE_STITCH_TCL = flow/scripts/scan_stitch.tcl
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100

# Clock tree: LVT buffers, skew bounded, SRAMs off the tree builder's macro tree
export PRE_CTS_TCL = flow/scripts/sram_clock_detach.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 12 \
  -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# Timing repair after the tree, with the port budgets taken against it
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/scripts/post_cts.tcl
export BANK_SDC = constraints/1200/cbc_bank_func.sdc
export HOLD_SLACK_MARGIN = 10

# Spare grid: the SRAMs' halo, and the distance from any row to a group that the grid aims at
export SPARE_HALO = 2 2
export SPARE_DISTANCE = 18
export SPARE_MIN_GROUPS = 13
