# henna_cbc top level: synthesis, floorplan, placement and early checks
# The tool calls (synthesize, flow, pnr, PICTURE_EXE) come from tools/flow.mk.

TOP_BUILD ?= build/flow-top
BANK_VIEWS ?= build/flow-bank/views
# The flow's configuration, and the constraints that a grade's own file reads with it
TOP_CONFIG ?= flow/henna_cbc/config.mk
# Files that a derived configuration reads, and scripts of its placement step
TOP_CONFIG_INCLUDES ?=
TOP_PLACE_FILES ?=
TOP_SDC_FILES = $(sort $(SDC_DIR)/henna_cbc_func.sdc constraints/henna_cbc_func.sdc)
# Prefix of the sources: empty for rtl/, a copy's folder for a trial
TOP_SRC ?=
# Synthesis keeps the draw table's input nets by name, so that a metal-only patch can tap them
TOP_KEEP_NETS := start_valid start_draw[*] end_valid end_draw[*]
TOP_RESULTS = $(TOP_BUILD)/flow/results/asap7/henna_cbc/base
TOP_NETLIST = $(TOP_BUILD)/synth/henna_cbc.v
TOP_PLACED_DEF = $(TOP_BUILD)/henna_cbc_place.def
TOP_SOURCES = $(addprefix $(TOP_SRC),$(shell grep -hv '^\#' rtl/bank.f rtl/top.f))
TOP_FLOW = $(call flow,$(TOP_CONFIG),$(CURDIR)/$(TOP_BUILD)/flow,$(CURDIR)/$(TOP_NETLIST),$(1))

.PHONY: synth-top floorplan-top place-top check-top-place route-trial-top early-top top-picture
TOP_TARGETS += check-top-place route-trial-top early-top top-picture

# The flow and the early check read the partition's views from a copy of their own, which
# changes only when a view's content does. The partition's flow rewrites its views as it
# goes, and a copy taken by date alone had two runs of one netlist read different views.
TOP_VIEW_FILES = cbc_bank.lef cbc_bank_SS.lib cbc_bank_TT.lib cbc_bank_FF.lib cbc_bank.gds
TOP_VIEWS = $(addprefix $(TOP_BUILD)/flow/views/,$(TOP_VIEW_FILES))

$(TOP_VIEWS): $(TOP_BUILD)/flow/views/%: $(BANK_VIEWS)/% top-views-changed
	@mkdir -p $(@D)
	@cmp -s $(BANK_VIEWS)/$* $@ || { cp $(BANK_VIEWS)/$* $@ && echo "$*: copied from $(BANK_VIEWS)"; }

.PHONY: top-views-changed
top-views-changed:

# The flow's own copy of the partition's views at SS and FF, with the clock insertion that the
# tree aims at taken from the registers' mean arrival in the port budgets of that corner
TOP_CTS_VIEWS = $(TOP_BUILD)/flow/cts_views/cbc_bank_SS.lib $(TOP_BUILD)/flow/cts_views/cbc_bank_FF.lib
$(TOP_CTS_VIEWS): $(TOP_BUILD)/flow/cts_views/cbc_bank_%.lib: $(BANK_VIEWS)/cbc_bank_%.lib $(BANK_VIEWS)/cbc_bank_budgets_%.sdc \
  scripts/cts_view.py top-views-changed
	@mkdir -p $(@D)
	python3 scripts/cts_view.py $(BANK_VIEWS)/cbc_bank_$*.lib $(BANK_VIEWS)/cbc_bank_budgets_$*.sdc $@.tmp
	@cmp -s $@.tmp $@ && rm $@.tmp || mv $@.tmp $@

# The partition's own chains come from its routed DEF, for the inversions of each whole chain.
BANK_DEF ?= $(BANK)/final.def

# From the clock tree on, each stage starts from the database that the stage before saved
# and writes a DEF beside it. A stage reruns when its database or its own scripts change.
TOP_FINAL = $(TOP_BUILD)/henna_cbc_final.def
TOP_OUT = $(TOP_BUILD)/views

.PHONY: cts-top grt-top route-top eco-top final-top timing-top-routed views-top picture-top-routed signoff-top
TOP_TARGETS += final-top timing-top-routed views-top picture-top-routed

# synthesis, with the partition as a black box
synth-top: $(TOP_NETLIST)

$(TOP_BUILD)/henna_cbc.f: rtl/bank.f rtl/top.f
	mkdir -p $(TOP_BUILD)
	$(if $(TOP_SRC),grep -hv '^#' rtl/bank.f rtl/top.f | sed 's|^|$(TOP_SRC)|',cat rtl/bank.f rtl/top.f) > $@

$(TOP_NETLIST): export SYNTH_KEEP_NETS = $(TOP_KEEP_NETS)
$(TOP_NETLIST): $(TOP_BUILD)/henna_cbc.f $(TOP_SOURCES) $(TOP_SDC_FILES)
	$(call synthesize,henna_cbc,$(TOP_BUILD)/henna_cbc.f,$(SDC_DIR)/henna_cbc_func.sdc,$(TOP_BUILD)/synth,cbc_bank)

# Every input of the layout by content, so that two runs can be shown to have read the same
TOP_LAYOUT_FILES = tools/flow.mk $(sort flow/henna_cbc/config.mk $(TOP_CONFIG)) $(wildcard flow/henna_cbc/*.tcl) flow/henna_cbc/pin_order.txt flow/henna_cbc/bumps.txt \
  $(TOP_SDC_FILES) $(TOP_CONFIG_INCLUDES) $(TOP_PLACE_FILES)

# floorplan, partitions, pins, scan flops and power grid
floorplan-top: $(TOP_RESULTS)/2_floorplan.odb
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_NETLIST) $(TOP_VIEWS) $(TOP_CTS_VIEWS) $(TOP_LAYOUT_FILES)
	sha256sum $(TOP_NETLIST) $(TOP_VIEWS) $(TOP_CTS_VIEWS) $(TOP_LAYOUT_FILES) > $(TOP_BUILD)/inputs.sha
	$(call TOP_FLOW,do-yosys do-1_synth do-floorplan)

# global placement, scan chains, a first timing repair, placed DEF, and slow-corner timing
# before and after the repair (and in shift after it)
place-top: $(TOP_PLACED_DEF)
$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb
	rm -rf $(TOP_RESULTS)/3_* $(TOP_RESULTS)/4_* $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	$(call TOP_FLOW,do-place do-3_6_place_repair_timing)
$(TOP_PLACED_DEF): $(TOP_RESULTS)/3_place.odb
	ODB=$(TOP_RESULTS)/3_6_place_repair_timing.odb DEF=$(TOP_PLACED_DEF) \
	  $(call pnr,flow/scripts/write_def.tcl,$(TOP_BUILD)/write_def.log)
	ODB=$(TOP_RESULTS)/3_place.odb VIEWS=$(TOP_BUILD)/flow/views SDC=$(SDC_DIR)/henna_cbc_func.sdc \
	  $(call pnr,flow/henna_cbc/report_place.tcl,$(TOP_BUILD)/timing_place.rpt)
	ODB=$(TOP_RESULTS)/3_6_place_repair_timing.odb VIEWS=$(TOP_BUILD)/flow/views SDC=$(SDC_DIR)/henna_cbc_func.sdc \
	  $(call pnr,flow/henna_cbc/report_place.tcl,$(TOP_BUILD)/timing_repair.rpt)
	ODB=$(TOP_RESULTS)/3_6_place_repair_timing.odb VIEWS=$(TOP_BUILD)/flow/views SDC=$(SDC_DIR)/henna_cbc_shift.sdc \
	  $(call pnr,flow/henna_cbc/report_place.tcl,$(TOP_BUILD)/timing_repair_shift.rpt)


check-top-place: place-top
	ODB=$(TOP_RESULTS)/2_floorplan.odb $(call pnr,flow/scripts/check_power_stacks.tcl,$(TOP_BUILD)/check_power_stacks_floorplan.log)
	@tail -1 $(TOP_BUILD)/check_power_stacks_floorplan.log
	python3 scripts/check_pin_order.py $(TOP_PLACED_DEF) flow/henna_cbc/pin_order.txt $(TOP_BUILD)/flow/views/cbc_bank.lef
	python3 scripts/check_top_floorplan.py $(TOP_PLACED_DEF) flow/henna_cbc/config.mk $(TOP_BUILD)/flow/views/cbc_bank.lef
	python3 scripts/check_scan_chains.py $(TOP_PLACED_DEF) --partition $(BANK_DEF) --write $(TOP_BUILD)/scan_chains.txt

# Trial global route of the repaired placement: congestion and timing on its wires
route-trial-top: place-top
	CORNER=SS ODB=$(TOP_RESULTS)/3_6_place_repair_timing.odb VIEWS=$(TOP_BUILD)/flow/views \
	  CONGESTION=$(TOP_BUILD)/congestion.rpt $(call pnr,flow/henna_cbc/trial_route.tcl,$(TOP_BUILD)/trial_route.log)

early-top: place-top
	signoff run $(TOP_SIGNOFF_CONFIG) --early $(TOP_PLACED_DEF) --out $(TOP_BUILD)/signoff-early \
	  -D bank_views=$(TOP_BUILD)/flow/views

top-picture: place-top
	DEF=$(TOP_PLACED_DEF) VIEWS=$(TOP_BUILD)/flow/views PNG=$(TOP_BUILD)/henna_cbc_place.png QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_EXE) -no_init -exit flow/henna_cbc/picture.tcl > $(TOP_BUILD)/picture.log 2>&1
	convert $(TOP_BUILD)/henna_cbc_place.png -resize 700x -colors 16 $(TOP_BUILD)/henna_cbc_place.png

# clock tree from clk, balanced against the partitions' insertion delay, then repair at SS and FF
cts-top: $(TOP_BUILD)/henna_cbc_cts.def
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb flow/henna_cbc/post_cts.tcl flow/henna_cbc/wire_rc.tcl flow/scripts/hold_repair.tcl
	rm -rf $(TOP_RESULTS)/4_* $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	$(call TOP_FLOW,do-cts)
$(TOP_BUILD)/henna_cbc_cts.def: $(TOP_RESULTS)/4_cts.odb
	ODB=$< DEF=$@ $(call pnr,flow/scripts/write_def.tcl,$(TOP_BUILD)/cts_def.log)

# global routing, and timing repair on its wires
grt-top: $(TOP_BUILD)/henna_cbc_grt.def
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb flow/henna_cbc/post_grt.tcl flow/scripts/hold_repair.tcl flow/scripts/recover_grt.tcl flow/scripts/recover_power.tcl
	rm -rf $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	$(call TOP_FLOW,do-5_1_grt)
$(TOP_BUILD)/henna_cbc_grt.def: $(TOP_RESULTS)/5_1_grt.odb
	ODB=$< DEF=$@ $(call pnr,flow/scripts/write_def.tcl,$(TOP_BUILD)/grt_def.log)

# detailed routing on M2 to M7 and filler cells
route-top: $(TOP_BUILD)/henna_cbc_route.def
$(TOP_RESULTS)/5_3_fillcell.odb: $(TOP_RESULTS)/5_1_grt.odb flow/henna_cbc/post_route.tcl
	rm -rf $(TOP_RESULTS)/5_2_* $(TOP_RESULTS)/5_3_* $(TOP_RESULTS)/5_4_* $(TOP_RESULTS)/5_route.* $(TOP_RESULTS)/6_*
	$(call TOP_FLOW,do-5_2_route do-5_3_fillcell)
$(TOP_BUILD)/henna_cbc_route.def: $(TOP_RESULTS)/5_3_fillcell.odb
	ODB=$< DEF=$@ $(call pnr,flow/scripts/write_def.tcl,$(TOP_BUILD)/route_def.log)

# repair on the extracted wires at SS and FF, with the partitions by their views, and a new
# route of what it changed; where nothing fails the routed database goes on unchanged
eco-top: $(TOP_BUILD)/henna_cbc_eco.def
# Aims of the repair on extracted wires (ps), set for the 833 ps build
TOP_ECO_HOLD_MARGIN ?= 10
TOP_ECO_SETUP_MARGIN ?= 25
# Hold aim of a second pass at the slow corner alone; empty for none. It was 40 ps for the
# flat run's earlier reference at the fill inputs, which the flow's port margin
# (FLOW_PORT_MARGIN) now covers at both corners; at 833 ps that pass padded 6,672 endpoints.
TOP_ECO_SLOW_HOLD_MARGIN ?=
# Power recovery on the extracted wires: thresholds raised where every path keeps this
# setup slack (ps) at 833 ps; empty for none
TOP_RECOVER_MARGIN ?= 30
TOP_FLOW_PORT_MARGIN ?= 15 0
# Hold at the capturing pins after the repair (ps at FF on paths from ports and from registers),
# for the flat run's reference and the repair's underated clock paths
TOP_HOLD_PIN_MARGIN ?= 12 2
TOP_ECO_RUN = FLOW_SCAN_FREE=1 FLOW_PORT_MARGIN='$(TOP_FLOW_PORT_MARGIN)' SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) SDC=$(SDC_DIR)/henna_cbc_func.sdc BANK_VIEWS=$(TOP_BUILD)/flow/views \
  LAYER_PARASITICS_FILE=flow/henna_cbc/wire_rc.tcl DONT_USE_CELLS='$(FLOW_DONT_USE)'
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_3_fillcell.odb flow/scripts/eco.tcl flow/scripts/recover_power.tcl flow/scripts/hold_repair.tcl
	rm -rf $(TOP_RESULTS)/5_4_* $(TOP_RESULTS)/5_route.* $(TOP_RESULTS)/6_*
	$(TOP_ECO_RUN) HOLD_CLOCK_UNDERATED=1 HOLD_PIN_MARGIN='$(TOP_HOLD_PIN_MARGIN)' HOLD_PIN_CELL=BUFx2_ASAP7_75t_R HOLD_PIN_SETUP=20 ICG_SETUP_SLACK=10 \
	  HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) RECOVER_MARGIN=$(TOP_RECOVER_MARGIN) ODB=$< OUTPUT=$(TOP_RESULTS)/5_4_eco.odb \
	  REPORT=$(TOP_BUILD)/eco.rpt $(call pnr,flow/scripts/eco.tcl,$(TOP_BUILD)/eco.log)
	$(if $(TOP_ECO_SLOW_HOLD_MARGIN),$(TOP_ECO_RUN) ECO_CORNERS=slow HOLD_MARGIN=$(TOP_ECO_SLOW_HOLD_MARGIN) \
	  ODB=$(TOP_RESULTS)/5_4_eco.odb OUTPUT=$(TOP_RESULTS)/5_4_eco_slow.odb REPORT=$(TOP_BUILD)/eco_slow.rpt \
	  $(call pnr,flow/scripts/eco.tcl,$(TOP_BUILD)/eco_slow.log) && mv $(TOP_RESULTS)/5_4_eco_slow.odb $(TOP_RESULTS)/5_4_eco.odb)
	cp $(TOP_RESULTS)/5_1_grt.sdc $(TOP_RESULTS)/5_route.sdc
	cp $(TOP_RESULTS)/5_4_eco.odb $@
$(TOP_BUILD)/henna_cbc_eco.def: $(TOP_RESULTS)/5_route.odb
	ODB=$< DEF=$@ $(call pnr,flow/scripts/write_def.tcl,$(TOP_BUILD)/eco_def.log)

# final database and DEF, and the GDS merged with the partition's GDS, which brings the SRAMs
final-top: $(TOP_FINAL) $(TOP_OUT)/henna_cbc.gds
$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb
	$(call TOP_FLOW,do-finish)
$(TOP_FINAL): $(TOP_RESULTS)/6_final.odb
	ODB=$< DEF=$@ $(call pnr,flow/scripts/write_def.tcl,$(TOP_BUILD)/final_def.log)
$(TOP_OUT)/henna_cbc.gds: $(TOP_RESULTS)/6_final.odb
	$(call TOP_FLOW,do-gds)
	mkdir -p $(@D)
	cp $(TOP_RESULTS)/6_final.gds $@

# hand-off views: abstract, netlist, parasitics, constraints, GDS, and a timing view for
# each corner from constraints without drivers
views-top: $(TOP_OUT)/henna_cbc.lef $(TOP_OUT)/henna_cbc.v $(TOP_OUT)/henna_cbc.spef $(TOP_OUT)/henna_cbc.gds \
  $(TOP_OUT)/henna_cbc_SS.lib $(TOP_OUT)/henna_cbc_TT.lib $(TOP_OUT)/henna_cbc_FF.lib \
  $(TOP_OUT)/henna_cbc_func.sdc $(TOP_OUT)/henna_cbc_shift.sdc
$(TOP_OUT)/henna_cbc.lef $(TOP_OUT)/henna_cbc.v $(TOP_OUT)/henna_cbc.spef &: $(TOP_RESULTS)/6_final.odb \
  flow/henna_cbc/write_handoff.tcl
	ODB=$< VIEWS=$(TOP_OUT) $(call pnr,flow/henna_cbc/write_handoff.tcl,$(TOP_BUILD)/handoff.log)
$(TOP_OUT)/henna_cbc_%.lib: $(TOP_RESULTS)/6_final.odb $(TOP_OUT)/henna_cbc.spef $(TOP_SDC_FILES) \
  flow/henna_cbc/write_views.tcl flow/scripts/read_corner.tcl
	FLOW_VIEWS=1 FLOW_SCAN_FREE=1 CORNER=$* ODB=$< SDC=$(SDC_DIR)/henna_cbc_func.sdc VIEWS=$(TOP_OUT) \
	  BANK_VIEWS=$(TOP_BUILD)/flow/views $(call pnr,flow/henna_cbc/write_views.tcl,$(TOP_BUILD)/views_$*.log)

# routed timing with extracted wires, one corner a session, in both modes, and at TT in func
# for the clock's insertion delay and skew
timing-top-routed: $(TOP_BUILD)/timing/routed_func_SS.rpt $(TOP_BUILD)/timing/routed_func_FF.rpt \
  $(TOP_BUILD)/timing/routed_func_TT.rpt $(TOP_BUILD)/timing/routed_shift_SS.rpt $(TOP_BUILD)/timing/routed_shift_FF.rpt
$(TOP_BUILD)/timing/routed_%.rpt: $(TOP_RESULTS)/6_final.odb $(TOP_OUT)/henna_cbc.spef flow/henna_cbc/report_routed.tcl \
  flow/scripts/read_corner.tcl $(wildcard constraints/henna_cbc_*.sdc $(SDC_DIR)/henna_cbc_*.sdc)
	mkdir -p $(@D)
	ODB=$< SPEF=$(TOP_OUT)/henna_cbc.spef SDC=$(SDC_DIR)/henna_cbc_$(word 1,$(subst _, ,$*)).sdc \
	  CORNER=$(word 2,$(subst _, ,$*)) BANK_VIEWS=$(TOP_BUILD)/flow/views REPORT=$@ \
	  $(call pnr,flow/henna_cbc/report_routed.tcl,$(TOP_BUILD)/timing/routed_$*.log)
	@grep -E "^(wns|tns|hold) " $@ | sed 's/^/$*: /'

# routed picture
picture-top-routed: $(TOP_BUILD)/henna_cbc_route.png
$(TOP_BUILD)/henna_cbc_route.png: $(TOP_FINAL) flow/henna_cbc/picture.tcl
	DEF=$(TOP_FINAL) VIEWS=$(TOP_BUILD)/flow/views PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_EXE) -no_init -exit flow/henna_cbc/picture.tcl > $(TOP_BUILD)/picture_route.log 2>&1
	convert $@ -resize 700x -colors 16 $@

# Whole sign-off of the top on the routed layout and its views with both grades' limits,
# each with its own constraints. It runs long at this size, so it keeps its logs and takes
# the cores that one sign-off may use. Early sign-off reads the grade's configuration.
TOP_SIGNOFF_CONFIG ?= signoff/henna_cbc_1200.toml
TOP_SIGNOFF_CONFIGS ?= signoff/henna_cbc.toml signoff/henna_cbc_1100.toml signoff/henna_cbc_1200.toml
TOP_SIGNOFF_FLAGS ?=
TOP_SIGNOFF_CORES ?= 8
signoff-top: final-top views-top
	@status=0; for config in $(TOP_SIGNOFF_CONFIGS); do \
	  name=$$(basename $$config .toml); \
	  signoff run $$config -j $(TOP_SIGNOFF_CORES) $(TOP_SIGNOFF_FLAGS) > $(TOP_BUILD)/signoff-$$name.log 2>&1 || status=1; \
	  echo "== $$name"; tail -40 $(TOP_BUILD)/signoff-$$name.log; \
	done; exit $$status
