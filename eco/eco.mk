# ECO 1 on release 1.0: patched sources, synthesis of the patched top, the netlist patch,
# its proof on the synthesized netlist and its layout on release 1.0's routed top.
# Release 1.0's files and targets stay as they are. The layout of the ECO runs in a make
# of its own with TOP_ECO=1 and TOP_BUILD=build/eco, which shares the top's stage rules
# from the final stage on (flow/henna_cbc/henna_cbc.mk).

ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)
RELEASE_BUILD := build/flow-top
RELEASE_RESULTS := $(RELEASE_BUILD)/flow/results/asap7/henna_cbc/base
RELEASE_NETLIST := $(RELEASE_BUILD)/synth/henna_cbc.v
ECO_MAKE = $(MAKE) --no-print-directory TOP_ECO=1 TOP_BUILD=$(ECO_BUILD)

# Patched copies of the RTL and the bench
.PHONY: eco-sources
eco-sources: $(ECO_SRC)/patched
$(ECO_SRC)/patched: $(ECO_PATCHES) $(wildcard rtl/* tb/* tb/models/*)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

ECO_DESIGN_FILES = $(ECO_SRC)/rtl/cbc_pkg.sv $(filter-out $(ECO_SRC)/rtl/cbc_pkg.sv,$(addprefix $(ECO_SRC)/,$(shell grep -hv '^\#' rtl/bank.f rtl/top.f)))
ECO_BENCH_FILES = $(addprefix $(ECO_SRC)/,$(shell cat tb/bench.f))
ECO_SIM_RUNS = $(shell python3 -c "import json; print(' '.join(a.replace(' +', ',').lstrip('+') for a in json.load(open('eco/design.json'))['bench']['plusargs']))")

# Bench runs on the patched sources, and the four-state reset check with the patch applied
.PHONY: eco-sim eco-xcheck
eco-sim: eco-sources
	$(MAKE) --no-print-directory sim SIM_BUILD=$(ECO_BUILD)/tb SIM_DESIGN_FILES='$(ECO_DESIGN_FILES)' \
	  SIM_BENCH_FILES='$(ECO_BENCH_FILES)' SIM_RUNS='$(ECO_SIM_RUNS)'
eco-xcheck: eco-sources
	$(MAKE) --no-print-directory xcheck XCHECK_DESIGN='$(ECO_DESIGN_FILES)' CHECKS_BUILD=$(ECO_BUILD)/checks

# Synthesis of the patched top, the partition a black box as in release 1.0
ECO_NETLIST := $(ECO_BUILD)/synth/henna_cbc.v
.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)
$(ECO_BUILD)/henna_cbc.f: $(ECO_SRC)/patched
	grep -hv '^#' rtl/bank.f rtl/top.f | sed 's|^|$(ECO_SRC)/|' > $@
$(ECO_NETLIST): $(ECO_BUILD)/henna_cbc.f constraints/henna_cbc_func.sdc
	$(call synthesize,henna_cbc,$(ECO_BUILD)/henna_cbc.f,constraints/henna_cbc_func.sdc,$(ECO_BUILD)/synth,cbc_bank)

# The netlist patch from release 1.0's synthesized netlist to the patched one. Each register
# that the change reaches selects between its old logic and the patched logic with the
# stray test (head_open) held low. Prefetch counts lean to zero in the random words,
# where strays show.
ECO_PATCH := $(ECO_BUILD)/patch.txt
PATCH_LIBS = $(foreach vt,LVT SLVT RVT,$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
$(ECO_PATCH): $(RELEASE_NETLIST) $(ECO_NETLIST) scripts/eco_patch.py $(BANK_VIEWS)/cbc_bank.v
	python3 scripts/eco_patch.py --old $(RELEASE_NETLIST) --new $(ECO_NETLIST) --macro-netlist $(BANK_VIEWS)/cbc_bank.v \
	  --macro cbc_bank $(foreach lib,$(PATCH_LIBS),--lib $(lib)) --pivot u_fill_dispatch.head_open \
	  --lean-zero 'reg:u_pages.prefetch_count_q*' --patch $@ --summary $(ECO_BUILD)/patch_summary.json

# The patch on release 1.0's synthesized netlist, proved equal to the patched synthesis by
# sign-off's equivalence check before any layout work
ECO_EDITED := $(ECO_BUILD)/netlist/henna_cbc_edited.def
$(ECO_EDITED): $(ECO_PATCH) $(RELEASE_NETLIST) eco/edit_netlist.tcl eco/apply_patch.tcl
	mkdir -p $(@D)
	ECO_PATCH=$(ECO_PATCH) NETLIST=$(RELEASE_NETLIST) OUTPUT=$(@D)/henna_cbc_edited.v OUTPUT_DEF=$@ \
	  BANK_LEF=$(BANK_VIEWS)/cbc_bank.lef BANK_LIB=$(BANK_VIEWS)/cbc_bank_SS.lib READ_CORNER=flow/scripts/read_corner.tcl \
	  CORNER=SS $(call pnr,eco/edit_netlist.tcl,$(@D)/edit.log)
$(ECO_BUILD)/netlist/equiv.log: $(ECO_EDITED) $(ECO_NETLIST) $(ECO_SRC)/patched signoff/henna_cbc_eco.toml
	signoff run signoff/henna_cbc_eco.toml -j 4 --only equiv -D eco_def=$(ECO_EDITED) \
	  --out $(ECO_BUILD)/signoff-netlist-equiv > $@.tmp 2>&1 || { cat $@.tmp; false; }
	grep -q '^PASS  equiv' $@.tmp || { cat $@.tmp; false; }
	mv $@.tmp $@
	@grep equiv $@

.PHONY: eco-equiv-netlist
eco-equiv-netlist: $(ECO_BUILD)/netlist/equiv.log

ifeq ($(TOP_ECO),1)
# The patch on release 1.0's routed top, with its cells placed beside what they connect to,
# sized on estimated wires and routed incrementally. The setup margin is the repair's
# aim on estimated wires, which lost about 50 ps to the route in trials.
$(TOP_RESULTS)/5_3_fillcell.odb: $(RELEASE_RESULTS)/6_final.odb $(ECO_PATCH) $(ECO_BUILD)/netlist/equiv.log \
  eco/eco1_layout.tcl eco/apply_patch.tcl flow/henna_cbc/wire_rc.tcl $(TOP_VIEWS)
	rm -rf $(TOP_RESULTS)
	mkdir -p $(TOP_RESULTS)
	ODB=$< ECO_PATCH=$(ECO_PATCH) OUTPUT=$@ REPORT=$(ECO_BUILD)/layout.rpt HOLD_LIST=$(ECO_BUILD)/released.txt \
	  SETUP_MARGIN=60 CORNER=SS READ_CORNER=flow/scripts/read_corner.tcl BANK_VIEWS=$(TOP_BUILD)/flow/views \
	  SDC=constraints/henna_cbc_func.sdc LAYER_PARASITICS_FILE=flow/henna_cbc/wire_rc.tcl DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	  $(call pnr,eco/eco1_layout.tcl,$(ECO_BUILD)/layout.log)
	@cat $(ECO_BUILD)/layout.rpt

# The flow's repair stage on the extracted wires, every released cell held
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_3_fillcell.odb flow/scripts/eco.tcl
	rm -rf $(TOP_RESULTS)/5_4_* $(TOP_RESULTS)/5_route.* $(TOP_RESULTS)/6_*
	FLOW_SCAN_FREE=1 HOLD_MARGIN=5 SETUP_MARGIN=30 HOLD_LIST=$(ECO_BUILD)/released.txt ODB=$< \
	  OUTPUT=$(TOP_RESULTS)/5_4_eco.odb SDC=constraints/henna_cbc_func.sdc BANK_VIEWS=$(TOP_BUILD)/flow/views \
	  LAYER_PARASITICS_FILE=flow/henna_cbc/wire_rc.tcl DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	  REPORT=$(TOP_BUILD)/eco.rpt $(call pnr,flow/scripts/eco.tcl,$(TOP_BUILD)/eco.log)
	cp $(RELEASE_RESULTS)/5_route.sdc $(TOP_RESULTS)/5_route.sdc
	cp $(TOP_RESULTS)/5_4_eco.odb $@
	@cat $(TOP_BUILD)/eco.rpt
endif

# The ECO's top from release 1.0's routed database: final stage, GDS, views, routed timing
# and picture, in a make of its own
.PHONY: eco-top eco-signoff-top eco-views eco-timing-routed
eco-top: $(RELEASE_RESULTS)/6_final.odb $(RELEASE_BUILD)/henna_cbc_final.def $(ECO_SRC)/patched views-bank
	$(ECO_MAKE) final-top views-top timing-top-routed picture-top-routed

# Whole sign-off of the shipped top
ECO_SIGNOFF_FLAGS ?=
eco-signoff-top: eco-top
	$(ECO_MAKE) TOP_SIGNOFF_CONFIG=signoff/henna_cbc_eco.toml TOP_SIGNOFF_FLAGS='$(ECO_SIGNOFF_FLAGS)' signoff-top

# The project's own checks on the shipped top
ECO_CHECKS := $(ECO_BUILD)/checks
ECO_FINAL_FILES = TOP_FINAL_NETLIST=$(ECO_BUILD)/views/henna_cbc.v TOP_FINAL_SPEF=$(ECO_BUILD)/views/henna_cbc.spef \
  TOP_FINAL_DEF=$(ECO_BUILD)/henna_cbc_final.def CHECKS_BUILD=$(ECO_CHECKS)
.PHONY: eco-scan-shift eco-flat-timing eco-check-final eco-check-targets
eco-scan-shift:
	$(MAKE) --no-print-directory scan-shift-top $(ECO_FINAL_FILES)
eco-flat-timing:
	$(MAKE) --no-print-directory flat-timing $(ECO_FINAL_FILES)
eco-check-final:
	$(ECO_MAKE) check-top-final
eco-check-targets:
	$(MAKE) --no-print-directory check-targets $(ECO_FINAL_FILES) LATENCY_LOG='$(ECO_BUILD)/tb/verilator-logs/test=latency.log'

# Hand-off views of the shipped top
eco-views: eco-top
	$(ECO_MAKE) views-top

# Sign-off of the ECO's sources and bench, as continuous integration runs it
.PHONY: ci-signoff-eco
ci-signoff-eco: eco-sources
	signoff run signoff/henna_cbc_eco.toml -j $(CI_SIGNOFF_CORES) --only $(CI_SIGNOFF_CHECKS) --out $(ECO_BUILD)/signoff-ci

# Picture of the band with the ECO's cells highlighted
.PHONY: eco-picture
eco-picture: $(ECO_BUILD)/eco_cells.png
$(ECO_BUILD)/eco_cells.png: $(ECO_BUILD)/henna_cbc_final.def eco/picture.tcl
	DEF=$< VIEWS=$(ECO_BUILD)/flow/views HOLD_LIST=$(ECO_BUILD)/released.txt AREA="100 90 330 200" PNG=$@ \
	  QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -gui -no_init eco/picture.tcl > $(ECO_BUILD)/eco_picture.log 2>&1
	convert $@ -resize 900x -colors 32 $@
