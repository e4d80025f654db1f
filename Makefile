# Henna-CBC build: every result is made in build/ from the committed files.
# Stages rerun when the content of their inputs changes (keys/*.sha), not on dates alone.
# Main holds release 1.5: one layout of all three speed bins, built at 833 ps with spare cells,
# signed off with the 1.0, 1.1 and 1.2 GHz limits. Earlier releases build from their own
# commits (flow/releases.mk).

include tools/flow.mk
include model/model.mk

.PHONY: all ci ci-signoff-bank bank synth-bank floorplan-bank place-bank check-bank-place timing-bank equivalence-bank early-bank picture-bank views-bank FORCE
.PHONY: early-top-synth ci-signoff-top check-bank-placed cts-bank grt-bank route-bank eco-bank final-bank timing-bank-routed signoff-bank
all: bank top
bank: check-bank-place timing-bank equivalence-bank early-bank views-bank timing-bank-routed picture-bank

BANK := build/flow-bank
# Folder of the constraints that the layout reads: the 1.2 GHz bin's, whose files set the
# period and source the common ones in constraints/. Synthesis finds those there.
SDC_DIR := constraints/1200
export SYNTH_SDC_DIR := constraints
BANK_FILES ?= rtl/bank.f
BANK_SOURCES = $(shell grep -v '^\#' $(BANK_FILES) 2>/dev/null)
BANK_CONFIG := flow/cbc_bank/config.mk
# Files that a derived configuration reads count among a stage's inputs too (BANK_CONFIG_INCLUDES)
BANK_CONFIG_INCLUDES ?=
BANK_CONFIGS = $(sort $(BANK_CONFIG) flow/cbc_bank/config.mk $(BANK_CONFIG_INCLUDES))
# Scripts of the placement step beyond the stitching: the spare groups
BANK_PLACE_FILES ?= flow/scripts/spare_place.tcl
BANK_SDC := $(SDC_DIR)/cbc_bank_func.sdc
# The constraints that a grade's file reads count among a stage's inputs too
BANK_SDC_FILES := $(sort $(BANK_SDC) constraints/cbc_bank_func.sdc)
# Early sign-off and CI read the 1.2 GHz bin's configuration; the whole sign-off runs all three
BANK_SIGNOFF_CONFIG := signoff/cbc_bank_1200.toml
BANK_SIGNOFF_CONFIGS := signoff/cbc_bank.toml signoff/cbc_bank_1100.toml signoff/cbc_bank_1200.toml
BANK_WORK := $(abspath $(BANK))/flow
BANK_RESULTS := $(BANK_WORK)/results/asap7/cbc_bank/base
BANK_NETLIST := $(BANK)/synth/cbc_bank.v
BANK_FLOORPLAN := $(BANK)/floorplan.def
BANK_PLACED := $(BANK)/placed.def
BANK_FINAL := $(BANK)/final.def
BANK_VIEWS := $(BANK)/views

# Content key of a stage: $(call key,STAGE,FILES); the file changes only when the hash does.
# Each make writes its own scratch file, since the release run's lanes may check one key at once.
define key
$(BANK)/keys/$(1).sha: FORCE
	@mkdir -p $$(@D)
	@new=$$@.new.$$$$$$$$; cat $(2) /dev/null | sha256sum > $$$$new; \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call key,synth,$(BANK_FILES) $(BANK_SOURCES) tools/synth.tcl tools/flow.mk $(BANK_SDC_FILES)))
$(eval $(call key,floorplan,$(BANK_CONFIGS) $(BANK_SDC_FILES) flow/cbc_bank/pins.tcl flow/cbc_bank/pin_order.txt \
  flow/cbc_bank/macro_place.tcl flow/cbc_bank/pdn.tcl flow/cbc_bank/wire_rc.tcl flow/scripts/scan_swap.tcl \
  flow/scripts/check_supplies.tcl))
$(eval $(call key,place,$(BANK_CONFIGS) flow/scripts/scan_stitch.tcl $(BANK_PLACE_FILES)))
$(eval $(call key,cts,$(BANK_CONFIGS) $(BANK_SDC_FILES) flow/scripts/sram_clock_detach.tcl flow/scripts/post_cts.tcl))
$(eval $(call key,eco,$(BANK_SDC_FILES) flow/scripts/eco.tcl flow/scripts/hold_repair.tcl))

# Synthesis
synth-bank: $(BANK_NETLIST)
$(BANK_NETLIST): $(BANK)/keys/synth.sha
	@test -f $(BANK_FILES) || { echo "$(BANK_FILES) is missing"; false; }
	$(call synthesize,cbc_bank,$(BANK_FILES),$(BANK_SDC),$(BANK)/synth)

# Floorplan: netlist into the database, pins, SRAMs, scan flops, taps, power grid
floorplan-bank: $(BANK_FLOORPLAN)
$(BANK_RESULTS)/2_floorplan.odb: $(BANK_NETLIST) $(BANK)/keys/floorplan.sha
	rm -rf $(BANK_RESULTS)/1_* $(BANK_RESULTS)/2_*
	$(call flow,$(BANK_CONFIG),$(BANK_WORK),$(abspath $(BANK_NETLIST)),do-yosys do-1_synth do-floorplan)
$(BANK_FLOORPLAN): $(BANK_RESULTS)/2_floorplan.odb
	ODB=$< DEF=$@ $(call pnr,flow/scripts/write_def.tcl,$(BANK)/floorplan_def.log)

# Placement: first placement and chain stitching, then global placement, repair and legalisation
place-bank: $(BANK_PLACED)
$(BANK_RESULTS)/3_place.odb: $(BANK_RESULTS)/2_floorplan.odb $(BANK)/keys/place.sha
	rm -rf $(BANK_RESULTS)/3_*
	$(call flow,$(BANK_CONFIG),$(BANK_WORK),$(abspath $(BANK_NETLIST)),do-place)
$(BANK_PLACED): $(BANK_RESULTS)/3_place.odb
	ODB=$< DEF=$@ $(call pnr,flow/scripts/write_def.tcl,$(BANK)/placed_def.log)

# Floorplan and scan targets
check-bank-place: $(BANK_FLOORPLAN) $(BANK_PLACED)
	python3 scripts/check_bank_floorplan.py --floorplan $(BANK_FLOORPLAN) --placed $(BANK_PLACED) --config $(BANK_CONFIG)

# Placed database against its constraints (nothing unmatched or unconstrained), macros and supplies
check-bank-placed: $(BANK)/check_placed.log
$(BANK)/check_placed.log: $(BANK_RESULTS)/3_place.odb $(BANK_SDC) flow/scripts/check_placed.tcl flow/scripts/read_corner.tcl
	CORNER=SS ODB=$< SDC=$(BANK_SDC) $(call pnr,flow/scripts/check_placed.tcl,$@.tmp)
	mv $@.tmp $@

# Placed timing in both modes, as sign-off reads the constraints
timing-bank: $(BANK)/timing_func.rpt $(BANK)/timing_shift.rpt
$(BANK)/timing_%.rpt: $(BANK_RESULTS)/3_place.odb $(SDC_DIR)/cbc_bank_%.sdc flow/scripts/report_timing.tcl
	ODB=$< SDC=$(SDC_DIR)/cbc_bank_$*.sdc REPORT=$@ $(call pnr,flow/scripts/report_timing.tcl,$(BANK)/timing_$*.log)
	@grep -E "^(wns|tns|hold)" $@ | sed 's/^/$*: /'

# Equivalence of the placed netlist with the RTL, scan held off
equivalence-bank: $(BANK)/equivalence/result.log
$(BANK)/equivalence/result.log: $(BANK_RESULTS)/3_place.odb $(BANK)/keys/synth.sha $(EQUIV_INPUTS)
	rm -rf $(BANK)/equivalence && mkdir -p $(BANK)/equivalence/in
	$(call reference,cbc_bank,$(BANK_FILES),$(BANK)/equivalence/in/ref.v,scan_out)
	ODB=$< NETLIST=$(BANK)/equivalence/in/placed.v $(call pnr,flow/scripts/write_netlist.tcl,$(BANK)/equivalence/netlist.log)
	cp -r $(BANK)/synth/stages $(BANK)/equivalence/in/stages
	$(call equivalence,cbc_bank,$(BANK)/equivalence,$@.tmp)
	mv $@.tmp $@

# Early sign-off on the placed DEF
early-bank: $(BANK_PLACED)
	signoff run $(BANK_SIGNOFF_CONFIG) --early $(BANK_PLACED) --out $(BANK)/signoff-early

# Clock tree from the clk pin, SRAMs on the register tree, then timing repair at both corners
cts-bank: $(BANK)/cts.def
$(BANK_RESULTS)/4_cts.odb: $(BANK_RESULTS)/3_place.odb $(BANK)/keys/cts.sha
	rm -rf $(BANK_RESULTS)/4_* $(BANK_RESULTS)/5_* $(BANK_RESULTS)/6_*
	$(call flow,$(BANK_CONFIG),$(BANK_WORK),$(abspath $(BANK_NETLIST)),do-cts)
$(BANK)/cts.def: $(BANK_RESULTS)/4_cts.odb
	ODB=$< DEF=$@ $(call pnr,flow/scripts/write_def.tcl,$(BANK)/cts_def.log)

# Global routing with repair on its wires
grt-bank: $(BANK)/global_route.def
$(BANK_RESULTS)/5_1_grt.odb: $(BANK_RESULTS)/4_cts.odb
	rm -rf $(BANK_RESULTS)/5_* $(BANK_RESULTS)/6_*
	$(call flow,$(BANK_CONFIG),$(BANK_WORK),$(abspath $(BANK_NETLIST)),do-5_1_grt)
$(BANK)/global_route.def: $(BANK_RESULTS)/5_1_grt.odb
	ODB=$< DEF=$@ $(call pnr,flow/scripts/write_def.tcl,$(BANK)/global_route_def.log)

# Detailed routing and filler cells
route-bank: $(BANK)/routed.def
$(BANK_RESULTS)/5_3_fillcell.odb: $(BANK_RESULTS)/5_1_grt.odb
	rm -rf $(BANK_RESULTS)/5_2_* $(BANK_RESULTS)/5_3_* $(BANK_RESULTS)/5_4_* $(BANK_RESULTS)/5_route.* $(BANK_RESULTS)/6_*
	$(call flow,$(BANK_CONFIG),$(BANK_WORK),$(abspath $(BANK_NETLIST)),do-5_2_route do-5_3_fillcell)
$(BANK)/routed.def: $(BANK_RESULTS)/5_3_fillcell.odb
	ODB=$< DEF=$@ $(call pnr,flow/scripts/write_def.tcl,$(BANK)/routed_def.log)

# Repair on the extracted wires at both corners, and a new route of what it changed. Where
# nothing fails, the routed database goes on unchanged. The final stage starts from its copy.
eco-bank: $(BANK)/eco.def
$(BANK_RESULTS)/5_route.odb: $(BANK_RESULTS)/5_3_fillcell.odb $(BANK)/keys/eco.sha
	rm -rf $(BANK_RESULTS)/5_4_* $(BANK_RESULTS)/5_route.* $(BANK_RESULTS)/6_*
	FLOW_SCAN_FREE=1 ODB=$< OUTPUT=$(BANK_RESULTS)/5_4_eco.odb SDC=$(BANK_SDC) LAYER_PARASITICS_FILE=flow/cbc_bank/wire_rc.tcl \
	  DONT_USE_CELLS='$(FLOW_DONT_USE)' REPORT=$(BANK)/eco.rpt $(call pnr,flow/scripts/eco.tcl,$(BANK)/eco.log)
	cp $(BANK_RESULTS)/5_1_grt.sdc $(BANK_RESULTS)/5_route.sdc
	cp $(BANK_RESULTS)/5_4_eco.odb $@
$(BANK)/eco.def: $(BANK_RESULTS)/5_route.odb
	ODB=$< DEF=$@ $(call pnr,flow/scripts/write_def.tcl,$(BANK)/eco_def.log)

# Final database, DEF and GDS
final-bank: $(BANK_FINAL) $(BANK_VIEWS)/cbc_bank.gds
$(BANK_RESULTS)/6_final.odb: $(BANK_RESULTS)/5_route.odb
	$(call flow,$(BANK_CONFIG),$(BANK_WORK),$(abspath $(BANK_NETLIST)),do-finish)
$(BANK_FINAL): $(BANK_RESULTS)/6_final.odb
	ODB=$< DEF=$@ $(call pnr,flow/scripts/write_def.tcl,$(BANK)/final_def.log)
$(BANK_VIEWS)/cbc_bank.gds: $(BANK_RESULTS)/6_final.odb
	$(call flow,$(BANK_CONFIG),$(BANK_WORK),$(abspath $(BANK_NETLIST)),do-gds)
	mkdir -p $(@D)
	cp $(BANK_RESULTS)/6_final.gds $@

# Routed timing with extracted wires, one corner a session; TT for the clock's insertion delay and skew
timing-bank-routed: $(BANK)/timing/routed_func_SS.rpt $(BANK)/timing/routed_func_FF.rpt \
  $(BANK)/timing/routed_func_TT.rpt $(BANK)/timing/routed_shift_SS.rpt $(BANK)/timing/routed_shift_FF.rpt
$(BANK)/timing/routed_%.rpt: $(BANK_RESULTS)/6_final.odb $(BANK_VIEWS)/cbc_bank.spef flow/scripts/report_stage.tcl \
  flow/scripts/read_corner.tcl $(wildcard constraints/cbc_bank_*.sdc $(SDC_DIR)/cbc_bank_*.sdc)
	mkdir -p $(@D)
	ODB=$< SPEF=$(BANK_VIEWS)/cbc_bank.spef SDC=$(SDC_DIR)/cbc_bank_$(word 1,$(subst _, ,$*)).sdc \
	  CORNER=$(word 2,$(subst _, ,$*)) REPORT=$@ $(call pnr,flow/scripts/report_stage.tcl,$(BANK)/timing/routed_$*.log)
	@grep -E "^(wns|tns|hold) " $@ | sed 's/^/$*: /'

# Views for the top and the hand-off: abstract, netlist, parasitics, GDS, and a timing view
# for each corner from constraints without drivers
views-bank: $(BANK_VIEWS)/cbc_bank.lef $(BANK_VIEWS)/cbc_bank.v $(BANK_VIEWS)/cbc_bank.spef \
  $(BANK_VIEWS)/cbc_bank.gds $(BANK_VIEWS)/cbc_bank_SS.lib $(BANK_VIEWS)/cbc_bank_TT.lib $(BANK_VIEWS)/cbc_bank_FF.lib
$(BANK_VIEWS)/cbc_bank.lef $(BANK_VIEWS)/cbc_bank.v $(BANK_VIEWS)/cbc_bank.spef &: $(BANK_RESULTS)/6_final.odb \
  flow/scripts/write_handoff.tcl
	ODB=$< VIEWS=$(BANK_VIEWS) $(call pnr,flow/scripts/write_handoff.tcl,$(BANK)/handoff.log)
$(BANK_VIEWS)/cbc_bank_%.lib: $(BANK_RESULTS)/6_final.odb $(BANK_VIEWS)/cbc_bank.spef $(BANK_SDC_FILES) flow/scripts/write_views.tcl \
  flow/scripts/read_corner.tcl
	FLOW_VIEWS=1 FLOW_SCAN_FREE=1 CORNER=$* ODB=$< SDC=$(BANK_SDC) VIEWS=$(BANK_VIEWS) \
	  $(call pnr,flow/scripts/write_views.tcl,$(BANK)/views_$*.log)

# Placement and layout pictures
picture-bank: $(BANK)/placed.png $(BANK)/routed.png
$(BANK)/placed.png: $(BANK_PLACED) flow/scripts/picture.tcl
	$(call picture,$(BANK_PLACED),$@,$(BANK)/picture.log)
	convert $@ -colors 16 $@
$(BANK)/routed.png: $(BANK_FINAL) flow/scripts/picture.tcl
	$(call picture,$(BANK_FINAL),$@,$(BANK)/picture_routed.log)
	convert $@ -colors 16 $@

# Whole sign-off of the partition with both grades' limits, each with its own constraints,
# from the sources to GDS and views; BANK_SIGNOFF_FLAGS=--release for the release bars
BANK_SIGNOFF_FLAGS ?=
BANK_SIGNOFF_CORES ?= 8
signoff-bank: final-bank views-bank
	@status=0; for config in $(BANK_SIGNOFF_CONFIGS); do \
	  name=$$(basename $$config .toml); \
	  signoff run $$config -j $(BANK_SIGNOFF_CORES) $(BANK_SIGNOFF_FLAGS) > $(BANK)/signoff-$$name.log 2>&1 || status=1; \
	  echo "== $$name"; tail -40 $(BANK)/signoff-$$name.log; \
	done; exit $$status

# The held bench: the locked bench with both ECO bench patches, in build/bench/tb
BENCH_SRC := build/bench
BENCH_PATCHES := eco/tb.patch eco/eco2_tb.patch
.PHONY: bench-sources
bench-sources: $(BENCH_SRC)/patched
$(BENCH_SRC)/patched: $(BENCH_PATCHES) $(wildcard tb/* tb/models/*)
	rm -rf $(BENCH_SRC)
	mkdir -p $(BENCH_SRC)
	cp -r tb $(BENCH_SRC)/
	for patch in $(BENCH_PATCHES); do patch -s -p1 -d $(BENCH_SRC) < $$patch || exit 1; done
	touch $@
BENCH_FILES = $(addprefix $(BENCH_SRC)/,$(shell cat tb/bench.f))

# Sign-off of the sources and the bench, as continuous integration runs it: the bench,
# coverage and mutants with the 1.0 GHz configuration of each level, lock and design with
# the other bins'
CI_SIGNOFF_CHECKS := lock,design,bench,coverage,mutants
CI_SIGNOFF_CORES := 8
ci-signoff-bank: bench-sources
	signoff run signoff/cbc_bank.toml -j $(CI_SIGNOFF_CORES) --only $(CI_SIGNOFF_CHECKS) --out build/signoff-ci/cbc_bank
	signoff run signoff/cbc_bank_1100.toml -j $(CI_SIGNOFF_CORES) --only lock,design --out build/signoff-ci/cbc_bank_1100
	signoff run signoff/cbc_bank_1200.toml -j $(CI_SIGNOFF_CORES) --only lock,design --out build/signoff-ci/cbc_bank_1200

ci-signoff-top: bench-sources
	signoff run signoff/henna_cbc.toml -j $(CI_SIGNOFF_CORES) --only $(CI_SIGNOFF_CHECKS) --out build/signoff-ci/henna_cbc
	signoff run signoff/henna_cbc_1100.toml -j $(CI_SIGNOFF_CORES) --only lock,design --out build/signoff-ci/henna_cbc_1100
	signoff run signoff/henna_cbc_1200.toml -j $(CI_SIGNOFF_CORES) --only lock,design --out build/signoff-ci/henna_cbc_1200

# Top level, from its own include, which names its targets in TOP_TARGETS and TOP_CI_STEPS
TOP_TARGETS ?=
-include flow/henna_cbc/henna_cbc.mk
.PHONY: top
top: $(TOP_TARGETS)

# Early sign-off of the top on its synthesized netlist, with the partition's routed views
early-top-synth: synth-top views-bank
	signoff run $(TOP_SIGNOFF_CONFIG) --early $(TOP_NETLIST) --out $(TOP_BUILD)/signoff-early-synth \
	  -D bank_views=$(BANK_VIEWS)

TOP_CI_STEPS = early-top-synth

include scripts/checks.mk

# Gated SRAM clocks of the partition, beside the scan shift
include scripts/gated_clock.mk
include scripts/mutants/mutants.mk

# The partition scan shift reads its routed netlist
scan-shift-bank: views-bank

# Bench runs in both simulators, outside sign-off: the held bench's runs of the design
# files, and ECO 2's bench cases alone
SIM_RUNS = $(shell python3 -c "import json; print(' '.join(a.replace(' +', ',').lstrip('+') for a in json.load(open('designs/henna_cbc.json'))['bench']['plusargs']))") \
  test=duplicate_reused test=duplicate_next_draw test=duplicate_back_to_back test=duplicate_unstarted \
  test=duplicate_reset test=duplicate_traffic
sim sim-poppy: bench-sources
include tools/sim.mk
SIM_BENCH_FILES = $(BENCH_FILES)

# The bump list and the drop check's feed points, against their generator
.PHONY: check-bump-map
check-bump-map:
	python3 scripts/bump_map.py --check

# Stacked supply vias, pin order, floorplan and chains of the routed top
.PHONY: check-top-final
check-top-final: check-bump-map
	ODB=$(TOP_RESULTS)/6_final.odb $(call pnr,flow/scripts/check_power_stacks.tcl,$(TOP_BUILD)/check_power_stacks.log)
	@tail -1 $(TOP_BUILD)/check_power_stacks.log
	python3 scripts/check_pin_order.py $(TOP_FINAL) flow/henna_cbc/pin_order.txt $(TOP_BUILD)/flow/views/cbc_bank.lef
	python3 scripts/check_top_floorplan.py $(TOP_FINAL) flow/henna_cbc/config.mk $(TOP_BUILD)/flow/views/cbc_bank.lef
	python3 scripts/check_scan_chains.py $(TOP_FINAL) --partition $(BANK_DEF) --write $(TOP_BUILD)/scan_chains_final.txt

# Hand-off views of both levels: GDS, LEF, Liberty by corner, netlist, SPEF and SDC by mode
# (the grade's constraints) beside constraints by mode and port budgets with the 1.0 GHz
# constraints, with one manifest
include flow/views.mk

# Spare cells, earlier releases, the release run
include flow/spares.mk
include flow/releases.mk
include flow/release.mk

# Power of both levels from their sign-offs, and the power goals
include flow/power.mk
include flow/targets.mk

# Two lists of make steps side by side, each step after the other in its lane; every step
# runs, and the call fails if one does: $(call two_lanes,STEPS,OTHER_STEPS,NAME)
define two_lanes
	mkdir -p build/steps
	scripts/run_steps.sh $(1) > build/steps/lane-$(3).log 2>&1 & lane=$$!; \
	  scripts/run_steps.sh $(2); status=$$?; \
	  wait $$lane || status=1; \
	  echo "lane $(3):"; cat build/steps/lane-$(3).log; \
	  exit $$status
endef

# Continuous integration: every step runs, and the run fails if one does, in two lanes side
# by side: sign-off of the sources and benches at 8 threads, and the flow through placement
# and the partition's layout at 4. The held bench that both lanes read is made first.
CI_SIGNOFF_STEPS = ci-signoff-bank ci-signoff-top
CI_FLOW_STEPS = check-bump-map xcheck page-release-case gated-clock-sim gated-clock-probe-open gated-clock-probe-miss gated-clock-probe-term check-bank-placed \
  check-bank-place timing-bank equivalence-bank early-bank $(TOP_CI_STEPS) scan-shift-bank
CI_STEPS = $(CI_SIGNOFF_STEPS) $(CI_FLOW_STEPS)
ci:
	$(MAKE) --no-print-directory bench-sources
	$(call two_lanes,$(CI_SIGNOFF_STEPS),$(CI_FLOW_STEPS),sign-off)
