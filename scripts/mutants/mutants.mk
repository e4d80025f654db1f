# Hand-made mutants of the stepping's new lines: the page tracker's kept sums, each through
# the held bench and the page release case (a bench of its own, scripts/checks.mk), and the SRAM
# clock enables through the gated-clock simulation. The target passes when every mutant is
# caught. The arriving-request term's loss misses no access; the simulation's check that any
# term of the plan's enable opens the gate catches it.

MUTANTS_BUILD := build/mutants
SUMS_MUTANTS = $(shell python3 scripts/mutants/sums_mutants.py --list | cut -d' ' -f1)
MUTANT_DESIGN = $(1)/rtl/cbc_pkg.sv $(filter-out $(1)/rtl/cbc_pkg.sv,$(addprefix $(1)/,$(shell grep -hv '^\#' rtl/bank.f rtl/top.f)))

.PHONY: sums-mutants stepping-mutants
sums-mutants: bench-sources
	@mkdir -p $(MUTANTS_BUILD); table=$(MUTANTS_BUILD)/sums.txt; survived=0; : > $$table; \
	for mutant in $(SUMS_MUTANTS); do \
	  python3 scripts/mutants/sums_mutants.py --mutant $$mutant --out $(MUTANTS_BUILD)/$$mutant > /dev/null || exit 1; \
	  $(MAKE) --no-print-directory sim SIM_BUILD=$(MUTANTS_BUILD)/$$mutant/bench SIM_THREADS=$(THREADS) \
	    SIM_DESIGN_FILES='$(call MUTANT_DESIGN,$(MUTANTS_BUILD)/'$$mutant')' > $(MUTANTS_BUILD)/$$mutant/bench.log 2>&1; \
	  status=$$?; \
	  runs=$$(grep -E '^[0-9]+ runs, [0-9]+ failed' $(MUTANTS_BUILD)/$$mutant/bench.log); \
	  $(MAKE) --no-print-directory page-release-case CHECKS_BUILD=$(MUTANTS_BUILD)/$$mutant/checks \
	    PAGE_RELEASE_DESIGN='$(MUTANTS_BUILD)/'$$mutant'/rtl/cbc_pkg.sv $(MUTANTS_BUILD)/'$$mutant'/rtl/cbc_page_tracker.sv' \
	    > $(MUTANTS_BUILD)/$$mutant/case.log 2>&1; \
	  case_status=$$?; \
	  case_result=$$(grep -oE 'PAGE RELEASE (PASS|FAIL).*' $(MUTANTS_BUILD)/$$mutant/case.log | tail -1); \
	  if [ -z "$$runs" ]; then verdict="no result: the held bench did not run"; survived=$$((survived + 1)); \
	  elif [ -z "$$case_result" ]; then verdict="no result: the page release case did not run"; survived=$$((survived + 1)); \
	  elif [ $$status -ne 0 ] && ! echo "$$runs" | grep -q ' 0 failed'; then verdict="caught by the held bench ($$runs)"; \
	  elif [ $$case_status -ne 0 ] && echo "$$case_result" | grep -q '^PAGE RELEASE FAIL'; then \
	    verdict="caught by the page release case ($$runs pass; $$case_result)"; \
	  else verdict="survived ($$runs; $$case_result)"; survived=$$((survived + 1)); fi; \
	  printf '%-24s %-48s %s\n' $$mutant "$$(python3 scripts/mutants/sums_mutants.py --list | grep "^$$mutant " | cut -d' ' -f2-)" \
	    "$$verdict" >> $$table; \
	done; \
	cat $$table; \
	if [ $$survived -ne 0 ]; then echo "SUMS MUTANTS FAIL: $$survived of $(words $(SUMS_MUTANTS)) not caught"; exit 1; fi; \
	echo "SUMS MUTANTS PASS: $(words $(SUMS_MUTANTS)) of $(words $(SUMS_MUTANTS)) caught by the held bench or the page release case"

stepping-mutants: sums-mutants
	$(MAKE) --no-print-directory gated-clock-mutants > $(MUTANTS_BUILD)/gated_clock.log 2>&1 || { tail -20 $(MUTANTS_BUILD)/gated_clock.log; exit 1; }
	@cat $(MUTANTS_BUILD)/gated_clock.log
	@rows=$$(tail -n +2 $(GATED_CLOCK_BUILD)/mutants.txt | grep -cE '^[a-z_]+ '); \
	caught=$$(tail -n +2 $(GATED_CLOCK_BUILD)/mutants.txt | grep -E '^[a-z_]+ ' | grep -c ' caught: '); \
	if [ "$$rows" -ne $(words $(GATED_CLOCK_MUTANTS)) ] || [ "$$caught" -ne "$$rows" ]; then \
	  echo "GATE MUTANTS FAIL: $$caught of $(words $(GATED_CLOCK_MUTANTS)) enable mutants caught ($$rows rows)"; exit 1; fi; \
	echo "GATE MUTANTS PASS: $$caught of $(words $(GATED_CLOCK_MUTANTS)) enable mutants caught by the gated-clock simulation"

# The sign-off's review draw (--seed 2) keeps one survivor, as in releases 1.0 to 1.3: the
# partitions' reset released at the first counted edge instead of the release count's, which
# no port shows, so the sign-off's bench, which sees only the ports, lets it pass. The
# four-state reset bench (tb/reset_xcheck_tb.sv, make xcheck), a bench of its own that looks
# at the partitions' reset, must fail on it. This target passes only when it does.
REVIEW_SURVIVOR := $(MUTANTS_BUILD)/review-survivor
.PHONY: review-survivor-xcheck
review-survivor-xcheck:
	rm -rf $(REVIEW_SURVIVOR) && mkdir -p $(REVIEW_SURVIVOR) && cp -r rtl $(REVIEW_SURVIVOR)/
	@count=$$(grep -c "if (release_count_q == COUNT_W'(PARTITION_RELEASE - 1)) begin" $(REVIEW_SURVIVOR)/rtl/cbc_reset_control.sv); \
	test "$$count" = 1 || { echo "SURVIVOR PROBE FAIL: the survivor's line is not in cbc_reset_control.sv once"; exit 1; }
	sed -i "s/if (release_count_q == COUNT_W'(PARTITION_RELEASE - 1)) begin/if (!(release_count_q == COUNT_W'(PARTITION_RELEASE - 1))) begin/" \
	  $(REVIEW_SURVIVOR)/rtl/cbc_reset_control.sv
	-$(MAKE) --no-print-directory xcheck CHECKS_BUILD=$(REVIEW_SURVIVOR) \
	  XCHECK_DESIGN='$(call MUTANT_DESIGN,$(REVIEW_SURVIVOR))' > $(REVIEW_SURVIVOR)/xcheck.log 2>&1
	@grep -E "^seed|XCHECK" $(REVIEW_SURVIVOR)/xcheck.log
	@grep -q "^XCHECK FAIL" $(REVIEW_SURVIVOR)/xcheck.log || \
	  { echo "SURVIVOR PROBE FAIL: the reset bench passed the review draw's survivor"; exit 1; }
	@echo "SURVIVOR PROBE PASS: the reset bench fails on the review draw's survivor (partitions' reset released early)"
