# Release 1.4: release 1.3's final databases rebuilt from its commit as the frozen start,
# release 1.4 at both levels, the whole sign-off of both levels with both grades' limits,
# then the project's own checks at both periods. Every step runs, and the run fails if one
# does. RELEASE_FLAGS=--release for the release bars.

RELEASE_FLAGS ?= --release
CHECKS_1000 := build/checks-1000

.PHONY: flat-timing-grades scan-shift check-spares-grades check-targets-grades views-1000 review-draw \
  frozen-start release-builds

# Flat timing across both levels at 909 and 1,000 ps
flat-timing-grades:
	$(MAKE) --no-print-directory CHECKS_BUILD=build/checks flat-timing
	$(MAKE) --no-print-directory SDC_DIR=constraints CHECKS_BUILD=$(CHECKS_1000) flat-timing

# Scan shift through every chain of both levels, spare flops included
scan-shift: scan-shift-bank scan-shift-top

# The spare grid of both levels' routed databases, and the probe on which its check fails
check-spares-grades:
	$(MAKE) --no-print-directory check-spares
	$(MAKE) --no-print-directory check-spares-probe

# Targets at both periods, with the clock spread of each period's flat run and the bench's
# latency log
check-targets-grades: sim
	$(MAKE) --no-print-directory CHECKS_BUILD=$(CHECKS_1000) check-targets
	$(MAKE) --no-print-directory CHECKS_BUILD=build/checks check-targets

# Constraints by mode and port budgets of both levels with the 1.0 GHz constraints, beside
# the grade's from the stage rules, and one manifest of every hand-off view
VIEWS_1000 := build/views-1000
SDC_1000 = $(foreach mode,$(VIEW_MODES),$(VIEWS_1000)/cbc_bank_$(mode).sdc $(VIEWS_1000)/henna_cbc_$(mode).sdc) \
  $(foreach corner,$(TIMING_CORNERS),$(VIEWS_1000)/cbc_bank_budgets_$(corner).sdc $(VIEWS_1000)/henna_cbc_budgets_$(corner).sdc)
views-1000: final-bank final-top views-bank views-top
	mkdir -p $(VIEWS_1000)
	for mode in $(VIEW_MODES); do \
	  CORNER=SS ODB=$(BANK_RESULTS)/6_final.odb SPEF=$(BANK_VIEWS)/cbc_bank.spef SDC=constraints/cbc_bank_$$mode.sdc \
	    OUT=$(VIEWS_1000)/cbc_bank_$$mode.sdc FIGURES=$(VIEWS_1000)/cbc_bank_$$mode.figures \
	    $(call pnr,flow/scripts/write_mode_sdc.tcl,$(VIEWS_1000)/cbc_bank_sdc_$$mode.log) || exit 1; \
	  CORNER=SS ODB=$(TOP_RESULTS)/6_final.odb SPEF=$(TOP_OUT)/henna_cbc.spef SDC=constraints/henna_cbc_$$mode.sdc \
	    BANK_VIEWS=$(TOP_BANK_VIEWS) OUT=$(VIEWS_1000)/henna_cbc_$$mode.sdc FIGURES=$(VIEWS_1000)/henna_cbc_$$mode.figures \
	    $(call pnr,flow/scripts/write_mode_sdc.tcl,$(VIEWS_1000)/henna_cbc_sdc_$$mode.log) || exit 1; \
	done
	for corner in $(TIMING_CORNERS); do \
	  CORNER=$$corner ODB=$(BANK_RESULTS)/6_final.odb SPEF=$(BANK_VIEWS)/cbc_bank.spef SDC=constraints/cbc_bank_func.sdc \
	    OUT=$(VIEWS_1000)/cbc_bank_budgets_$$corner.sdc \
	    $(call pnr,flow/scripts/write_budgets.tcl,$(VIEWS_1000)/cbc_bank_budgets_$$corner.log) || exit 1; \
	  CORNER=$$corner ODB=$(TOP_RESULTS)/6_final.odb SPEF=$(TOP_OUT)/henna_cbc.spef SDC=constraints/henna_cbc_func.sdc \
	    BANK_VIEWS=$(TOP_BANK_VIEWS) OUT=$(VIEWS_1000)/henna_cbc_budgets_$$corner.sdc \
	    $(call pnr,flow/scripts/write_budgets.tcl,$(VIEWS_1000)/henna_cbc_budgets_$$corner.log) || exit 1; \
	done
$(VIEWS_MANIFEST): views-1000
HANDOFF_VIEWS += $(SDC_1000)

# The sign-off's review draw of mutants on the stepping's sources and bench
review-draw: bench-sources
	signoff run signoff/henna_cbc_1100.toml -j 4 --only mutants --seed 2 --out build/review-draw \
	  > build/review-draw.log 2>&1; status=$$?; tail -30 build/review-draw.log; exit $$status

# Builds in two lanes: release 1.3's final databases from its commit beside release 1.4's
# layout of both levels. Then the sign-offs in one lane and the project's own checks in the
# other. The held bench that both read is made first.
# Each level is built at the thread count that its development builds used, so that it
# repeats them exactly: the partition at 4, the top at 8.
BANK_THREADS := 4
TOP_THREADS := 8
frozen-start: r13-finals
release-builds:
	$(MAKE) --no-print-directory THREADS=$(BANK_THREADS) bank
	$(MAKE) --no-print-directory THREADS=$(TOP_THREADS) top
# The top's sign-offs run mostly after the checks lane has ended; their DRC windows are
# separate jobs, so they take 12 cores (the job count sets how many tools run at once)
RELEASE_TOP_SIGNOFF_CORES := 12
RELEASE_SIGNOFF_STEPS = signoff-bank signoff-top check-power-goals check-power-probe power-breakdown-r14
RELEASE_CHECK_STEPS = flat-timing-grades scan-shift gated-clock-sim gated-clock-probe-open gated-clock-probe-miss gated-clock-probe-term \
  xcheck page-release-case check-top-final check-spares-grades check-targets-grades check-targets-spread-probe views review-draw review-survivor-xcheck stepping-mutants
.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory bench-sources
	$(call two_lanes,frozen-start,release-builds,frozen-start)
	$(MAKE) --no-print-directory BANK_SIGNOFF_FLAGS='$(RELEASE_FLAGS)' TOP_SIGNOFF_FLAGS='$(RELEASE_FLAGS)' \
	  TOP_SIGNOFF_CORES=$(RELEASE_TOP_SIGNOFF_CORES) RELEASE_SIGNOFF_LANE=1 release-lanes
.PHONY: release-lanes
release-lanes:
	$(call two_lanes,$(RELEASE_CHECK_STEPS),$(RELEASE_SIGNOFF_STEPS),checks)

# The target script seen to fail on a clock spread over 5% of the grade's period (45.5 ps): a
# copy of the flat report at 909 ps with one port register's clock 46 ps from the mean. This
# target passes only when the script fails on that item.
.PHONY: check-targets-spread-probe
check-targets-spread-probe:
	python3 scripts/skew_probe.py build/checks/flat/henna_cbc_func_SS.rpt --spread 46 --write build/checks/spread_probe.rpt
	-$(MAKE) --no-print-directory check-targets CHECKS_BUILD=build/checks SKEW_REPORTS=build/checks/spread_probe.rpt \
	  > build/checks/spread_probe.log 2>&1
	@grep -E "port register clocks|^TARGETS" build/checks/spread_probe.log
	@grep -q "^TARGETS FAIL" build/checks/spread_probe.log && \
	  grep -E "FAIL.*port register clocks.*within 46.0 ps" build/checks/spread_probe.log > /dev/null || \
	  { echo "SPREAD PROBE FAIL: the target script did not fail on a spread of 46 ps"; exit 1; }
	@echo "SPREAD PROBE PASS: the target script failed on a spread of 46 ps at the grade's period"
