# Power of a level from its whole sign-off: the breakdown tables, the top's own power, the
# power goals of the second stepping and the block's power ceilings of the 1.2 GHz bin

POWER_BUILD := build/power

# Breakdown of one sign-off folder into POWER_OUT, with the level's final DEF for its clock
# nets and the limits file for the power that it adds to each SRAM
POWER_SIGNOFF_DIR ?=
POWER_DEF ?=
POWER_LIMITS ?=
POWER_TITLE ?=
POWER_OUT ?= $(POWER_BUILD)
POWER_NAME = $(notdir $(patsubst %/,%,$(POWER_SIGNOFF_DIR)))
.PHONY: power-breakdown
power-breakdown:
	@test -n "$(POWER_SIGNOFF_DIR)" || { echo "POWER BREAKDOWN FAIL: no POWER_SIGNOFF_DIR given"; exit 1; }
	@mkdir -p $(POWER_OUT)
	python3 scripts/power_breakdown.py $(POWER_SIGNOFF_DIR) $(if $(POWER_DEF),--def $(POWER_DEF)) \
	  $(if $(POWER_LIMITS),--limits $(POWER_LIMITS)) $(if $(POWER_TITLE),--title '$(POWER_TITLE)') \
	  --rst $(POWER_OUT)/$(POWER_NAME).rst --csv $(POWER_OUT)/$(POWER_NAME).csv > $(POWER_OUT)/$(POWER_NAME).log \
	  || { tail -1 $(POWER_OUT)/$(POWER_NAME).log; exit 1; }
	@tail -1 $(POWER_OUT)/$(POWER_NAME).log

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

# The goal must fail on a top own power over it: the build's own table against a goal of
# 1 mW, which it is far over. This target passes only when the script fails on that item alone.
POWER_PROBE_GOAL := 1
.PHONY: check-power-probe
check-power-probe:
	@mkdir -p $(POWER_BUILD)
	@log=$(POWER_BUILD)/goal_probe_top.log; \
	python3 scripts/check_targets.py --only power --top-own-max $(POWER_GOAL_SIGNOFF)/henna_cbc $(POWER_PROBE_GOAL) > $$log; \
	status=$$?; cat $$log; \
	if [ $$status -eq 1 ] && [ $$(grep -c '^FAIL' $$log) -eq 1 ] \
	  && grep -q '^FAIL top own power henna_cbc at 1000 ps: [0-9.]* mW over .*(at most $(POWER_PROBE_GOAL) mW)$$' $$log; \
	then echo "POWER GOAL PROBE PASS: the goal fails on a top own power over it"; \
	else echo "POWER GOAL PROBE FAIL: the check did not fail on the top's own power alone (exit $$status)"; exit 1; fi

# Release 1.4's build, rebuilt from its commit (make release-1.4-signoff), with its four whole
# sign-offs and its final DEFs
R14_BUILD ?= $(RELEASES_BUILD)/1.4/build
R14_SIGNOFF = $(R14_BUILD)/signoff
R14_POWER := $(POWER_BUILD)/r14

# Release 1.4's four whole sign-offs. Their tables stand unchanged in R14_POWER_RECORD.
.PHONY: power-breakdown-r14
power-breakdown-r14:
	$(MAKE) --no-print-directory power-breakdown POWER_OUT=$(R14_POWER) POWER_SIGNOFF_DIR=$(R14_SIGNOFF)/cbc_bank \
	  POWER_DEF=$(R14_BUILD)/flow-bank/final.def POWER_LIMITS=signoff/cbc_bank.limits.toml \
	  POWER_TITLE='Partition with the 1.0 GHz limits (cbc_bank)'
	$(MAKE) --no-print-directory power-breakdown POWER_OUT=$(R14_POWER) POWER_SIGNOFF_DIR=$(R14_SIGNOFF)/cbc_bank_1100 \
	  POWER_DEF=$(R14_BUILD)/flow-bank/final.def POWER_LIMITS=signoff/cbc_bank_1100.limits.toml \
	  POWER_TITLE='Partition with the 1.1 GHz limits (cbc_bank_1100)'
	$(MAKE) --no-print-directory power-breakdown POWER_OUT=$(R14_POWER) POWER_SIGNOFF_DIR=$(R14_SIGNOFF)/henna_cbc \
	  POWER_DEF=$(R14_BUILD)/flow-top/henna_cbc_final.def POWER_TITLE='Top with the 1.0 GHz limits (henna_cbc)'
	$(MAKE) --no-print-directory power-breakdown POWER_OUT=$(R14_POWER) POWER_SIGNOFF_DIR=$(R14_SIGNOFF)/henna_cbc_1100 \
	  POWER_DEF=$(R14_BUILD)/flow-top/henna_cbc_final.def POWER_TITLE='Top with the 1.1 GHz limits (henna_cbc_1100)'

# Release 1.4 measured with the 1.2 GHz limits: the power check alone of both 1.2 GHz
# configurations on release 1.4's layout, then their breakdowns. Without its levels check
# the top counts its partitions at nothing, so its power_mw is its own power alone.
R14_POWER_1200 := $(R14_POWER)/signoff-1200
R14_POWER_CORES ?= 4
.PHONY: power-r14-1200
power-r14-1200: bench-sources
	signoff run signoff/cbc_bank_1200.toml --only power -j $(R14_POWER_CORES) -D bank_build=$(R14_BUILD)/flow-bank \
	  -D r14=$(R14_BUILD) --out $(R14_POWER_1200)/cbc_bank_1200
	signoff run signoff/henna_cbc_1200.toml --only power -j $(R14_POWER_CORES) -D top_build=$(R14_BUILD)/flow-top \
	  -D bank_views=$(R14_BUILD)/flow-bank/views -D bank_report=$(R14_POWER_1200)/cbc_bank_1200/report.json \
	  -D r14=$(R14_BUILD) --out $(R14_POWER_1200)/henna_cbc_1200
	$(MAKE) --no-print-directory power-breakdown POWER_OUT=$(R14_POWER) POWER_SIGNOFF_DIR=$(R14_POWER_1200)/cbc_bank_1200 \
	  POWER_DEF=$(R14_BUILD)/flow-bank/final.def POWER_LIMITS=signoff/cbc_bank_1200.limits.toml \
	  POWER_TITLE='Partition with the 1.2 GHz limits (cbc_bank_1200, power check alone)'
	$(MAKE) --no-print-directory power-breakdown POWER_OUT=$(R14_POWER) POWER_SIGNOFF_DIR=$(R14_POWER_1200)/henna_cbc_1200 \
	  POWER_DEF=$(R14_BUILD)/flow-top/henna_cbc_final.def POWER_TITLE='Top with the 1.2 GHz limits (henna_cbc_1200, power check alone)'

# Release 1.3 against release 1.4 by unit and by cell class, level by level and grade by
# grade, both from their breakdown records
R13_POWER_RECORD := runs/2026-12-23-r13-power.rst
R14_POWER_RECORD := runs/2026-12-23-r14-power.rst
.PHONY: power-compare-r14
power-compare-r14:
	@mkdir -p $(R14_POWER)
	python3 scripts/power_compare.py --old $(R13_POWER_RECORD) cbc_bank-base --new $(R14_POWER_RECORD) cbc_bank \
	  --label 'Partition, 1.0 GHz limits' --out $(R14_POWER)/compare_cbc_bank.rst
	python3 scripts/power_compare.py --old $(R13_POWER_RECORD) cbc_bank_1100-base --new $(R14_POWER_RECORD) cbc_bank_1100 \
	  --label 'Partition, 1.1 GHz limits' --out $(R14_POWER)/compare_cbc_bank_1100.rst
	python3 scripts/power_compare.py --old $(R13_POWER_RECORD) henna_cbc-eco2 --new $(R14_POWER_RECORD) henna_cbc \
	  --label 'Top, 1.0 GHz limits' --out $(R14_POWER)/compare_henna_cbc.rst
	python3 scripts/power_compare.py --old $(R13_POWER_RECORD) henna_cbc_1100-eco2 --new $(R14_POWER_RECORD) henna_cbc_1100 \
	  --label 'Top, 1.1 GHz limits' --out $(R14_POWER)/compare_henna_cbc_1100.rst

# Release 1.5's six whole sign-offs
.PHONY: power-breakdown-r15
power-breakdown-r15:
	$(MAKE) --no-print-directory power-breakdown POWER_SIGNOFF_DIR=$(POWER_GOAL_SIGNOFF)/cbc_bank \
	  POWER_DEF=$(BANK_FINAL) POWER_LIMITS=signoff/cbc_bank.limits.toml POWER_TITLE='Partition with the 1.0 GHz limits (cbc_bank)'
	$(MAKE) --no-print-directory power-breakdown POWER_SIGNOFF_DIR=$(POWER_GOAL_SIGNOFF)/cbc_bank_1100 \
	  POWER_DEF=$(BANK_FINAL) POWER_LIMITS=signoff/cbc_bank_1100.limits.toml POWER_TITLE='Partition with the 1.1 GHz limits (cbc_bank_1100)'
	$(MAKE) --no-print-directory power-breakdown POWER_SIGNOFF_DIR=$(POWER_GOAL_SIGNOFF)/cbc_bank_1200 \
	  POWER_DEF=$(BANK_FINAL) POWER_LIMITS=signoff/cbc_bank_1200.limits.toml POWER_TITLE='Partition with the 1.2 GHz limits (cbc_bank_1200)'
	$(MAKE) --no-print-directory power-breakdown POWER_SIGNOFF_DIR=$(POWER_GOAL_SIGNOFF)/henna_cbc \
	  POWER_DEF=$(TOP_FINAL) POWER_TITLE='Top with the 1.0 GHz limits (henna_cbc)'
	$(MAKE) --no-print-directory power-breakdown POWER_SIGNOFF_DIR=$(POWER_GOAL_SIGNOFF)/henna_cbc_1100 \
	  POWER_DEF=$(TOP_FINAL) POWER_TITLE='Top with the 1.1 GHz limits (henna_cbc_1100)'
	$(MAKE) --no-print-directory power-breakdown POWER_SIGNOFF_DIR=$(POWER_GOAL_SIGNOFF)/henna_cbc_1200 \
	  POWER_DEF=$(TOP_FINAL) POWER_TITLE='Top with the 1.2 GHz limits (henna_cbc_1200)'

# Release 1.4 against release 1.5 by unit and by cell class at each bin, release 1.4's
# tables from its breakdown record (at 1.2 GHz from its power check alone). The tops are
# compared on their own power, since each counts its partitions at another run's figure
# and release 1.4's power check alone counts them at none.
power_compare_r15 = python3 scripts/power_compare.py --old $(R14_POWER_RECORD) $(1) --new $(POWER_BUILD)/$(1).rst $(1) \
  --columns 'release 1.4' 'release 1.5' --label '$(2)' $(3) --out $(POWER_BUILD)/compare_r15_$(1).rst
TOP_OWN_ONLY := --leave-out 'partitions (cbc_bank)' --leave-out partitions
.PHONY: power-compare-r15
power-compare-r15: power-breakdown-r15
	$(call power_compare_r15,cbc_bank,Partition with the 1.0 GHz limits)
	$(call power_compare_r15,cbc_bank_1100,Partition with the 1.1 GHz limits)
	$(call power_compare_r15,cbc_bank_1200,Partition with the 1.2 GHz limits)
	$(call power_compare_r15,henna_cbc,Top own power with the 1.0 GHz limits,$(TOP_OWN_ONLY))
	$(call power_compare_r15,henna_cbc_1100,Top own power with the 1.1 GHz limits,$(TOP_OWN_ONLY))
	$(call power_compare_r15,henna_cbc_1200,Top own power with the 1.2 GHz limits,$(TOP_OWN_ONLY))

# The block's power ceilings of the 1.2 GHz bin: eight partitions at their own bin's
# sign-off and the top's own power, at most 5% over release 1.4's with the 1.0 and 1.1 GHz
# limits, and the 1.1 GHz ceiling scaled by 909/833 with the 1.2 GHz limits. A missing
# sign-off folder or table fails.
BLOCK_CEILING_1000 := 133.2
BLOCK_CEILING_1100 := 146.2
BLOCK_CEILING_1200 := 159.5
block_bin = $(POWER_GOAL_SIGNOFF)/$(1) $(POWER_GOAL_SIGNOFF)/$(2) $(3)
.PHONY: check-block-power
check-block-power:
	python3 scripts/check_targets.py --only power \
	  --block-max $(call block_bin,cbc_bank,henna_cbc,1000) $(BLOCK_CEILING_1000) \
	  --block-max $(call block_bin,cbc_bank_1100,henna_cbc_1100,909) $(BLOCK_CEILING_1100) \
	  --block-max $(call block_bin,cbc_bank_1200,henna_cbc_1200,833) $(BLOCK_CEILING_1200)

# The sum on release 1.4's sign-offs against the plan's figures: 8 x 12.44 + 27.31 =
# 126.8 mW and 8 x 13.65 + 30.00 = 139.2 mW
.PHONY: check-block-power-r14
check-block-power-r14:
	python3 scripts/check_targets.py --only power \
	  --block-expect $(R14_SIGNOFF)/cbc_bank $(R14_SIGNOFF)/henna_cbc 1000 126.8 \
	  --block-expect $(R14_SIGNOFF)/cbc_bank_1100 $(R14_SIGNOFF)/henna_cbc_1100 909 139.2

# The ceiling must fail on a block over it, the 1.0 GHz bin's sign-offs against 1 mW, on that
# item alone; and a bin whose partition sign-off is missing must fail
BLOCK_PROBE := $(POWER_BUILD)/block-probe
.PHONY: check-block-power-probe
check-block-power-probe:
	@mkdir -p $(BLOCK_PROBE)
	@python3 scripts/check_targets.py --only power --block-max $(call block_bin,cbc_bank,henna_cbc,1000) 1 \
	  > $(BLOCK_PROBE)/over.log; echo "exit $$?" >> $(BLOCK_PROBE)/over.log; cat $(BLOCK_PROBE)/over.log
	@python3 scripts/check_targets.py --only power --block-max $(BLOCK_PROBE)/absent $(POWER_GOAL_SIGNOFF)/henna_cbc 1000 \
	  $(BLOCK_CEILING_1000) > $(BLOCK_PROBE)/absent.log; echo "exit $$?" >> $(BLOCK_PROBE)/absent.log; cat $(BLOCK_PROBE)/absent.log
	@grep -q '^exit 1$$' $(BLOCK_PROBE)/over.log && [ $$(grep -c '^FAIL' $(BLOCK_PROBE)/over.log) -eq 1 ] \
	  && grep -q '^FAIL block power at 1000 ps: 8 x [0-9.]* mW .* = [0-9.]* mW.*(at most 1 mW)$$' $(BLOCK_PROBE)/over.log \
	  && grep -q '^exit 1$$' $(BLOCK_PROBE)/absent.log \
	  && grep -q '^FAIL block power at 1000 ps: no file $(BLOCK_PROBE)/absent/report.json$$' $(BLOCK_PROBE)/absent.log \
	  || { echo "BLOCK POWER PROBE FAIL: the ceiling did not fail alone on a block over it, or a missing sign-off passed"; exit 1; }
	@echo "BLOCK POWER PROBE PASS: a block over its ceiling fails, and so does a missing sign-off"
