# Own checks beside sign-off: scan shift, reset X-check, targets and flat timing

include tools/checks.mk

CHECKS_BUILD := build/checks
BANK_FINAL_NETLIST ?= $(BANK_VIEWS)/cbc_bank.v
BANK_FINAL_SPEF ?= $(BANK_VIEWS)/cbc_bank.spef
TOP_FINAL_NETLIST ?= $(TOP_BUILD)/views/henna_cbc.v
TOP_FINAL_SPEF ?= $(TOP_BUILD)/views/henna_cbc.spef
TOP_FINAL_DEF ?= $(TOP_BUILD)/henna_cbc_final.def

.PHONY: scan-shift-bank scan-shift-top xcheck check-targets flat-timing-bank flat-timing

# Scan shift of a level: $(call scan_shift,NAME,TOP,NETLISTS), the partition's netlist before the top's.
# The harness is compiled without optimisation, which a few thousand shift cycles don't need.
# Verilator's own conversion of the top's netlist took 12 of its 14 minutes, hence SCAN_TIMEOUT.
CELL_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_SEED ?= 1
SCAN_TIMEOUT ?= 2400

define scan_shift
	@for netlist in $(3); do test -f $$netlist || { echo "SCAN SHIFT FAIL: no netlist $$netlist"; exit 1; }; done
	rm -rf $(CHECKS_BUILD)/scan-$(1)
	mkdir -p $(CHECKS_BUILD)/scan-$(1)
	python3 scripts/scan_shift/chains.py --top $(2) $(foreach netlist,$(3),--netlist $(netlist)) \
	  --write $(CHECKS_BUILD)/scan-$(1)/chains.txt
	python3 scripts/scan_shift/liberty_models.py --liberty $(CELL_LIBERTY) --write $(CHECKS_BUILD)/scan-$(1)/cells.v $(3)
	timeout $(SCAN_TIMEOUT) verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
	  --timescale 1ns/1ps -j $(THREADS) -CFLAGS -O0 -DSCAN_TOP=$(2) -DSCAN_CHAINS=$$(grep -vc '^#' $(CHECKS_BUILD)/scan-$(1)/chains.txt) \
	  --top-module scan_shift_tb -Mdir $(CHECKS_BUILD)/scan-$(1)/obj -o scan_shift \
	  $(CHECKS_BUILD)/scan-$(1)/cells.v tb/models/fakeram_256x128.sv $(3) scripts/scan_shift/scan_shift_tb.sv \
	  > $(CHECKS_BUILD)/scan-$(1)/build.log 2>&1 \
	  || { status=$$?; tail -20 $(CHECKS_BUILD)/scan-$(1)/build.log; \
	       if [ $$status -eq 124 ]; then echo "SCAN SHIFT FAIL: time-out after $(SCAN_TIMEOUT) s building the harness"; \
	       else echo "SCAN SHIFT FAIL: the harness did not build"; fi; exit 1; }
	@log=$(CHECKS_BUILD)/scan-$(1)/shift.log; \
	timeout $(SCAN_TIMEOUT) $(CHECKS_BUILD)/scan-$(1)/obj/scan_shift +chains=$(CHECKS_BUILD)/scan-$(1)/chains.txt \
	  +verilator+rand+reset+2 +verilator+seed+$(SCAN_SEED) > $$log 2>&1; \
	status=$$?; \
	grep -E "^(chain|SCAN)|SCAN SHIFT FAIL" $$log; \
	last=$$(grep -v '^- ' $$log | tail -1); \
	case "$$status $$last" in \
	  "0 SCAN SHIFT PASS"*) ;; \
	  124*) echo "SCAN SHIFT FAIL: time-out after $(SCAN_TIMEOUT) s"; exit 1 ;; \
	  *) echo "SCAN SHIFT FAIL: exit $$status, last line: $$last"; exit 1 ;; \
	esac
endef

scan-shift-bank:
	$(call scan_shift,bank,cbc_bank,$(BANK_FINAL_NETLIST))

scan-shift-top:
	@test -f $(TOP_FINAL_NETLIST) || { echo "SCAN SHIFT FAIL: top not routed (no $(TOP_FINAL_NETLIST))"; exit 1; }
	$(call scan_shift,top,henna_cbc,$(BANK_FINAL_NETLIST) $(TOP_FINAL_NETLIST))

# Four-state reset check of the RTL, probing the partitions from its own bench
XCHECK_DESIGN ?= rtl/cbc_pkg.sv $(filter-out rtl/cbc_pkg.sv,$(shell grep -hv '^\#' rtl/bank.f rtl/top.f))
XCHECK_FILES = $(XCHECK_DESIGN) tb/models/fakeram_256x128.sv tb/models/icg_model.sv sim/models/icg_x4_model.sv \
  tb/reset_xcheck_tb.sv
XCHECK_SEEDS ?= 1 2 3

xcheck:
	@for file in $(XCHECK_FILES); do test -f $$file || { echo "XCHECK FAIL: no file $$file"; exit 1; }; done
	@mkdir -p $(CHECKS_BUILD)/xcheck
	@printf '%s\n' $(XCHECK_FILES) > $(CHECKS_BUILD)/xcheck/files.f
	@failed=0; \
	for seed in $(XCHECK_SEEDS); do \
	  log=$(CHECKS_BUILD)/xcheck/seed$$seed.log; \
	  $(call four_state,$(CHECKS_BUILD)/xcheck/files.f,reset_xcheck_tb,$$seed,$$log); \
	  status=$$?; \
	  result=$$(grep -oE 'XCHECK (PASS|FAIL).*' $$log | tail -1); \
	  if [ $$status -eq 124 ]; then result="time-out after $(CHECK_TIMEOUT) s"; fi; \
	  grep -iE '^error|cycles after reset' $$log | head -4; \
	  echo "seed $$seed: exit $$status, $${result:-no result line}"; \
	  if [ $$status -ne 0 ] || [ "$$result" != "XCHECK PASS" ]; then failed=$$((failed + 1)); fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "XCHECK FAIL: $$failed of $(words $(XCHECK_SEEDS)) runs"; exit 1; fi; \
	echo "XCHECK PASS: $(words $(XCHECK_SEEDS)) runs"

# Targets that sign-off does not measure; the top's routed DEF once it exists, else its placed one
LATENCY_LOG ?= build/tb/verilator-logs/test=latency.log
TARGET_TOP_DEF = $(if $(wildcard $(TOP_FINAL_DEF)),$(TOP_FINAL_DEF) --top-routed,$(TOP_BUILD)/henna_cbc_place.def)

# Targets at the layout's own period; check-targets-bins runs all three bins (flow/targets.mk)
check-targets: $(BANK_FLOORPLAN)
	$(call target_check,1200)

# Flat timing: $(call flat_timing,TOP,NETLISTS,PARTITION_SPEF,SPEF), every mode at SS and FF, one corner a session
define flat_timing
	@mkdir -p $(CHECKS_BUILD)/flat
	@failed=0; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    log=$(CHECKS_BUILD)/flat/$(1)_$${mode}_$${corner}.log; \
	    TOP=$(1) NETLISTS="$(2)" PARTITION_SPEF="$(3)" SPEF=$(4) MODE=$$mode CORNER=$$corner \
	      SDC=$(SDC_DIR)/$(1)_$$mode.sdc REPORT=$(CHECKS_BUILD)/flat/$(1)_$${mode}_$${corner}.rpt \
	      CLASSES=$(CHECKS_BUILD)/flat/$(1)_$${mode}_$${corner}.classes \
	      $(call timed_pnr,scripts/flat_timing.tcl,$$log); \
	    status=$$?; \
	    result=$$(grep '^FLAT TIMING' $$log | tail -1); \
	    if [ $$status -eq 124 ]; then result="FLAT TIMING FAIL $(1) $$mode $$corner: time-out"; fi; \
	    echo "$${result:-FLAT TIMING FAIL $(1) $$mode $$corner: exit $$status, see $$log}"; \
	    case "$$status $$result" in "0 FLAT TIMING PASS"*) ;; *) failed=$$((failed + 1)) ;; esac; \
	  done; \
	done; \
	test $$failed -eq 0
endef

flat-timing-bank:
	@for file in $(BANK_FINAL_NETLIST) $(BANK_FINAL_SPEF); do test -f $$file || { echo "FLAT TIMING FAIL: no $$file"; exit 1; }; done
	$(call flat_timing,cbc_bank,$(BANK_FINAL_NETLIST),,$(BANK_FINAL_SPEF))

flat-timing:
	@for file in $(BANK_FINAL_NETLIST) $(BANK_FINAL_SPEF); do test -f $$file || { echo "FLAT TIMING FAIL: no $$file"; exit 1; }; done
	@for file in $(TOP_FINAL_NETLIST) $(TOP_FINAL_SPEF); do test -f $$file || { echo "FLAT TIMING FAIL: top not routed (no $$file)"; exit 1; }; done
	$(call flat_timing,henna_cbc,$(BANK_FINAL_NETLIST) $(TOP_FINAL_NETLIST),$(foreach bank,0 1 2 3 4 5 6 7,u_bank$(bank) $(BANK_FINAL_SPEF)),$(TOP_FINAL_SPEF))

# Directed case of the page lifetime rule on the page tracker alone, a bench of its own
# beside the held bench (sim/cases/page_release_tb.sv): a page ended in the cycle of a read
# of it stays allocated until that read is delivered
PAGE_RELEASE_DESIGN ?= rtl/cbc_pkg.sv rtl/cbc_page_tracker.sv
PAGE_RELEASE_FILES = $(PAGE_RELEASE_DESIGN) sim/cases/page_release_tb.sv
.PHONY: page-release-case
page-release-case:
	@for file in $(PAGE_RELEASE_FILES); do test -f $$file || { echo "PAGE RELEASE FAIL: no file $$file"; exit 1; }; done
	@mkdir -p $(CHECKS_BUILD)/page-release
	@printf '%s\n' $(PAGE_RELEASE_FILES) > $(CHECKS_BUILD)/page-release/files.f
	@log=$(CHECKS_BUILD)/page-release/run.log; \
	$(call four_state,$(CHECKS_BUILD)/page-release/files.f,page_release_tb,1,$$log); \
	status=$$?; \
	grep -E '^ERROR' $$log | head -5; \
	result=$$(grep -oE 'PAGE RELEASE (PASS|FAIL).*' $$log | tail -1); \
	if [ $$status -eq 124 ]; then result="PAGE RELEASE FAIL: time-out after $(CHECK_TIMEOUT) s"; fi; \
	echo "$${result:-PAGE RELEASE FAIL: exit $$status with no result line}"; \
	case "$$status $$result" in "0 PAGE RELEASE PASS"*) ;; *) exit 1 ;; esac
