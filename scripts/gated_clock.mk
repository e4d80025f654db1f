# Gated SRAM clocks of the partition's RTL: an edge at each macro's clock pin in every cycle
# with an access, none in a cycle in which nothing names its sub-bank, and one in every
# shift cycle

GATED_CLOCK_BUILD := build/gated-clock
GATED_CLOCK_SEED ?= 1
GATED_CLOCK_MODELS := tb/models/fakeram_256x128.sv tb/models/icg_model.sv sim/models/icg_x4_model.sv
GATED_CLOCK_HARNESS := scripts/gated_clock/gated_clock_tb.sv
GATED_CLOCK_MUTANTS := no_head no_arrival no_fill no_pending sub_bank_inverted no_test_enable head_bit_stuck \
  three_terms_stuck

.PHONY: gated-clock-sim gated-clock-probe-open gated-clock-probe-miss gated-clock-mutants

# Simulation of one copy of the RTL: $(call gated_clock,RTL_DIR,WORK_DIR). The package comes
# first, then the partition's file list; the last line of WORK_DIR/sim.log is the result.
define gated_clock
	@rm -rf $(2) && mkdir -p $(2)
	@test -f $(1)/bank.f || { echo "GATED CLOCK FAIL: no file $(1)/bank.f" | tee $(2)/sim.log; exit 1; }
	@files="$(1)/cbc_pkg.sv $$(grep -v '^#' $(1)/bank.f | sed 's|^rtl/||; s|^|$(1)/|' | grep -v '/cbc_pkg.sv$$') \
	  $(GATED_CLOCK_MODELS) $(GATED_CLOCK_HARNESS)"; \
	for file in $$files; do \
	  test -f $$file || { echo "GATED CLOCK FAIL: no file $$file" | tee $(2)/sim.log; exit 1; }; \
	done; \
	printf '%s\n' $$files > $(2)/files.f
	@$(call four_state,$(2)/files.f,gated_clock_tb,$(GATED_CLOCK_SEED),$(2)/run.log); \
	status=$$?; \
	grep -E '^ERROR' $(2)/run.log | head -5; \
	last=$$(grep -E '^GATED CLOCK (PASS|FAIL)' $(2)/run.log | tail -1); \
	case "$$status $$last" in \
	  "0 GATED CLOCK PASS"*) echo "$$last" | tee $(2)/sim.log ;; \
	  124*) echo "GATED CLOCK FAIL: time-out after $(CHECK_TIMEOUT) s" | tee $(2)/sim.log; exit 1 ;; \
	  *) tail -5 $(2)/run.log; echo "$${last:-GATED CLOCK FAIL: exit $$status with no result line}" | tee $(2)/sim.log; exit 1 ;; \
	esac
endef

gated-clock-sim:
	$(call gated_clock,rtl,$(GATED_CLOCK_BUILD)/rtl)

# A probe passes only when the simulation builds, runs and fails by the check it probes:
# $(call gated_clock_probe,MUTANT,ERROR_TEXT)
define gated_clock_probe
	@python3 scripts/gated_clock/mutate.py --mutant $(1) --out $(GATED_CLOCK_BUILD)/$(1)
	@$(MAKE) --no-print-directory gated-clock-copy GATED_CLOCK_COPY=$(GATED_CLOCK_BUILD)/$(1) > /dev/null 2>&1; \
	status=$$?; \
	result=$$(tail -1 $(GATED_CLOCK_BUILD)/$(1)/sim/sim.log 2>/dev/null); \
	echo "$(1): $${result:-no result}"; \
	if [ $$status -eq 0 ]; then echo "GATED CLOCK PROBE FAIL: $(1) passes the check"; exit 1; fi; \
	if ! grep -q '$(2)' $(GATED_CLOCK_BUILD)/$(1)/sim/run.log 2>/dev/null; then \
	  echo "GATED CLOCK PROBE FAIL: $(1) failed, but not with '$(2)'"; exit 1; fi; \
	echo "GATED CLOCK PROBE PASS: $(1) fails with '$(2)'"
endef

.PHONY: gated-clock-copy
gated-clock-copy:
	$(call gated_clock,$(GATED_CLOCK_COPY)/rtl,$(GATED_CLOCK_COPY)/sim)

gated-clock-probe-open:
	$(call gated_clock_probe,open,clocked though nothing names it)

# The queue-head term: the arriving-request term alone still covers a bypass of an empty queue
gated-clock-probe-miss:
	$(call gated_clock_probe,no_head,accessed with its clock gated)

# The check that any term of the plan's enable opens the gate: the arriving-request term left
# out misses no access, so only that check fails on it
.PHONY: gated-clock-probe-term
gated-clock-probe-term:
	$(call gated_clock_probe,no_arrival,gated though a term of its enable names it)

# Hand-made mutants of the enables, each through the simulation, and with GATED_CLOCK_BENCH=1
# through the held bench as well (every run of the design's bench and ECO 2's cases)
GATED_CLOCK_BENCH ?= 0
gated-clock-mutants: bench-sources
	@table=$(GATED_CLOCK_BUILD)/mutants.txt; mkdir -p $(GATED_CLOCK_BUILD); \
	printf '%-18s %-46s %-52s %s\n' mutant change "gated-clock simulation" "locked bench" > $$table; \
	for mutant in $(GATED_CLOCK_MUTANTS); do \
	  python3 scripts/gated_clock/mutate.py --mutant $$mutant --out $(GATED_CLOCK_BUILD)/$$mutant > /dev/null || exit 1; \
	  $(MAKE) --no-print-directory gated-clock-copy GATED_CLOCK_COPY=$(GATED_CLOCK_BUILD)/$$mutant > /dev/null 2>&1 \
	    && simulation=passes || simulation="caught: $$(grep -m1 '^ERROR' $(GATED_CLOCK_BUILD)/$$mutant/sim/run.log \
	    | sed 's/^ERROR cycle [0-9]*: //')"; \
	  bench="not run"; \
	  if [ "$(GATED_CLOCK_BENCH)" = 1 ]; then \
	    design="$(GATED_CLOCK_BUILD)/$$mutant/rtl/cbc_pkg.sv $$(grep -hv '^#' rtl/bank.f rtl/top.f | grep -v cbc_pkg.sv \
	      | sed 's|^rtl/|$(GATED_CLOCK_BUILD)/'$$mutant'/rtl/|' | tr '\n' ' ')"; \
	    $(MAKE) --no-print-directory sim SIM_BUILD=$(GATED_CLOCK_BUILD)/$$mutant/bench SIM_THREADS=$(THREADS) \
	      SIM_DESIGN_FILES="$$design" SIM_BENCH_FILES='$(BENCH_FILES)' SIM_RUNS='$(SIM_RUNS)' \
	      > $(GATED_CLOCK_BUILD)/$$mutant/bench.log 2>&1; \
	    bench=$$(grep -E '^[0-9]+ runs, [0-9]+ failed' $(GATED_CLOCK_BUILD)/$$mutant/bench.log || echo "did not run"); \
	  fi; \
	  change=$$(python3 scripts/gated_clock/mutate.py --list | grep "^$$mutant " | cut -d' ' -f2-); \
	  printf '%-18s %-46s %-52s %s\n' $$mutant "$$change" "$$simulation" "$$bench" >> $$table; \
	done; \
	cat $$table
