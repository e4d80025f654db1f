# Power of a level from its whole sign-off: the breakdown tables, the top's own power and the
# power goals of the second stepping

POWER_BUILD := build/power

# Breakdown of one sign-off folder, with the level's final DEF for its clock nets and the
# limits file for the power that it adds to each SRAM
POWER_SIGNOFF_DIR ?=
POWER_DEF ?=
POWER_LIMITS ?=
POWER_TITLE ?=
POWER_NAME = $(notdir $(patsubst %/,%,$(POWER_SIGNOFF_DIR)))
.PHONY: power-breakdown
power-breakdown:
	@test -n "$(POWER_SIGNOFF_DIR)" || { echo "POWER BREAKDOWN FAIL: no POWER_SIGNOFF_DIR given"; exit 1; }
	@mkdir -p $(POWER_BUILD)
	python3 scripts/power_breakdown.py $(POWER_SIGNOFF_DIR) $(if $(POWER_DEF),--def $(POWER_DEF)) \
	  $(if $(POWER_LIMITS),--limits $(POWER_LIMITS)) $(if $(POWER_TITLE),--title '$(POWER_TITLE)') \
	  --rst $(POWER_BUILD)/$(POWER_NAME).rst --csv $(POWER_BUILD)/$(POWER_NAME).csv > $(POWER_BUILD)/$(POWER_NAME).log \
	  || { tail -1 $(POWER_BUILD)/$(POWER_NAME).log; exit 1; }
	@tail -1 $(POWER_BUILD)/$(POWER_NAME).log

# Release 1.3's four whole sign-offs, from its release run (make release-1.3-signoff), with
# its final DEFs (make r13-finals)
R13_SIGNOFF ?= $(RELEASES_BUILD)/1.3/build/signoff
R13_POWER_BANK_DEF ?= $(R13_BANK_FINAL_DEF)
R13_POWER_TOP_DEF ?= $(R13_TOP_FINAL_DEF)
.PHONY: power-breakdown-r13
power-breakdown-r13:
	$(MAKE) --no-print-directory power-breakdown POWER_SIGNOFF_DIR=$(R13_SIGNOFF)/cbc_bank-base \
	  POWER_DEF=$(R13_POWER_BANK_DEF) POWER_LIMITS=signoff/cbc_bank.limits.toml POWER_TITLE='Partition with the 1.0 GHz limits (cbc_bank-base)'
	$(MAKE) --no-print-directory power-breakdown POWER_SIGNOFF_DIR=$(R13_SIGNOFF)/cbc_bank_1100-base \
	  POWER_DEF=$(R13_POWER_BANK_DEF) POWER_LIMITS=signoff/cbc_bank_1100.limits.toml POWER_TITLE='Partition with the 1.1 GHz limits (cbc_bank_1100-base)'
	$(MAKE) --no-print-directory power-breakdown POWER_SIGNOFF_DIR=$(R13_SIGNOFF)/henna_cbc-eco2 \
	  POWER_DEF=$(R13_POWER_TOP_DEF) POWER_TITLE='Top with the 1.0 GHz limits (henna_cbc-eco2)'
	$(MAKE) --no-print-directory power-breakdown POWER_SIGNOFF_DIR=$(R13_SIGNOFF)/henna_cbc_1100-eco2 \
	  POWER_DEF=$(R13_POWER_TOP_DEF) POWER_TITLE='Top with the 1.1 GHz limits (henna_cbc_1100-eco2)'

# The breakdown must fail on a folder without its table, a table without a column, a line that
# is not a row, and a table that has lost its clock tree
POWER_PROBE := $(POWER_BUILD)/probe
.PHONY: power-breakdown-probe
power-breakdown-probe:
	rm -rf $(POWER_PROBE)
	for case in no-table no-column bad-line no-clock-tree; do mkdir -p $(POWER_PROBE)/$$case/power; \
	  cp $(R13_SIGNOFF)/cbc_bank-base/report.json $(POWER_PROBE)/$$case/; done
	cut -f1-4,6 $(R13_SIGNOFF)/cbc_bank-base/power/instances.tsv > $(POWER_PROBE)/no-column/power/instances.tsv
	{ cat $(R13_SIGNOFF)/cbc_bank-base/power/instances.tsv; echo "u_arbiter.stray"; } > $(POWER_PROBE)/bad-line/power/instances.tsv
	grep -v '^clkbuf_' $(R13_SIGNOFF)/cbc_bank-base/power/instances.tsv > $(POWER_PROBE)/no-clock-tree/power/instances.tsv
	@failed=0; \
	for expect in "no-table:no file" "no-column:no column leakage_w" "bad-line:unparsed line" \
	  "no-clock-tree:table by unit"; do \
	  case=$${expect%%:*}; \
	  python3 scripts/power_breakdown.py $(POWER_PROBE)/$$case > $(POWER_PROBE)/$$case.log; status=$$?; \
	  result=$$(grep '^POWER BREAKDOWN' $(POWER_PROBE)/$$case.log | tail -1); echo "$$case: exit $$status, $$result"; \
	  case "$$status $$result" in "1 POWER BREAKDOWN FAIL"*"$${expect#*:}"*) ;; *) failed=1 ;; esac; \
	done; \
	if [ $$failed -eq 0 ]; then echo "POWER BREAKDOWN PROBE PASS: every damaged table failed"; \
	else echo "POWER BREAKDOWN PROBE FAIL: a damaged table was not caught as expected"; exit 1; fi

# Power goals of the second stepping, at least 10% off release 1.3 at each level and grade.
# The top's own power is every instance but the eight partitions; the top's whole figure has
# no goal.
POWER_GOAL_PARTITION_1000 := 14.5
POWER_GOAL_PARTITION_1100 := 15.9
POWER_GOAL_TOP_OWN_1000 := 27.6
POWER_GOAL_TOP_OWN_1100 := 30.3
POWER_GOAL_SIGNOFF ?= build/signoff
.PHONY: check-power-goals
check-power-goals:
	python3 scripts/check_targets.py --only power \
	  --power-max $(POWER_GOAL_SIGNOFF)/cbc_bank $(POWER_GOAL_PARTITION_1000) \
	  --power-max $(POWER_GOAL_SIGNOFF)/cbc_bank_1100 $(POWER_GOAL_PARTITION_1100) \
	  --top-own-max $(POWER_GOAL_SIGNOFF)/henna_cbc $(POWER_GOAL_TOP_OWN_1000) \
	  --top-own-max $(POWER_GOAL_SIGNOFF)/henna_cbc_1100 $(POWER_GOAL_TOP_OWN_1100)

# The top's own power summed on release 1.3's reports, against the level's figures
# (172.3 - 8 x 17.70 = 30.7 mW, 175.3 - 8 x 17.70 = 33.7 mW)
.PHONY: check-top-own-r13
check-top-own-r13:
	python3 scripts/check_targets.py --only power --top-own-expect $(R13_SIGNOFF)/henna_cbc-eco2 30.7 \
	  --top-own-expect $(R13_SIGNOFF)/henna_cbc_1100-eco2 33.7

# The goal must fail on release 1.3's top, which is over it, and on nothing else
.PHONY: power-goal-probe-r13
power-goal-probe-r13:
	@mkdir -p $(POWER_BUILD)
	@log=$(POWER_BUILD)/goal_probe.log; \
	python3 scripts/check_targets.py --only power --top-own-max $(R13_SIGNOFF)/henna_cbc-eco2 $(POWER_GOAL_TOP_OWN_1000) > $$log; \
	status=$$?; cat $$log; \
	if [ $$status -eq 1 ] && [ $$(grep -c '^FAIL' $$log) -eq 1 ] \
	  && grep -q '^FAIL top own power henna_cbc-eco2 at 1000 ps: [0-9.]* mW over .*(at most $(POWER_GOAL_TOP_OWN_1000) mW)$$' $$log; \
	then echo "POWER GOAL PROBE PASS: the goal fails on release 1.3's own power"; \
	else echo "POWER GOAL PROBE FAIL: the check did not fail on the top's own power alone (exit $$status)"; exit 1; fi

# Release 1.4's four whole sign-offs
.PHONY: power-breakdown-r14
power-breakdown-r14:
	$(MAKE) --no-print-directory power-breakdown POWER_SIGNOFF_DIR=$(POWER_GOAL_SIGNOFF)/cbc_bank \
	  POWER_DEF=$(BANK_FINAL) POWER_LIMITS=signoff/cbc_bank.limits.toml POWER_TITLE='Partition with the 1.0 GHz limits (cbc_bank)'
	$(MAKE) --no-print-directory power-breakdown POWER_SIGNOFF_DIR=$(POWER_GOAL_SIGNOFF)/cbc_bank_1100 \
	  POWER_DEF=$(BANK_FINAL) POWER_LIMITS=signoff/cbc_bank_1100.limits.toml POWER_TITLE='Partition with the 1.1 GHz limits (cbc_bank_1100)'
	$(MAKE) --no-print-directory power-breakdown POWER_SIGNOFF_DIR=$(POWER_GOAL_SIGNOFF)/henna_cbc \
	  POWER_DEF=$(TOP_FINAL) POWER_TITLE='Top with the 1.0 GHz limits (henna_cbc)'
	$(MAKE) --no-print-directory power-breakdown POWER_SIGNOFF_DIR=$(POWER_GOAL_SIGNOFF)/henna_cbc_1100 \
	  POWER_DEF=$(TOP_FINAL) POWER_TITLE='Top with the 1.1 GHz limits (henna_cbc_1100)'

# The goal must fail on a top own power over it: release 1.4's own table against a goal of
# 1 mW, which it is far over. This target passes only when the script fails on that item alone.
POWER_PROBE_GOAL := 1
.PHONY: check-power-probe
check-power-probe:
	@mkdir -p $(POWER_BUILD)
	@log=$(POWER_BUILD)/goal_probe_r14.log; \
	python3 scripts/check_targets.py --only power --top-own-max $(POWER_GOAL_SIGNOFF)/henna_cbc $(POWER_PROBE_GOAL) > $$log; \
	status=$$?; cat $$log; \
	if [ $$status -eq 1 ] && [ $$(grep -c '^FAIL' $$log) -eq 1 ] \
	  && grep -q '^FAIL top own power henna_cbc at 1000 ps: [0-9.]* mW over .*(at most $(POWER_PROBE_GOAL) mW)$$' $$log; \
	then echo "POWER GOAL PROBE PASS: the goal fails on a top own power over it"; \
	else echo "POWER GOAL PROBE FAIL: the check did not fail on the top's own power alone (exit $$status)"; exit 1; fi

# Release 1.3 against release 1.4 by unit and by cell class, level by level and grade by
# grade: release 1.3's tables from its breakdown record, release 1.4's from
# power-breakdown-r14
R13_POWER_RECORD := runs/2026-12-23-r13-power.rst
.PHONY: power-compare-r14
power-compare-r14: power-breakdown-r14
	python3 scripts/power_compare.py --old $(R13_POWER_RECORD) cbc_bank-base --new $(POWER_BUILD)/cbc_bank.rst cbc_bank \
	  --label 'Partition, 1.0 GHz limits' --out $(POWER_BUILD)/compare_cbc_bank.rst
	python3 scripts/power_compare.py --old $(R13_POWER_RECORD) cbc_bank_1100-base --new $(POWER_BUILD)/cbc_bank_1100.rst cbc_bank_1100 \
	  --label 'Partition, 1.1 GHz limits' --out $(POWER_BUILD)/compare_cbc_bank_1100.rst
	python3 scripts/power_compare.py --old $(R13_POWER_RECORD) henna_cbc-eco2 --new $(POWER_BUILD)/henna_cbc.rst henna_cbc \
	  --label 'Top, 1.0 GHz limits' --out $(POWER_BUILD)/compare_henna_cbc.rst
	python3 scripts/power_compare.py --old $(R13_POWER_RECORD) henna_cbc_1100-eco2 --new $(POWER_BUILD)/henna_cbc_1100.rst henna_cbc_1100 \
	  --label 'Top, 1.1 GHz limits' --out $(POWER_BUILD)/compare_henna_cbc_1100.rst
