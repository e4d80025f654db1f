# henna_cbc top level: synthesis, floorplan, placement and early checks
# The tool calls (synthesize, flow, pnr, PICTURE_EXE) come from tools/flow.mk.

TOP_BUILD ?= build/flow-top
BANK_VIEWS ?= build/flow-bank/views
TOP_RESULTS = $(TOP_BUILD)/flow/results/asap7/henna_cbc/base
TOP_NETLIST = $(TOP_BUILD)/synth/henna_cbc.v
TOP_PLACED_DEF = $(TOP_BUILD)/henna_cbc_place.def
TOP_SOURCES = $(shell grep -hv '^\#' rtl/bank.f rtl/top.f)
TOP_FLOW = $(call flow,flow/henna_cbc/config.mk,$(CURDIR)/$(TOP_BUILD)/flow,$(CURDIR)/$(TOP_NETLIST),$(1))

.PHONY: synth-top floorplan-top place-top check-top-place route-trial-top early-top top-picture
TOP_TARGETS += check-top-place route-trial-top early-top top-picture

# synthesis, with the partition as a black box
synth-top: $(TOP_NETLIST)

$(TOP_BUILD)/henna_cbc.f: rtl/bank.f rtl/top.f
	mkdir -p $(TOP_BUILD)
	cat rtl/bank.f rtl/top.f > $@

$(TOP_NETLIST): $(TOP_BUILD)/henna_cbc.f $(TOP_SOURCES) constraints/henna_cbc_func.sdc
	$(call synthesize,henna_cbc,$(TOP_BUILD)/henna_cbc.f,constraints/henna_cbc_func.sdc,$(TOP_BUILD)/synth,cbc_bank)

# The flow and the early check read the partition's views from a copy of their own, which
# changes only when a view's content does. The partition's flow rewrites its views as it
# goes, and a copy taken by date alone had two runs of one netlist read different views.
TOP_VIEW_FILES = cbc_bank.lef cbc_bank_SS.lib cbc_bank_TT.lib cbc_bank_FF.lib
TOP_VIEWS = $(addprefix $(TOP_BUILD)/flow/views/,$(TOP_VIEW_FILES))

$(TOP_BUILD)/flow/views/%: top-views-changed
	@mkdir -p $(@D)
	@cmp -s $(BANK_VIEWS)/$* $@ || { cp $(BANK_VIEWS)/$* $@ && echo "$*: copied from $(BANK_VIEWS)"; }

.PHONY: top-views-changed
top-views-changed:

# Every input of the layout by content, so that two runs can be shown to have read the same
TOP_LAYOUT_FILES = tools/flow.mk flow/henna_cbc/config.mk $(wildcard flow/henna_cbc/*.tcl) flow/henna_cbc/pin_order.txt \
  constraints/henna_cbc_func.sdc

# floorplan, partitions, pins, scan flops and power grid
floorplan-top: $(TOP_NETLIST) $(TOP_VIEWS)
	sha256sum $(TOP_NETLIST) $(TOP_VIEWS) $(TOP_LAYOUT_FILES) > $(TOP_BUILD)/inputs.sha
	$(call TOP_FLOW,do-yosys do-1_synth do-floorplan)

# global placement, scan chains, a first timing repair, placed DEF, and slow-corner timing
# before and after the repair (and in shift after it)
place-top: floorplan-top
	$(call TOP_FLOW,do-place do-3_6_place_repair_timing)
	ODB=$(TOP_RESULTS)/3_6_place_repair_timing.odb DEF=$(TOP_PLACED_DEF) \
	  $(call pnr,flow/scripts/write_def.tcl,$(TOP_BUILD)/write_def.log)
	ODB=$(TOP_RESULTS)/3_place.odb VIEWS=$(TOP_BUILD)/flow/views SDC=constraints/henna_cbc_func.sdc \
	  $(call pnr,flow/henna_cbc/report_place.tcl,$(TOP_BUILD)/timing_place.rpt)
	ODB=$(TOP_RESULTS)/3_6_place_repair_timing.odb VIEWS=$(TOP_BUILD)/flow/views SDC=constraints/henna_cbc_func.sdc \
	  $(call pnr,flow/henna_cbc/report_place.tcl,$(TOP_BUILD)/timing_repair.rpt)
	ODB=$(TOP_RESULTS)/3_6_place_repair_timing.odb VIEWS=$(TOP_BUILD)/flow/views SDC=constraints/henna_cbc_shift.sdc \
	  $(call pnr,flow/henna_cbc/report_place.tcl,$(TOP_BUILD)/timing_repair_shift.rpt)

# The partition's own chains come from its routed DEF, for the inversions of each whole chain.
BANK_DEF ?= build/flow-bank/final.def

check-top-place: place-top
	python3 scripts/check_pin_order.py $(TOP_PLACED_DEF) flow/henna_cbc/pin_order.txt $(TOP_BUILD)/flow/views/cbc_bank.lef
	python3 scripts/check_top_floorplan.py $(TOP_PLACED_DEF) flow/henna_cbc/config.mk $(TOP_BUILD)/flow/views/cbc_bank.lef
	python3 scripts/check_scan_chains.py $(TOP_PLACED_DEF) --partition $(BANK_DEF) --write $(TOP_BUILD)/scan_chains.txt

# Trial global route of the repaired placement: congestion and timing on its wires
route-trial-top: place-top
	CORNER=SS ODB=$(TOP_RESULTS)/3_6_place_repair_timing.odb VIEWS=$(TOP_BUILD)/flow/views \
	  CONGESTION=$(TOP_BUILD)/congestion.rpt $(call pnr,flow/henna_cbc/trial_route.tcl,$(TOP_BUILD)/trial_route.log)

early-top: place-top
	signoff run signoff/henna_cbc.toml --early $(TOP_PLACED_DEF) --out $(TOP_BUILD)/signoff-early \
	  -D bank_views=$(TOP_BUILD)/flow/views

top-picture: place-top
	DEF=$(TOP_PLACED_DEF) VIEWS=$(TOP_BUILD)/flow/views PNG=$(TOP_BUILD)/henna_cbc_place.png QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_EXE) -no_init -exit flow/henna_cbc/picture.tcl > $(TOP_BUILD)/picture.log 2>&1
	convert $(TOP_BUILD)/henna_cbc_place.png -resize 700x -colors 16 $(TOP_BUILD)/henna_cbc_place.png
