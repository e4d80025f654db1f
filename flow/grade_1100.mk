# The 1.1 GHz grade (release 1.2): both levels built anew at 909 ps from release 1.1's RTL,
# that is release 1.0's sources with eco/rtl.patch, in build/g1100. A make of its own runs
# the same stage rules with the grade's folders, configurations and constraints. Release
# 1.1's own build (build/flow-bank, build/eco) is the frozen start of both levels' sign-off.

GRADE_BUILD := build/g1100
GRADE_BANK := $(GRADE_BUILD)/flow-bank
GRADE_TOP := $(GRADE_BUILD)/flow-top
GRADE_VARS = BANK=$(GRADE_BANK) BANK_CONFIG=flow/cbc_bank/config_1100.mk SDC_DIR=constraints/1100 \
  BANK_SIGNOFF_CONFIG=signoff/cbc_bank_1100.toml TOP_BUILD=$(GRADE_TOP) TOP_CONFIG=flow/henna_cbc/config_1100.mk \
  TOP_SRC=$(ECO_SRC)/ TOP_SIGNOFF_CONFIG=signoff/henna_cbc_1100.toml CHECKS_BUILD=$(GRADE_BUILD)/checks \
  TOP_ECO_HOLD_MARGIN=10 TOP_ECO_SETUP_MARGIN=25
GRADE_MAKE = $(MAKE) --no-print-directory $(GRADE_VARS)

.PHONY: place-bank-1100 bank-1100 place-top-1100 top-1100 signoff-bank-1100 signoff-top-1100 ci-signoff-1100 \
  early-top-synth-1100 timing-1100-of-1100 flat-timing-1100 scan-shift-1100 check-final-1100 check-targets-1100 \
  sim-1100 xcheck-1100 views-1100 signoff-1100

# The partition: placed database and its checks, then the routed partition and its views
place-bank-1100:
	$(GRADE_MAKE) check-bank-place timing-bank check-bank-placed
bank-1100:
	$(GRADE_MAKE) final-bank views-bank timing-bank-routed picture-bank

# The top, from the patched sources and the grade partition's views
place-top-1100: eco-sources bank-1100
	$(GRADE_MAKE) place-top
top-1100: eco-sources bank-1100
	$(GRADE_MAKE) final-top views-top timing-top-routed picture-top-routed

# Whole sign-off of each level; GRADE_SIGNOFF_FLAGS=--release for the release bars. The
# frozen table of each reads release 1.1's final DEF of that level.
GRADE_SIGNOFF_FLAGS ?=
signoff-bank-1100: final-bank eco-sources bank-1100
	$(GRADE_MAKE) BANK_SIGNOFF_FLAGS='$(GRADE_SIGNOFF_FLAGS)' signoff-bank
signoff-top-1100: final-bank eco-top top-1100
	$(GRADE_MAKE) TOP_SIGNOFF_FLAGS='$(GRADE_SIGNOFF_FLAGS)' signoff-top

# The project's own checks on the grade: flat timing at 909 ps in both modes, scan shift of
# both levels, pin order, floorplan, stacks and chains of the routed top, and the targets
flat-timing-1100:
	$(GRADE_MAKE) flat-timing
scan-shift-1100:
	$(GRADE_MAKE) scan-shift-bank scan-shift-top
check-final-1100:
	$(GRADE_MAKE) check-top-final
check-targets-1100: eco-sim
	$(GRADE_MAKE) check-targets LATENCY_LOG='$(ECO_BUILD)/tb/verilator-logs/test=latency.log'

# Early sign-off of the top on its synthesized netlist with the grade partition's views
early-top-synth-1100: eco-sources
	$(GRADE_MAKE) early-top-synth

# Sign-off of the grade's sources, bench and placed partition, as continuous integration runs it
ci-signoff-1100: eco-sources
	signoff run signoff/cbc_bank_1100.toml -j $(CI_SIGNOFF_CORES) --only lock,design --out $(GRADE_BUILD)/signoff-ci/cbc_bank
	signoff run signoff/henna_cbc_1100.toml -j $(CI_SIGNOFF_CORES) --only lock,design --out $(GRADE_BUILD)/signoff-ci/henna_cbc

# The grade's first step, before any layout: release 1.1's routed databases of both levels
# timed with the grade's constraints, each level as its own sign-off, its views (the flow's
# extraction, which the level above reads) and the flat run read it, with the failing
# endpoints by class. The runs are measurements: a failing one goes on to the next.
R11_AT_1100 := $(GRADE_BUILD)/release11-at-909
R11_TOP := $(ECO_BUILD)/flow/results/asap7/henna_cbc/base/6_final.odb
.PHONY: timing-release11-at-1100
timing-release11-at-1100:
	@for file in $(BANK_RESULTS)/6_final.odb $(BANK_VIEWS)/cbc_bank.spef $(R11_TOP) $(ECO_BUILD)/views/henna_cbc.spef; do \
	  test -f $$file || { echo "no $$file: build release 1.1 first (make final-bank eco-top)"; exit 1; }; done
	mkdir -p $(R11_AT_1100)
	for run in func_SS func_FF shift_SS shift_FF; do \
	  mode=$${run%_*}; corner=$${run#*_}; \
	  MODE=$$mode CORNER=$$corner ODB=$(BANK_RESULTS)/6_final.odb SPEF=$(BANK_VIEWS)/cbc_bank.spef \
	    SDC=constraints/1100/cbc_bank_$$mode.sdc REPORT=$(R11_AT_1100)/bank_$$run.rpt CLASSES=$(R11_AT_1100)/bank_$$run.classes \
	    $(call pnr,flow/scripts/report_stage.tcl,$(R11_AT_1100)/bank_$$run.log) || exit 1; \
	  MODE=$$mode CORNER=$$corner ODB=$(R11_TOP) SPEF=$(ECO_BUILD)/views/henna_cbc.spef BANK_VIEWS=$(ECO_BUILD)/flow/views \
	    SDC=constraints/1100/henna_cbc_$$mode.sdc REPORT=$(R11_AT_1100)/top_$$run.rpt CLASSES=$(R11_AT_1100)/top_$$run.classes \
	    $(call pnr,flow/henna_cbc/report_routed.tcl,$(R11_AT_1100)/top_$$run.log) || exit 1; \
	done
	-$(MAKE) --no-print-directory flat-timing SDC_DIR=constraints/1100 $(ECO_FINAL_FILES) CHECKS_BUILD=$(R11_AT_1100)/checks
	-signoff run signoff/cbc_bank_1100.toml -j 4 --only timing -D bank_build=$(BANK) --out $(R11_AT_1100)/signoff-bank \
	  > $(R11_AT_1100)/signoff-bank.log 2>&1
	-signoff run signoff/henna_cbc_1100.toml -j 4 --only timing -D top_build=$(ECO_BUILD) -D bank_views=$(BANK_VIEWS) \
	  --out $(R11_AT_1100)/signoff-top > $(R11_AT_1100)/signoff-top.log 2>&1
	@cat $(R11_AT_1100)/*.classes $(R11_AT_1100)/checks/flat/*.classes

# The target script seen to fail on a clock spread over 5% of the grade's period (45.5 ps):
# a copy of the grade's flat report with one port register's clock 46 ps from the mean.
# This target passes only when the script fails on that item.
.PHONY: check-targets-spread-probe-1100
check-targets-spread-probe-1100:
	python3 scripts/skew_probe.py $(GRADE_BUILD)/checks/flat/henna_cbc_func_SS.rpt --spread 46 \
	  --write $(GRADE_BUILD)/checks/spread_probe.rpt
	-$(GRADE_MAKE) check-targets LATENCY_LOG='$(ECO_BUILD)/tb/verilator-logs/test=latency.log' \
	  SKEW_REPORTS=$(GRADE_BUILD)/checks/spread_probe.rpt > $(GRADE_BUILD)/checks/spread_probe.log 2>&1
	@grep -E "port register clocks|^TARGETS" $(GRADE_BUILD)/checks/spread_probe.log
	@grep -q "^TARGETS FAIL" $(GRADE_BUILD)/checks/spread_probe.log && \
	  grep -E "FAIL.*port register clocks.*within 46.0 ps" $(GRADE_BUILD)/checks/spread_probe.log > /dev/null || \
	  { echo "SPREAD PROBE FAIL: the target script did not fail on a spread of 46 ps"; exit 1; }
	@echo "SPREAD PROBE PASS: the target script failed on a spread of 46 ps at the grade's period"

# Early sign-off of both grade levels, as continuous integration runs it: the partition's
# placed database and the top's synthesized netlist with the grade partition's views
.PHONY: early-bank-1100
early-bank-1100: eco-sources
	$(GRADE_MAKE) early-bank

# Release 1.2: release 1.1 as the frozen start, the grade at both levels, the whole sign-off
# of each grade level (GRADE_SIGNOFF_FLAGS=--release for the release bars), then the
# project's own checks on the grade; every step runs, and the run fails if one does
SIGNOFF_1100_STEPS = signoff-bank-1100 signoff-top-1100 flat-timing-1100 scan-shift-1100 eco-xcheck \
  check-final-1100 check-targets-1100 check-targets-spread-probe-1100
signoff-1100:
	scripts/run_steps.sh $(SIGNOFF_1100_STEPS)

# Hand-off views of the grade, beside release 1.1's, with their own manifest
.PHONY: views-1100
views-1100: eco-sources bank-1100
	$(GRADE_MAKE) VIEWS_MANIFEST=$(GRADE_BUILD)/views.sha256 HANDOFF_TOP=views-top HANDOFF_TOP_VIEWS=$(GRADE_TOP)/views \
	  $(GRADE_BUILD)/views.sha256

# Routed picture of the grade's top
.PHONY: picture-1100
picture-1100:
	$(GRADE_MAKE) picture-top-routed
