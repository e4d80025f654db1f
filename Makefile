# Henna-CBC build: every result is made in build/ from the committed files.
# Stages rerun when the content of their inputs changes (keys/*.sha), not on dates alone.

include tools/flow.mk
include model/model.mk

.PHONY: all ci ci-signoff-bank bank synth-bank floorplan-bank place-bank check-bank-place timing-bank eqcheck-bank early-bank picture-bank views-bank FORCE
all: bank top
bank: check-bank-place timing-bank eqcheck-bank early-bank views-bank picture-bank

BANK := build/flow-bank
BANK_FILES ?= rtl/bank.f
BANK_SOURCES = $(shell grep -v '^\#' $(BANK_FILES) 2>/dev/null)
BANK_CONFIG := flow/cbc_bank/config.mk
BANK_SDC := constraints/cbc_bank_func.sdc
BANK_WORK := $(abspath $(BANK))/flow
BANK_RESULTS := $(BANK_WORK)/results/asap7/cbc_bank/base
BANK_NETLIST := $(BANK)/synth/cbc_bank.v
BANK_FLOORPLAN := $(BANK)/floorplan.def
BANK_PLACED := $(BANK)/placed.def

# Content key of a stage: $(call key,STAGE,FILES); the file changes only when the hash does
define key
$(BANK)/keys/$(1).sha: FORCE
	@mkdir -p $$(@D)
	@cat $(2) /dev/null | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call key,synth,$(BANK_FILES) $(BANK_SOURCES) tools/synth.tcl tools/flow.mk $(BANK_SDC)))
$(eval $(call key,floorplan,$(BANK_CONFIG) $(BANK_SDC) flow/cbc_bank/pins.tcl flow/cbc_bank/pin_order.txt \
  flow/cbc_bank/macro_place.tcl flow/cbc_bank/pdn.tcl flow/scripts/scan_swap.tcl flow/scripts/check_supplies.tcl))
$(eval $(call key,place,$(BANK_CONFIG) flow/scripts/scan_stitch.tcl))

# Synthesis
synth-bank: $(BANK_NETLIST)
$(BANK_NETLIST): $(BANK)/keys/synth.sha
	@test -f $(BANK_FILES) || { echo "$(BANK_FILES) is missing"; false; }
	$(call synthesize,cbc_bank,$(BANK_FILES),$(BANK_SDC),$(BANK)/synth)

# Floorplan: netlist into the database, pins, SRAMs, scan flops, taps, power grid
floorplan-bank: $(BANK_FLOORPLAN)
$(BANK_RESULTS)/2_floorplan.odb: $(BANK_NETLIST) $(BANK)/keys/floorplan.sha
	rm -rf $(BANK_RESULTS)/1_* $(BANK_RESULTS)/2_*
	$(call flow,$(BANK_CONFIG),$(BANK_WORK),$(abspath $(BANK_NETLIST)),do-yosys do-1_synth do-floorplan)
$(BANK_FLOORPLAN): $(BANK_RESULTS)/2_floorplan.odb
	ODB=$< DEF=$@ $(call pnr,flow/scripts/write_def.tcl,$(BANK)/floorplan_def.log)

# Placement: first placement and chain stitching, then global placement, repair and legalisation
place-bank: $(BANK_PLACED)
$(BANK_RESULTS)/3_place.odb: $(BANK_RESULTS)/2_floorplan.odb $(BANK)/keys/place.sha
	rm -rf $(BANK_RESULTS)/3_*
	$(call flow,$(BANK_CONFIG),$(BANK_WORK),$(abspath $(BANK_NETLIST)),do-place)
$(BANK_PLACED): $(BANK_RESULTS)/3_place.odb
	ODB=$< DEF=$@ $(call pnr,flow/scripts/write_def.tcl,$(BANK)/placed_def.log)

# Floorplan and scan targets
check-bank-place: $(BANK_FLOORPLAN) $(BANK_PLACED)
	python3 scripts/check_bank_floorplan.py --floorplan $(BANK_FLOORPLAN) --placed $(BANK_PLACED) --config $(BANK_CONFIG)

# Placed timing in both modes, as sign-off reads the constraints
timing-bank: $(BANK)/timing_func.rpt $(BANK)/timing_shift.rpt
$(BANK)/timing_%.rpt: $(BANK_RESULTS)/3_place.odb constraints/cbc_bank_%.sdc flow/scripts/report_timing.tcl
	ODB=$< SDC=constraints/cbc_bank_$*.sdc REPORT=$@ $(call pnr,flow/scripts/report_timing.tcl,$(BANK)/timing_$*.log)
	@grep -E "^(wns|tns|hold)" $@ | sed 's/^/$*: /'

# Equivalence of the placed netlist with the RTL, scan held off
eqcheck-bank: $(BANK)/equivalence/eqcheck.log
$(BANK)/equivalence/eqcheck.log: $(BANK_RESULTS)/3_place.odb $(BANK)/keys/synth.sha tools/eqcheck/run.sh tools/eqcheck/job.yaml
	rm -rf $(BANK)/equivalence && mkdir -p $(BANK)/equivalence/in
	$(call reference,cbc_bank,$(BANK_FILES),$(BANK)/equivalence/in/ref.v,scan_out)
	ODB=$< NETLIST=$(BANK)/equivalence/in/placed.v $(call pnr,flow/scripts/write_netlist.tcl,$(BANK)/equivalence/netlist.log)
	cp -r $(BANK)/synth/stages $(BANK)/equivalence/in/stages
	$(call equivalence,cbc_bank,$(BANK)/equivalence,$@.tmp)
	mv $@.tmp $@

# Early sign-off on the placed DEF
early-bank: $(BANK_PLACED)
	signoff run signoff/cbc_bank.toml --early $(BANK_PLACED) --out $(BANK)/signoff-early

# Early views for the top: abstract and slow-corner timing of the placed partition, before its clock tree
views-bank: $(BANK)/views/cbc_bank_SS.lib
$(BANK)/views/cbc_bank.lef: $(BANK)/views/cbc_bank_SS.lib
$(BANK)/views/cbc_bank_SS.lib: $(BANK_RESULTS)/3_place.odb $(BANK_SDC) flow/scripts/write_views.tcl
	FLOW_VIEWS=1 FLOW_SCAN_FREE=1 ODB=$< SDC=$(BANK_SDC) VIEWS=$(BANK)/views $(call pnr,flow/scripts/write_views.tcl,$(BANK)/views.log)

# Placement picture
picture-bank: $(BANK)/placed.png
$(BANK)/placed.png: $(BANK_PLACED) flow/scripts/picture.tcl
	$(call picture,$(BANK_PLACED),$@,$(BANK)/picture.log)
	convert $@ -colors 16 $@

# Sign-off of the sources and the bench, as continuous integration runs it
ci-signoff-bank:
	signoff run signoff/cbc_bank.toml --only lock,design,bench --out $(BANK)/signoff-ci

# Top level, from its own include, which names its targets in TOP_TARGETS and TOP_CI_STEPS
BANK_VIEWS := $(BANK)/views
TOP_TARGETS ?=
TOP_CI_STEPS ?=
-include flow/henna_cbc/henna_cbc.mk
.PHONY: top
top: $(TOP_TARGETS)

# Continuous integration: every step runs, and the run fails if one does
CI_STEPS = ci-signoff-bank check-bank-place timing-bank eqcheck-bank early-bank $(TOP_CI_STEPS)
ci:
	scripts/ci_checks.sh $(CI_STEPS)
