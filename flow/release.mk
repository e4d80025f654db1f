# Release 1.5: release 1.4's final databases rebuilt from its commit as the frozen start,
# release 1.5 at both levels, the whole sign-off of both levels with the 1.0, 1.1 and 1.2 GHz
# limits, then the project's own checks at all three periods. Every step runs, and the run
# fails if one does. RELEASE_FLAGS=--release for the release bars.

RELEASE_FLAGS ?= --release
CHECKS_1000 := build/checks-1000
CHECKS_1100 := build/checks-1100

.PHONY: flat-timing-bins scan-shift check-spares-grades views-bins review-draw frozen-start release-builds drc-seeds drc-windows

# Flat timing across both levels at 833, 909 and 1,000 ps
flat-timing-bins:
	@status=0; \
	$(MAKE) --no-print-directory CHECKS_BUILD=build/checks flat-timing || status=1; \
	$(MAKE) --no-print-directory SDC_DIR=constraints/1100 CHECKS_BUILD=$(CHECKS_1100) flat-timing || status=1; \
	$(MAKE) --no-print-directory SDC_DIR=constraints CHECKS_BUILD=$(CHECKS_1000) flat-timing || status=1; \
	exit $$status

# Scan shift through every chain of both levels, spare flops included
scan-shift: scan-shift-bank scan-shift-top

# The spare grid of both levels' routed databases, and the probe on which its check fails
check-spares-grades:
	$(MAKE) --no-print-directory check-spares
	$(MAKE) --no-print-directory check-spares-probe

# Constraints by mode and port budgets of both levels with the 1.0 and the 1.1 GHz constraints,
# beside the 1.2 GHz bin's from the stage rules, and one manifest of every hand-off view:
# $(call bin_views,FOLDER,CONSTRAINTS)
define bin_views
	mkdir -p $(1)
	for mode in $(VIEW_MODES); do \
	  CORNER=SS ODB=$(BANK_RESULTS)/6_final.odb SPEF=$(BANK_VIEWS)/cbc_bank.spef SDC=$(2)/cbc_bank_$$mode.sdc \
	    OUT=$(1)/cbc_bank_$$mode.sdc FIGURES=$(1)/cbc_bank_$$mode.figures \
	    $(call pnr,flow/scripts/write_mode_sdc.tcl,$(1)/cbc_bank_sdc_$$mode.log) || exit 1; \
	  CORNER=SS ODB=$(TOP_RESULTS)/6_final.odb SPEF=$(TOP_OUT)/henna_cbc.spef SDC=$(2)/henna_cbc_$$mode.sdc \
	    BANK_VIEWS=$(TOP_BANK_VIEWS) OUT=$(1)/henna_cbc_$$mode.sdc FIGURES=$(1)/henna_cbc_$$mode.figures \
	    $(call pnr,flow/scripts/write_mode_sdc.tcl,$(1)/henna_cbc_sdc_$$mode.log) || exit 1; \
	done
	for corner in $(TIMING_CORNERS); do \
	  CORNER=$$corner ODB=$(BANK_RESULTS)/6_final.odb SPEF=$(BANK_VIEWS)/cbc_bank.spef SDC=$(2)/cbc_bank_func.sdc \
	    OUT=$(1)/cbc_bank_budgets_$$corner.sdc \
	    $(call pnr,flow/scripts/write_budgets.tcl,$(1)/cbc_bank_budgets_$$corner.log) || exit 1; \
	  CORNER=$$corner ODB=$(TOP_RESULTS)/6_final.odb SPEF=$(TOP_OUT)/henna_cbc.spef SDC=$(2)/henna_cbc_func.sdc \
	    BANK_VIEWS=$(TOP_BANK_VIEWS) OUT=$(1)/henna_cbc_budgets_$$corner.sdc \
	    $(call pnr,flow/scripts/write_budgets.tcl,$(1)/henna_cbc_budgets_$$corner.log) || exit 1; \
	done
endef
bin_sdc = $(foreach mode,$(VIEW_MODES),$(1)/cbc_bank_$(mode).sdc $(1)/henna_cbc_$(mode).sdc) \
  $(foreach corner,$(TIMING_CORNERS),$(1)/cbc_bank_budgets_$(corner).sdc $(1)/henna_cbc_budgets_$(corner).sdc)
VIEWS_1000 := build/views-1000
VIEWS_1100 := build/views-1100
.PHONY: views-1000 views-1100
views-1000: final-bank final-top views-bank views-top
	$(call bin_views,$(VIEWS_1000),constraints)
views-1100: final-bank final-top views-bank views-top
	$(call bin_views,$(VIEWS_1100),constraints/1100)
views-bins: views-1000 views-1100
$(VIEWS_MANIFEST): views-bins
HANDOFF_VIEWS += $(call bin_sdc,$(VIEWS_1000)) $(call bin_sdc,$(VIEWS_1100))

# The sign-off's review draw of mutants on the stepping's sources and bench
review-draw: bench-sources
	signoff run signoff/henna_cbc_1200.toml -j 4 --only mutants --seed 2 --out build/review-draw \
	  > build/review-draw.log 2>&1; status=$$?; tail -30 build/review-draw.log; exit $$status

# Two further draws of the sign-off's DRC windows at each level on the released GDS, and the
# windows that the whole sign-off and these drew together. The top's configuration names the
# partition's whole sign-off report, and drc-windows reads the whole sign-offs and every draw,
# so in the release run all three run in the sign-off lane, in that order.
DRC_SEEDS := 2 3
DRC_SEED_BUILD := build/drc-seeds
DRC_SEED_LEVELS := cbc_bank_1200 henna_cbc_1200
DRC_SEED_CORES ?= 4
drc-seeds:
	@mkdir -p $(DRC_SEED_BUILD)
	@status=0; \
	for level in $(DRC_SEED_LEVELS); do \
	  for seed in $(DRC_SEEDS); do \
	    signoff run signoff/$$level.toml -j $(DRC_SEED_CORES) --only drc --seed $$seed --out $(DRC_SEED_BUILD)/$$level-$$seed \
	      > $(DRC_SEED_BUILD)/$$level-$$seed.log 2>&1 || status=1; \
	    echo "$$level seed $$seed: $$(tail -1 $(DRC_SEED_BUILD)/$$level-$$seed.log)"; \
	  done; \
	done; \
	exit $$status

# The windows drawn at each level by its whole sign-off and the two further draws together
drc-windows:
	@status=0; \
	for level in $(DRC_SEED_LEVELS); do \
	  python3 scripts/drc_windows.py build/signoff/$$level $(foreach seed,$(DRC_SEEDS),$(DRC_SEED_BUILD)/$$level-$(seed)) || status=1; \
	done; \
	exit $$status

# Builds in two lanes: release 1.4's final databases from its commit beside release 1.5's
# layout of both levels. Then the sign-offs in one lane and the project's own checks in the
# other. The held bench that both read is made first.
# Each level is built at the thread count that its development builds used, so that it
# repeats them exactly: the partition at 4, the top at 8.
BANK_THREADS := 4
TOP_THREADS := 8
frozen-start: r14-finals
release-builds:
	$(MAKE) --no-print-directory THREADS=$(BANK_THREADS) bank
	$(MAKE) --no-print-directory THREADS=$(TOP_THREADS) top
# The top's sign-offs and the further DRC draws run mostly after the checks lane has ended;
# their DRC windows are separate jobs, so they take 12 cores (the job count sets how many
# tools run at once). Steps that read another step's results follow it in the same lane.
RELEASE_TOP_SIGNOFF_CORES := 12
RELEASE_SIGNOFF_STEPS = signoff-bank signoff-top check-block-power check-block-power-probe power-compare-r15 drc-seeds drc-windows
RELEASE_CHECK_STEPS = flat-timing-bins scan-shift gated-clock-sim gated-clock-probe-open gated-clock-probe-miss gated-clock-probe-term \
  xcheck page-release-case check-top-final check-spares-grades views check-targets-bins check-targets-spread-probe \
  check-targets-arrival-probe review-draw review-survivor-xcheck stepping-mutants
.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory bench-sources
	$(call two_lanes,frozen-start,release-builds,frozen-start)
	$(MAKE) --no-print-directory BANK_SIGNOFF_FLAGS='$(RELEASE_FLAGS)' TOP_SIGNOFF_FLAGS='$(RELEASE_FLAGS)' \
	  TOP_SIGNOFF_CORES=$(RELEASE_TOP_SIGNOFF_CORES) DRC_SEED_CORES=$(RELEASE_TOP_SIGNOFF_CORES) \
	  RELEASE_SIGNOFF_LANE=1 release-lanes
.PHONY: release-lanes
release-lanes:
	$(call two_lanes,$(RELEASE_CHECK_STEPS),$(RELEASE_SIGNOFF_STEPS),checks)
