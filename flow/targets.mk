# Project targets at the three bins' periods, the mean clock arrival at the top's port
# registers against release 1.4's, and the probes on which those checks fail

# Checks folder, period and hand-off views of each bin. The flat timing of each folder is run
# with that bin's constraints, and the target script fails on a report that states another
# period. Each bin's port budgets count from the mean arrival, which the chip follows.
TARGET_BINS := 1000 1100 1200
BIN_CHECKS_1000 := build/checks-1000
BIN_CHECKS_1100 := build/checks-1100
BIN_CHECKS_1200 := build/checks
BIN_PERIOD_1000 := 1000
BIN_PERIOD_1100 := 909
BIN_PERIOD_1200 := 833
BIN_VIEWS_1000 := build/views-1000
BIN_VIEWS_1100 := build/views-1100
BIN_VIEWS_1200 = $(TOP_OUT)
bin_skew_reports = $(BIN_CHECKS_$(1))/flat/henna_cbc_func_SS.rpt $(BIN_CHECKS_$(1))/flat/henna_cbc_func_FF.rpt
bin_budgets = $(BIN_VIEWS_$(1))/henna_cbc_budgets_SS.sdc $(BIN_VIEWS_$(1))/henna_cbc_budgets_FF.sdc

# Every target at each bin's period, with the bench's latency log; every bin runs, and the
# target fails if one does
target_check = python3 scripts/check_targets.py --bank-floorplan $(BANK_FLOORPLAN) --bank-final $(BANK_FINAL) \
  --bank-lef $(BANK_VIEWS)/cbc_bank.lef --top-def $(TARGET_TOP_DEF) --latency-log '$(LATENCY_LOG)' \
  --period $(BIN_PERIOD_$(1)) $(foreach report,$(call bin_skew_reports,$(1)),--skew-report $(report)) \
  $(foreach file,$(call bin_budgets,$(1)),--budgets $(file))
.PHONY: check-targets-bins
check-targets-bins: sim
	@status=0; \
	$(foreach bin,$(TARGET_BINS),echo "== $(BIN_PERIOD_$(bin)) ps, $(BIN_CHECKS_$(bin))"; $(call target_check,$(bin)) || status=1;) \
	exit $$status

# The clock spread at 833 ps, the binding bin: a report with one port register 43 ps from the
# mean must fail on that item alone (limit 41.65 ps), and one with 40 ps must pass. A spread
# over 45.45 ps would fail at every bin and show nothing about the period applied.
SPREAD_PROBE_SOURCE ?= $(BIN_CHECKS_1200)/flat/henna_cbc_func_SS.rpt
# SPREAD_PROBE_FLAGS='--period 833' restates the period of a copy taken from another bin's
# report, for a trial before the 833 ps layout exists
SPREAD_PROBE_FLAGS ?=
SPREAD_PROBE := $(CHECKS_BUILD)/spread-probe
.PHONY: check-targets-spread-probe
check-targets-spread-probe:
	@test -f $(SPREAD_PROBE_SOURCE) || { echo "SPREAD PROBE FAIL: no flat report $(SPREAD_PROBE_SOURCE)"; exit 1; }
	@mkdir -p $(SPREAD_PROBE)
	@for spread in 43 40; do \
	  python3 scripts/skew_probe.py $(SPREAD_PROBE_SOURCE) --spread $$spread $(SPREAD_PROBE_FLAGS) \
	    --write $(SPREAD_PROBE)/spread_$$spread.rpt || exit 1; \
	  python3 scripts/check_targets.py --only clocks --period $(BIN_PERIOD_1200) \
	    --skew-report $(SPREAD_PROBE)/spread_$$spread.rpt > $(SPREAD_PROBE)/spread_$$spread.log; \
	  echo "exit $$?" >> $(SPREAD_PROBE)/spread_$$spread.log; \
	  cat $(SPREAD_PROBE)/spread_$$spread.log; \
	done
	@grep -q '^exit 1$$' $(SPREAD_PROBE)/spread_43.log && [ $$(grep -c '^FAIL' $(SPREAD_PROBE)/spread_43.log) -eq 1 ] \
	  && grep -q '^FAIL port register clocks: .* within 43.0 ps .*(at most 41.65 ps, 5% of the period 833 ps)' \
	    $(SPREAD_PROBE)/spread_43.log \
	  && grep -q '^exit 0$$' $(SPREAD_PROBE)/spread_40.log \
	  && grep -q '^PASS port register clocks: .* within 40.0 ps .*(at most 41.65 ps, 5% of the period 833 ps)' \
	    $(SPREAD_PROBE)/spread_40.log \
	  || { echo "SPREAD PROBE FAIL: 43 ps did not fail alone or 40 ps did not pass at 833 ps"; exit 1; }
	@echo "SPREAD PROBE PASS: 43 ps fails and 40 ps passes at 833 ps"

# The mean arrival: the SS budgets moved to 11 ps after release 1.4's must fail on that item
# alone, and moved to 9 ps after it must pass
ARRIVAL_PROBE_SOURCE ?= $(BIN_VIEWS_1200)/henna_cbc_budgets_SS.sdc
ARRIVAL_PROBE := $(CHECKS_BUILD)/arrival-probe
.PHONY: check-targets-arrival-probe
check-targets-arrival-probe:
	@test -f $(ARRIVAL_PROBE_SOURCE) || { echo "ARRIVAL PROBE FAIL: no budget file $(ARRIVAL_PROBE_SOURCE)"; exit 1; }
	@mkdir -p $(ARRIVAL_PROBE)
	@for mean in 441.8 439.8; do \
	  python3 scripts/skew_probe.py $(ARRIVAL_PROBE_SOURCE) --mean $$mean --write $(ARRIVAL_PROBE)/budgets_$$mean.sdc || exit 1; \
	  python3 scripts/check_targets.py --only clocks --budgets $(ARRIVAL_PROBE)/budgets_$$mean.sdc \
	    > $(ARRIVAL_PROBE)/budgets_$$mean.log; \
	  echo "exit $$?" >> $(ARRIVAL_PROBE)/budgets_$$mean.log; \
	  cat $(ARRIVAL_PROBE)/budgets_$$mean.log; \
	done
	@grep -q '^exit 1$$' $(ARRIVAL_PROBE)/budgets_441.8.log && [ $$(grep -c '^FAIL' $(ARRIVAL_PROBE)/budgets_441.8.log) -eq 1 ] \
	  && grep -q "^FAIL mean clock arrival at SS: 441.8 ps .* +11.0 ps from release 1.4's 430.8 ps" $(ARRIVAL_PROBE)/budgets_441.8.log \
	  && grep -q '^exit 0$$' $(ARRIVAL_PROBE)/budgets_439.8.log \
	  && grep -q "^PASS mean clock arrival at SS: 439.8 ps .* +9.0 ps from release 1.4's 430.8 ps" $(ARRIVAL_PROBE)/budgets_439.8.log \
	  || { echo "ARRIVAL PROBE FAIL: 11 ps did not fail alone or 9 ps did not pass"; exit 1; }
	@echo "ARRIVAL PROBE PASS: a mean 11 ps after release 1.4's fails and one 9 ps after it passes"

# Release 1.4's own budget files against its figures (430.8 and 247.1 ps), from its build
# rebuilt from its commit (R14_BUILD)
.PHONY: check-targets-arrival-r14
check-targets-arrival-r14:
	python3 scripts/check_targets.py --only clocks --budgets $(R14_BUILD)/flow-top/views/henna_cbc_budgets_SS.sdc \
	  --budgets $(R14_BUILD)/flow-top/views/henna_cbc_budgets_FF.sdc
