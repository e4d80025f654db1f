# Release 1.3: release 1.1 as the frozen start, the base at both levels, ECO 2 on the base
# top, the whole sign-off of the base partition and of the shipped top with both grades'
# limits, then the project's own checks at both periods; every step runs, and the run fails
# if one does. R13_SIGNOFF_FLAGS=--release for the release bars.

R13_SIGNOFF_FLAGS ?=
# The base's own variables first, so that any stage rule that a check reaches sees the
# base's configurations, then the shipped top's files
R13_SHIPPED = BANK_VIEWS=$(BASE_BANK)/views BANK_DEF=$(BASE_BANK)/final.def TOP_BUILD=$(ECO2_LAYOUT) \
  TOP_FINAL_NETLIST=$(ECO2_LAYOUT)/views/henna_cbc.v TOP_FINAL_SPEF=$(ECO2_LAYOUT)/views/henna_cbc.spef \
  TOP_FINAL_DEF=$(ECO2_LAYOUT)/henna_cbc_final.def
R13_MAKE = $(BASE_MAKE) $(R13_SHIPPED)

.PHONY: signoff-r13 signoff-top-eco2 frozen-top-base flat-timing-r13 scan-shift-r13 check-final-r13 check-spares-r13 \
  check-targets-r13 views-r13

# Whole sign-off of the shipped top with both grades' limits, each with its own constraints
signoff-top-eco2: final-bank eco-top eco2-layout
	$(MAKE) --no-print-directory eco2-signoff-top CONFIG=signoff/henna_cbc_eco2.toml ECO2_SIGNOFF_FLAGS='$(R13_SIGNOFF_FLAGS)'
	$(MAKE) --no-print-directory eco2-signoff-top CONFIG=signoff/henna_cbc_1100_eco2.toml ECO2_SIGNOFF_FLAGS='$(R13_SIGNOFF_FLAGS)'

# The base top as a drop-in for release 1.1's: its frozen table alone
frozen-top-base: eco-top top-base
	signoff run signoff/henna_cbc_1100_base.toml -j 4 --only frozen --out $(BASE_BUILD)/signoff-frozen-top

# Flat timing across both levels of the shipped top at 1,000 and 909 ps
flat-timing-r13:
	$(R13_MAKE) SDC_DIR=constraints CHECKS_BUILD=$(BASE_BUILD)/checks-1000 flat-timing
	$(R13_MAKE) SDC_DIR=constraints/1100 CHECKS_BUILD=$(BASE_BUILD)/checks flat-timing

# Scan shift through every chain of both levels, spare flops included
scan-shift-r13:
	$(R13_MAKE) CHECKS_BUILD=$(BASE_BUILD)/checks scan-shift-bank scan-shift-top

# Stacked supply vias, pin order, floorplan and chains of the shipped top
check-final-r13:
	$(MAKE) --no-print-directory eco2-check-final

# The spare grid of both levels' routed base, and the probe on which its check fails
check-spares-r13:
	$(MAKE) --no-print-directory check-spares SPARE_BANK_DEF=$(BASE_BANK)/final.def SPARE_TOP_DEF=$(BASE_TOP)/henna_cbc_final.def
	$(MAKE) --no-print-directory check-spares-probe SPARE_BANK_DEF=$(BASE_BANK)/final.def

# Targets at both periods, with the clock spread of each period's flat run
check-targets-r13: eco2-sim
	$(R13_MAKE) CHECKS_BUILD=$(BASE_BUILD)/checks-1000 LATENCY_LOG='$(ECO2_BUILD)/tb/verilator-logs/test=latency.log' check-targets
	$(R13_MAKE) CHECKS_BUILD=$(BASE_BUILD)/checks LATENCY_LOG='$(ECO2_BUILD)/tb/verilator-logs/test=latency.log' check-targets

# Builds in two lanes, release 1.1 beside the base and ECO 2, then the sign-offs in one lane
# and the project's own checks in the other. The sources that both read are made first.
R13_BUILD_R11 = eco-top
R13_BUILD_BASE = top-base eco2-layout eco2-sim
R13_SIGNOFF_STEPS = signoff-bank-base signoff-top-eco2
R13_CHECK_STEPS = eco2-equiv-netlist eco2-equiv-probe frozen-top-base flat-timing-r13 scan-shift-r13 eco2-xcheck \
  eco2-sim-release11 check-final-r13 check-spares-r13 check-targets-r13 views-r13 eco2-mutants
SIGNOFF_R13_STEPS = $(R13_BUILD_R11) $(R13_BUILD_BASE) $(R13_SIGNOFF_STEPS) $(R13_CHECK_STEPS)
define two_lanes
	mkdir -p build/steps
	scripts/run_steps.sh $(1) > build/steps/lane-$(3).log 2>&1 & lane=$$!; \
	  scripts/run_steps.sh $(2); status=$$?; \
	  wait $$lane || status=1; \
	  echo "lane $(3):"; cat build/steps/lane-$(3).log; \
	  exit $$status
endef
signoff-r13:
	$(MAKE) --no-print-directory eco-sources eco2-sources
	$(call two_lanes,$(R13_BUILD_R11),$(R13_BUILD_BASE),release-1.1-build)
	$(call two_lanes,$(R13_CHECK_STEPS),$(R13_SIGNOFF_STEPS),checks)

# Sign-off of ECO 2's sources and bench, as continuous integration runs it: every locked
# bench run and ECO 2's cases on its RTL
.PHONY: ci-signoff-eco2
ci-signoff-eco2: eco2-sources
	signoff run signoff/henna_cbc_eco2.toml -j $(CI_SIGNOFF_CORES) --only lock,design,bench --out $(BASE_BUILD)/signoff-ci/henna_cbc_eco2
	signoff run signoff/henna_cbc_1100_eco2.toml -j $(CI_SIGNOFF_CORES) --only lock,design --out $(BASE_BUILD)/signoff-ci/henna_cbc_1100_eco2

# Hand-off views of release 1.3: the base partition's and the shipped top's views with the
# 1.1 GHz constraints from the stage rules, and the constraints by mode and the port budgets
# of both levels again with the 1.0 GHz constraints, with one manifest
R13_VIEWS_1000 := $(BASE_BUILD)/views-1000
R13_BANK_RESULTS := $(BASE_BANK)/flow/results/asap7/cbc_bank/base
R13_TOP_RESULTS := $(ECO2_LAYOUT)/flow/results/asap7/henna_cbc/base
R13_SDC_1000 = $(foreach mode,$(VIEW_MODES),$(R13_VIEWS_1000)/cbc_bank_$(mode).sdc $(R13_VIEWS_1000)/henna_cbc_$(mode).sdc) \
  $(foreach corner,$(TIMING_CORNERS),$(R13_VIEWS_1000)/cbc_bank_budgets_$(corner).sdc $(R13_VIEWS_1000)/henna_cbc_budgets_$(corner).sdc)
views-r13: bank-base eco2-layout
	$(BASE_MAKE) views-bank
	mkdir -p $(R13_VIEWS_1000)
	for mode in $(VIEW_MODES); do \
	  CORNER=SS ODB=$(R13_BANK_RESULTS)/6_final.odb SPEF=$(BASE_BANK)/views/cbc_bank.spef SDC=constraints/cbc_bank_$$mode.sdc \
	    OUT=$(R13_VIEWS_1000)/cbc_bank_$$mode.sdc FIGURES=$(R13_VIEWS_1000)/cbc_bank_$$mode.figures \
	    $(call pnr,flow/scripts/write_mode_sdc.tcl,$(R13_VIEWS_1000)/cbc_bank_sdc_$$mode.log) || exit 1; \
	  CORNER=SS ODB=$(R13_TOP_RESULTS)/6_final.odb SPEF=$(ECO2_LAYOUT)/views/henna_cbc.spef SDC=constraints/henna_cbc_$$mode.sdc \
	    BANK_VIEWS=$(ECO2_LAYOUT)/flow/views OUT=$(R13_VIEWS_1000)/henna_cbc_$$mode.sdc FIGURES=$(R13_VIEWS_1000)/henna_cbc_$$mode.figures \
	    $(call pnr,flow/scripts/write_mode_sdc.tcl,$(R13_VIEWS_1000)/henna_cbc_sdc_$$mode.log) || exit 1; \
	done
	for corner in $(TIMING_CORNERS); do \
	  CORNER=$$corner ODB=$(R13_BANK_RESULTS)/6_final.odb SPEF=$(BASE_BANK)/views/cbc_bank.spef SDC=constraints/cbc_bank_func.sdc \
	    OUT=$(R13_VIEWS_1000)/cbc_bank_budgets_$$corner.sdc \
	    $(call pnr,flow/scripts/write_budgets.tcl,$(R13_VIEWS_1000)/cbc_bank_budgets_$$corner.log) || exit 1; \
	  CORNER=$$corner ODB=$(R13_TOP_RESULTS)/6_final.odb SPEF=$(ECO2_LAYOUT)/views/henna_cbc.spef SDC=constraints/henna_cbc_func.sdc \
	    BANK_VIEWS=$(ECO2_LAYOUT)/flow/views OUT=$(R13_VIEWS_1000)/henna_cbc_budgets_$$corner.sdc \
	    $(call pnr,flow/scripts/write_budgets.tcl,$(R13_VIEWS_1000)/henna_cbc_budgets_$$corner.log) || exit 1; \
	done
	sha256sum $(call level_views,cbc_bank,$(BASE_BANK)/views) $(call level_views,henna_cbc,$(ECO2_LAYOUT)/views) \
	  $(R13_SDC_1000) > $(BASE_BUILD)/views.sha256
	@wc -l < $(BASE_BUILD)/views.sha256 | sed 's/$$/ files in the manifest/'

# Pictures of the band with the spare cells, and of the three groups that ECO 2 took gates
# from, the taken gates in their own colour
.PHONY: eco2-picture
eco2-picture: $(ECO2_LAYOUT)/eco2_spares.png $(ECO2_LAYOUT)/eco2_spares_taken.png
eco2_picture = DEF=$(ECO2_LAYOUT)/henna_cbc_final.def VIEWS=$(ECO2_LAYOUT)/flow/views SPARE_MAP=$(ECO2_LAYOUT)/layout/spare_map.txt \
  AREA="$(1)" RESOLUTION=$(2) PNG=$(3) QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -gui -no_init eco/eco2_picture.tcl > $(3).log 2>&1
$(ECO2_LAYOUT)/eco2_spares.png: $(ECO2_LAYOUT)/henna_cbc_final.def eco/eco2_picture.tcl
	$(call eco2_picture,0 96 437.67 197,0.08,$@)
	convert $@ -resize 1000x -colors 32 $@
$(ECO2_LAYOUT)/eco2_spares_taken.png: $(ECO2_LAYOUT)/henna_cbc_final.def eco/eco2_picture.tcl
	$(call eco2_picture,128 112 188 156,0.02,$@)
	convert $@ -resize 900x -colors 32 $@

# The sign-off's DRC on further draws of windows for the shipped layouts of both levels,
# and the windows drawn at least once over those runs and the whole sign-offs
DRC_SEEDS_BANK ?= 2 3 4 5
DRC_SEEDS_TOP ?= 2 3
DRC_SEED_CORES ?= 4
.PHONY: drc-seeds-r13 drc-windows-r13
drc-seeds-r13:
	mkdir -p $(BASE_BUILD)/drc-seeds
	for seed in $(DRC_SEEDS_BANK); do \
	  signoff run signoff/cbc_bank_1100_base.toml -j $(DRC_SEED_CORES) --only drc --seed $$seed --out $(BASE_BUILD)/drc-seeds/bank-s$$seed \
	    > $(BASE_BUILD)/drc-seeds/bank-s$$seed.log 2>&1 || exit 1; done
	for seed in $(DRC_SEEDS_TOP); do \
	  signoff run signoff/henna_cbc_1100_eco2.toml -j $(DRC_SEED_CORES) --only drc --seed $$seed --out $(BASE_BUILD)/drc-seeds/top-s$$seed \
	    > $(BASE_BUILD)/drc-seeds/top-s$$seed.log 2>&1 || exit 1; done
drc-windows-r13:
	$(PYTHON_EXE) scripts/drc_windows.py build/signoff/cbc_bank_1100-base $(wildcard $(BASE_BUILD)/drc-seeds/bank-s*[0-9])
	$(PYTHON_EXE) scripts/drc_windows.py build/signoff/henna_cbc_1100-eco2 $(wildcard $(BASE_BUILD)/drc-seeds/top-s*[0-9])
