# ECO 2 on the base: duplicate draw-ends in the draw table. The RTL and bench patches go
# on top of ECO 1's, and the frozen sources, bench and scripts stay as they are.

ECO2_BUILD := build/eco2
ECO2_SRC := $(ECO2_BUILD)/src
ECO2_PATCHES := eco/rtl.patch eco/tb.patch eco/eco2_rtl.patch eco/eco2_tb.patch
ECO2_SIM_THREADS := 4

# Patched copies of the RTL and the bench
.PHONY: eco2-sources
eco2-sources: $(ECO2_SRC)/patched
$(ECO2_SRC)/patched: $(ECO2_PATCHES) $(wildcard rtl/* tb/* tb/models/*)
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do patch -s -p1 -d $(ECO2_SRC) < $$patch || exit 1; done
	touch $@

ECO2_DESIGN_FILES = $(ECO2_SRC)/rtl/cbc_pkg.sv $(filter-out $(ECO2_SRC)/rtl/cbc_pkg.sv,$(addprefix $(ECO2_SRC)/,$(shell grep -hv '^\#' rtl/bank.f rtl/top.f)))
ECO2_BENCH_FILES = $(addprefix $(ECO2_SRC)/,$(shell cat tb/bench.f))
ECO2_DESIGN_RUNS = $(shell python3 -c "import json; print(' '.join(a.replace(' +', ',').lstrip('+') for a in json.load(open('eco/design_eco2.json'))['bench']['plusargs']))")

# The design's runs chain the new cases behind a locked test, so each case also runs alone
ECO2_CASES := duplicate_reused duplicate_next_draw duplicate_back_to_back duplicate_unstarted \
  duplicate_reset duplicate_traffic
ECO2_SIM_RUNS = $(ECO2_DESIGN_RUNS) $(ECO2_CASES:%=test=%)

# The locked bench as it stands, then ECO 2's bench with every locked run and the new cases,
# all on ECO 2's RTL. Duplicates go only into fill cycles that L1 leaves free, so the
# workload's figures must not move.
.PHONY: eco2-sim
eco2-sim: eco-sources eco2-sources
	$(MAKE) --no-print-directory sim SIM_BUILD=$(ECO2_BUILD)/tb-locked SIM_THREADS=$(ECO2_SIM_THREADS) \
	  SIM_DESIGN_FILES='$(ECO2_DESIGN_FILES)' SIM_BENCH_FILES='$(ECO_BENCH_FILES)' SIM_RUNS='$(ECO_SIM_RUNS)'
	$(MAKE) --no-print-directory sim SIM_BUILD=$(ECO2_BUILD)/tb SIM_THREADS=$(ECO2_SIM_THREADS) \
	  SIM_DESIGN_FILES='$(ECO2_DESIGN_FILES)' SIM_BENCH_FILES='$(ECO2_BENCH_FILES)' SIM_RUNS='$(ECO2_SIM_RUNS)'
	@logs=$(ECO2_BUILD)/tb/verilator-logs; \
	grep '^FIGURE' $$logs/test=workload.log > $(ECO2_BUILD)/tb/workload.figures; \
	grep '^FIGURE' $$logs/test=duplicate_traffic.log > $(ECO2_BUILD)/tb/duplicate_traffic.figures; \
	if cmp -s $(ECO2_BUILD)/tb/workload.figures $(ECO2_BUILD)/tb/duplicate_traffic.figures \
	  && test -s $(ECO2_BUILD)/tb/workload.figures; then \
	  echo "workload throughput with duplicates unchanged: $$(tr '\n' ' ' < $(ECO2_BUILD)/tb/workload.figures)"; \
	else \
	  echo "workload throughput with duplicates differs:"; \
	  paste $(ECO2_BUILD)/tb/workload.figures $(ECO2_BUILD)/tb/duplicate_traffic.figures; exit 1; \
	fi

# The first two cases on release 1.1's RTL with ECO 2's bench. Each must fail by data or by
# a page given out while still live.
ECO2_RELEASE11_CASES := duplicate_reused duplicate_next_draw
.PHONY: eco2-sim-release11
eco2-sim-release11: eco-sources eco2-sources
	@$(MAKE) --no-print-directory sim SIM_BUILD=$(ECO2_BUILD)/tb-release11 SIM_THREADS=$(ECO2_SIM_THREADS) \
	  SIM_DESIGN_FILES='$(ECO_DESIGN_FILES)' SIM_BENCH_FILES='$(ECO2_BENCH_FILES)' \
	  SIM_RUNS='$(ECO2_RELEASE11_CASES:%=test=%)' || true
	@failed=0; \
	for case in $(ECO2_RELEASE11_CASES); do \
	  log=$(ECO2_BUILD)/tb-release11/verilator-logs/test=$$case.log; \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  verdict=$$(grep -m1 -E 'checks failed$$|watchdog' $$log); \
	  page=$$(grep -m1 'ERROR prefetch .* still live' $$log); \
	  data=$$(grep -m1 -E 'ERROR port [0-9]+ (unexpected return|returned slot|bank [0-9]+ returned)' $$log); \
	  if [ "$$last" = "BENCH PASS" ]; then \
	    echo "$$case: passes on release 1.1, expected a failure"; failed=$$((failed + 1)); \
	  elif [ -n "$$page$$data" ]; then \
	    echo "$$case: fails on release 1.1 ($$verdict)"; \
	    [ -z "$$page" ] || echo "  page release: $$page"; \
	    [ -z "$$data" ] || echo "  data: $$data"; \
	  else \
	    echo "$$case: fails on release 1.1, but by neither data nor page release:"; \
	    grep -m3 ERROR $$log; failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0

# Four-state reset check with ECO 2's RTL
.PHONY: eco2-xcheck
eco2-xcheck: eco2-sources
	$(MAKE) --no-print-directory xcheck XCHECK_DESIGN='$(ECO2_DESIGN_FILES)' CHECKS_BUILD=$(ECO2_BUILD)/checks

# Hand-made mutants of ECO 2's lines, each to be caught by the new cases
.PHONY: eco2-mutants
eco2-mutants: eco2-sources
	python3 eco/eco2_mutants.py --source $(ECO2_SRC) --build $(ECO2_BUILD)/mutants \
	  --threads $(ECO2_SIM_THREADS) $(ECO2_CASES:%=--run test=%)
