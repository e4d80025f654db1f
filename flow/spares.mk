# Spare cell groups at both levels: the grid's check on the final DEF of each level (or a
# placed one, given as SPARE_BANK_DEF and SPARE_TOP_DEF), and a probe on which the check must fail

SPARE_BANK_DEF ?= $(BANK)/final.def
SPARE_TOP_DEF ?= $(TOP_BUILD)/henna_cbc_final.def
SPARE_BANK_CONFIG ?= flow/cbc_bank/config.mk
SPARE_TOP_CONFIG ?= flow/henna_cbc/config.mk
SPARE_TOP_VIEWS ?= $(TOP_BUILD)/flow/views
SPARE_PROBE_DIR ?= $(CHECKS_BUILD)/spare-probe

SPARE_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
SPARE_CELL_LEFS := $(foreach vt,L R SL,$(SPARE_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
# The check of one level's DEF: $(call spare_check_bank,DEF,OPTIONS), $(call spare_check_top,DEF)
spare_check_bank = python3 scripts/check_spares.py $(1) $(2) --config $(SPARE_BANK_CONFIG) \
  --lef $(SPARE_CELL_LEFS) $(SPARE_LEF_DIR)/fakeram_256x128.lef
# At the top, groups stay out of the port and skid fences, so the south rows get 22.5 um
SPARE_TOP_DISTANCE := 22.5
spare_check_top = python3 scripts/check_spares.py $(1) --config $(SPARE_TOP_CONFIG) --distance $(SPARE_TOP_DISTANCE) \
  --lef $(SPARE_CELL_LEFS) $(SPARE_TOP_VIEWS)/cbc_bank.lef

# Both levels are checked, and the target fails if either does
.PHONY: check-spares check-spares-probe
check-spares:
	@status=0; \
	echo "cbc_bank: $(SPARE_BANK_DEF)"; $(call spare_check_bank,$(SPARE_BANK_DEF)) || status=1; \
	echo "henna_cbc: $(SPARE_TOP_DEF)"; $(call spare_check_top,$(SPARE_TOP_DEF)) || status=1; \
	exit $$status

# A copy of the partition's DEF with its first group moved against an SRAM, inside the
# halo. This target passes only when the check fails on that item.
check-spares-probe:
	mkdir -p $(SPARE_PROBE_DIR)
	$(call spare_check_bank,$(SPARE_BANK_DEF),--probe $(SPARE_PROBE_DIR)/halo.def)
	-$(call spare_check_bank,$(SPARE_PROBE_DIR)/halo.def) > $(SPARE_PROBE_DIR)/halo.log 2>&1
	@grep -E "halos|^SPARES" $(SPARE_PROBE_DIR)/halo.log
	@grep -q "^SPARES FAIL$$" $(SPARE_PROBE_DIR)/halo.log && grep -q "^FAIL halos" $(SPARE_PROBE_DIR)/halo.log || \
	  { echo "SPARES PROBE FAIL: the check did not fail on a group in a halo"; exit 1; }
	@echo "SPARES PROBE PASS: the check failed on a group moved into an SRAM's halo"
