# Hand-off views beside those of the stage rules, and their checks, for inclusion after henna_cbc.mk

VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
# Setup is judged at SS and hold at FF
TIMING_CORNERS := SS FF
BANK_HANDOFF ?= $(BANK)/handoff
TOP_HANDOFF ?= $(TOP_BUILD)/handoff
TOP_BANK_VIEWS ?= $(TOP_BUILD)/flow/views

BANK_HANDOFF_VIEWS := $(BANK_VIEWS)/cbc_bank_physical.v \
  $(foreach corner,$(VIEW_CORNERS),$(BANK_VIEWS)/cbc_bank_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(BANK_VIEWS)/cbc_bank_$(mode).sdc) \
  $(foreach corner,$(TIMING_CORNERS),$(BANK_VIEWS)/cbc_bank_budgets_$(corner).sdc)
TOP_HANDOFF_VIEWS := $(TOP_OUT)/henna_cbc_physical.v \
  $(foreach corner,$(VIEW_CORNERS),$(TOP_OUT)/henna_cbc_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(TOP_OUT)/henna_cbc_$(mode).sdc) \
  $(foreach corner,$(TIMING_CORNERS),$(TOP_OUT)/henna_cbc_budgets_$(corner).sdc)

.PHONY: check-views-bank check-views-top
views-bank: $(BANK_HANDOFF_VIEWS) check-views-bank
views-top: $(TOP_HANDOFF_VIEWS) check-views-top
check-views-bank: $(BANK_HANDOFF)/abstract.log $(BANK_HANDOFF)/liberty_compare.rpt \
  $(foreach name,$(VIEW_MODES) $(TIMING_CORNERS:%=budgets_%),$(BANK_HANDOFF)/check_$(name).log)
check-views-top: $(TOP_HANDOFF)/abstract.log $(TOP_HANDOFF)/liberty_compare.rpt \
  $(foreach name,$(VIEW_MODES) $(TIMING_CORNERS:%=budgets_%),$(TOP_HANDOFF)/check_$(name).log)

# Partition

# Netlist with taps, fillers, decaps and supplies, beside the stage rules' netlist without them
$(BANK_VIEWS)/cbc_bank_physical.v: $(BANK_RESULTS)/6_final.odb flow/scripts/write_physical_netlist.tcl
	mkdir -p $(@D) $(BANK_HANDOFF)
	ODB=$< NETLIST=$@ $(call pnr,flow/scripts/write_physical_netlist.tcl,$(BANK_HANDOFF)/physical_netlist.log)

# The kit has one set of RC rules, so the SPEF of every corner is the one extraction
$(foreach corner,$(VIEW_CORNERS),$(BANK_VIEWS)/cbc_bank_$(corner).spef): $(BANK_VIEWS)/cbc_bank.spef
	cp $< $@

# Constraints by mode, resolved on the routed layout at SS, and the slack that the read-back must repeat
$(foreach mode,$(VIEW_MODES),$(BANK_VIEWS)/cbc_bank_$(mode).sdc): $(BANK_VIEWS)/cbc_bank_%.sdc: $(BANK_RESULTS)/6_final.odb \
  $(BANK_VIEWS)/cbc_bank.spef $(SDC_DIR)/cbc_bank_%.sdc flow/scripts/write_mode_sdc.tcl flow/scripts/read_corner.tcl
	mkdir -p $(BANK_HANDOFF)
	CORNER=SS ODB=$< SPEF=$(BANK_VIEWS)/cbc_bank.spef SDC=$(SDC_DIR)/cbc_bank_$*.sdc OUT=$@ FIGURES=$(BANK_HANDOFF)/$*.figures \
	  $(call pnr,flow/scripts/write_mode_sdc.tcl,$(BANK_HANDOFF)/sdc_$*.log)

# Port budgets against the clock pin, for setup at SS and hold at FF
$(foreach corner,$(TIMING_CORNERS),$(BANK_VIEWS)/cbc_bank_budgets_$(corner).sdc): $(BANK_VIEWS)/cbc_bank_budgets_%.sdc: \
  $(BANK_RESULTS)/6_final.odb $(BANK_VIEWS)/cbc_bank.spef $(BANK_SDC) flow/scripts/write_budgets.tcl flow/scripts/read_corner.tcl
	mkdir -p $(BANK_HANDOFF)
	CORNER=$* ODB=$< SPEF=$(BANK_VIEWS)/cbc_bank.spef SDC=$(BANK_SDC) OUT=$@ \
	  $(call pnr,flow/scripts/write_budgets.tcl,$(BANK_HANDOFF)/budgets_$*.log)
	@tail -1 $(BANK_HANDOFF)/budgets_$*.log

# Every hand-off SDC read back in a session of its own, without the sign-off's SDC library
$(foreach mode,$(VIEW_MODES),$(BANK_HANDOFF)/check_$(mode).log): $(BANK_HANDOFF)/check_%.log: $(BANK_VIEWS)/cbc_bank_%.sdc \
  flow/scripts/check_sdc.tcl
	CORNER=SS ODB=$(BANK_RESULTS)/6_final.odb SPEF=$(BANK_VIEWS)/cbc_bank.spef SDC=$< FIGURES=$(BANK_HANDOFF)/$*.figures \
	  $(call pnr,flow/scripts/check_sdc.tcl,$@.tmp)
	mv $@.tmp $@
	@tail -1 $@
$(foreach corner,$(TIMING_CORNERS),$(BANK_HANDOFF)/check_budgets_$(corner).log): $(BANK_HANDOFF)/check_budgets_%.log: \
  $(BANK_VIEWS)/cbc_bank_budgets_%.sdc flow/scripts/check_sdc.tcl
	CORNER=$* ODB=$(BANK_RESULTS)/6_final.odb SPEF=$(BANK_VIEWS)/cbc_bank.spef SDC=$< \
	  $(call pnr,flow/scripts/check_sdc.tcl,$@.tmp)
	mv $@.tmp $@
	@tail -1 $@

# Abstract with every pin on the south edge, supply pins on the M6 straps, and M7 and above free
$(BANK_HANDOFF)/abstract.log: $(BANK_VIEWS)/cbc_bank.lef scripts/check_abstracts.py
	mkdir -p $(@D)
	python3 scripts/check_abstracts.py --partition $< > $@.tmp || { cat $@.tmp; false; }
	mv $@.tmp $@
	@tail -1 $@

# Timing views against flat timing of the same port paths. The flat sessions take the settings
# of the views' own rule (FLOW_VIEWS, FLOW_SCAN_FREE), so that both see the same constraints.
LIBERTY_PORTS_BANK := req_valid[0] req_index[0] fill_valid fill_data[0] ret_credit rst_n \
  req_credit[0] fill_credit[0] ret_valid ret_data[0] scan_out[0]
$(BANK_HANDOFF)/liberty_paths_%.txt: $(BANK_RESULTS)/6_final.odb $(BANK_VIEWS)/cbc_bank.spef $(BANK_SDC) \
  flow/scripts/liberty_paths.tcl flow/scripts/read_corner.tcl
	mkdir -p $(@D)
	FLOW_VIEWS=1 FLOW_SCAN_FREE=1 CORNER=$* ODB=$< SPEF=$(BANK_VIEWS)/cbc_bank.spef SDC=$(BANK_SDC) \
	  PORTS='$(LIBERTY_PORTS_BANK)' TABLE=$@ CONSTRAINTS=$(BANK_HANDOFF)/liberty_constraints_$*.sdc \
	  $(call pnr,flow/scripts/liberty_paths.tcl,$(BANK_HANDOFF)/liberty_paths_$*.log)
$(BANK_HANDOFF)/liberty_compare.rpt: $(foreach corner,$(TIMING_CORNERS),$(BANK_HANDOFF)/liberty_paths_$(corner).txt \
  $(BANK_VIEWS)/cbc_bank_$(corner).lib) scripts/compare_liberty.py
	python3 scripts/compare_liberty.py --report $@ $(foreach corner,$(TIMING_CORNERS),--view $(corner) \
	  $(BANK_VIEWS)/cbc_bank_$(corner).lib $(BANK_HANDOFF)/liberty_paths_$(corner).txt $(BANK_HANDOFF)/liberty_constraints_$(corner).sdc)

# Top

# Netlist with every cell and the supplies, and SPEF by corner, as for the partition
$(TOP_OUT)/henna_cbc_physical.v: $(TOP_RESULTS)/6_final.odb flow/scripts/write_physical_netlist.tcl
	mkdir -p $(@D) $(TOP_HANDOFF)
	ODB=$< NETLIST=$@ $(call pnr,flow/scripts/write_physical_netlist.tcl,$(TOP_HANDOFF)/physical_netlist.log)

$(foreach corner,$(VIEW_CORNERS),$(TOP_OUT)/henna_cbc_$(corner).spef): $(TOP_OUT)/henna_cbc.spef
	cp $< $@

# Constraints by mode and port budgets, with the partitions by their own view of the session's corner
$(foreach mode,$(VIEW_MODES),$(TOP_OUT)/henna_cbc_$(mode).sdc): $(TOP_OUT)/henna_cbc_%.sdc: $(TOP_RESULTS)/6_final.odb \
  $(TOP_OUT)/henna_cbc.spef $(SDC_DIR)/henna_cbc_%.sdc flow/scripts/write_mode_sdc.tcl flow/scripts/read_corner.tcl
	mkdir -p $(TOP_HANDOFF)
	CORNER=SS ODB=$< SPEF=$(TOP_OUT)/henna_cbc.spef SDC=$(SDC_DIR)/henna_cbc_$*.sdc BANK_VIEWS=$(TOP_BANK_VIEWS) OUT=$@ \
	  FIGURES=$(TOP_HANDOFF)/$*.figures $(call pnr,flow/scripts/write_mode_sdc.tcl,$(TOP_HANDOFF)/sdc_$*.log)

$(foreach corner,$(TIMING_CORNERS),$(TOP_OUT)/henna_cbc_budgets_$(corner).sdc): $(TOP_OUT)/henna_cbc_budgets_%.sdc: \
  $(TOP_RESULTS)/6_final.odb $(TOP_OUT)/henna_cbc.spef $(TOP_SDC_FILES) flow/scripts/write_budgets.tcl \
  flow/scripts/read_corner.tcl
	mkdir -p $(TOP_HANDOFF)
	CORNER=$* ODB=$< SPEF=$(TOP_OUT)/henna_cbc.spef SDC=$(SDC_DIR)/henna_cbc_func.sdc BANK_VIEWS=$(TOP_BANK_VIEWS) OUT=$@ \
	  $(call pnr,flow/scripts/write_budgets.tcl,$(TOP_HANDOFF)/budgets_$*.log)
	@tail -1 $(TOP_HANDOFF)/budgets_$*.log

# Every hand-off SDC read back alone
$(foreach mode,$(VIEW_MODES),$(TOP_HANDOFF)/check_$(mode).log): $(TOP_HANDOFF)/check_%.log: $(TOP_OUT)/henna_cbc_%.sdc \
  flow/scripts/check_sdc.tcl
	CORNER=SS ODB=$(TOP_RESULTS)/6_final.odb SPEF=$(TOP_OUT)/henna_cbc.spef SDC=$< BANK_VIEWS=$(TOP_BANK_VIEWS) \
	  FIGURES=$(TOP_HANDOFF)/$*.figures $(call pnr,flow/scripts/check_sdc.tcl,$@.tmp)
	mv $@.tmp $@
	@tail -1 $@
$(foreach corner,$(TIMING_CORNERS),$(TOP_HANDOFF)/check_budgets_$(corner).log): $(TOP_HANDOFF)/check_budgets_%.log: \
  $(TOP_OUT)/henna_cbc_budgets_%.sdc flow/scripts/check_sdc.tcl
	CORNER=$* ODB=$(TOP_RESULTS)/6_final.odb SPEF=$(TOP_OUT)/henna_cbc.spef SDC=$< BANK_VIEWS=$(TOP_BANK_VIEWS) \
	  $(call pnr,flow/scripts/check_sdc.tcl,$@.tmp)
	mv $@.tmp $@
	@tail -1 $@

# Abstract with every signal pin on the south edge. The supply pins are only listed, as the database holds them.
$(TOP_HANDOFF)/abstract.log: $(TOP_OUT)/henna_cbc.lef scripts/check_abstracts.py
	mkdir -p $(@D)
	python3 scripts/check_abstracts.py --top $< > $@.tmp || { cat $@.tmp; false; }
	mv $@.tmp $@
	@tail -1 $@

# Timing views against flat timing, as for the partition
LIBERTY_PORTS_TOP := req_valid[0] req_slot[0] fill_valid fill_data[0] pf_ready rst_n \
  req_ready[0] ret_valid[0] ret_data[0] fill_ready pf_valid
$(TOP_HANDOFF)/liberty_paths_%.txt: $(TOP_RESULTS)/6_final.odb $(TOP_OUT)/henna_cbc.spef $(TOP_SDC_FILES) \
  flow/scripts/liberty_paths.tcl flow/scripts/read_corner.tcl
	mkdir -p $(@D)
	FLOW_VIEWS=1 FLOW_SCAN_FREE=1 CORNER=$* ODB=$< SPEF=$(TOP_OUT)/henna_cbc.spef SDC=$(SDC_DIR)/henna_cbc_func.sdc \
	  BANK_VIEWS=$(TOP_BANK_VIEWS) PORTS='$(LIBERTY_PORTS_TOP)' TABLE=$@ CONSTRAINTS=$(TOP_HANDOFF)/liberty_constraints_$*.sdc \
	  $(call pnr,flow/scripts/liberty_paths.tcl,$(TOP_HANDOFF)/liberty_paths_$*.log)

# The partition's view in the top: hold at FF from every partition output into the top's registers,
# with the partitions by their view against both levels flat, in the constraints as sign-off reads
# them. The tolerance is the hold margin that the integration notes ask of the chip on these paths.
CONTEXT_TOLERANCE := 2.0
$(TOP_HANDOFF)/liberty_context_view_FF.txt: $(TOP_RESULTS)/6_final.odb $(TOP_OUT)/henna_cbc.spef $(TOP_SDC_FILES) \
  flow/scripts/liberty_paths.tcl flow/scripts/read_corner.tcl
	mkdir -p $(@D)
	CONTEXT=1 CORNER=FF ODB=$< SPEF=$(TOP_OUT)/henna_cbc.spef SDC=$(SDC_DIR)/henna_cbc_func.sdc BANK_VIEWS=$(TOP_BANK_VIEWS) \
	  TABLE=$@ $(call pnr,flow/scripts/liberty_paths.tcl,$(TOP_HANDOFF)/liberty_context_view_FF.log)
$(TOP_HANDOFF)/liberty_context_flat_FF.txt: $(TOP_HANDOFF)/liberty_context_view_FF.txt $(BANK_VIEWS)/cbc_bank.v \
  $(BANK_VIEWS)/cbc_bank.spef $(TOP_OUT)/henna_cbc.v $(TOP_OUT)/henna_cbc.spef
	CONTEXT=$< CORNER=FF TOP=henna_cbc NETLISTS='$(BANK_VIEWS)/cbc_bank.v $(TOP_OUT)/henna_cbc.v' \
	  PARTITION_SPEF='$(foreach bank,0 1 2 3 4 5 6 7,u_bank$(bank) $(BANK_VIEWS)/cbc_bank.spef)' SPEF=$(TOP_OUT)/henna_cbc.spef \
	  SDC=$(SDC_DIR)/henna_cbc_func.sdc TABLE=$@ $(call pnr,flow/scripts/liberty_paths.tcl,$(TOP_HANDOFF)/liberty_context_flat_FF.log)

# A report over the tolerance stays as .tmp, so that the next run compares again
$(TOP_HANDOFF)/liberty_compare.rpt: $(foreach corner,$(TIMING_CORNERS),$(TOP_HANDOFF)/liberty_paths_$(corner).txt \
  $(TOP_OUT)/henna_cbc_$(corner).lib) $(TOP_HANDOFF)/liberty_context_view_FF.txt $(TOP_HANDOFF)/liberty_context_flat_FF.txt \
  scripts/compare_liberty.py
	python3 scripts/compare_liberty.py --report $@.tmp $(foreach corner,$(TIMING_CORNERS),--view $(corner) \
	  $(TOP_OUT)/henna_cbc_$(corner).lib $(TOP_HANDOFF)/liberty_paths_$(corner).txt $(TOP_HANDOFF)/liberty_constraints_$(corner).sdc) \
	  --context FF $(TOP_HANDOFF)/liberty_context_view_FF.txt $(TOP_HANDOFF)/liberty_context_flat_FF.txt \
	  --context-tolerance $(CONTEXT_TOLERANCE)
	mv $@.tmp $@

# Both levels

# Checksums of every hand-off view, which stop at a missing one
VIEWS_MANIFEST ?= build/views.sha256
level_views = $(addprefix $(2)/$(1),.gds .lef .v _physical.v $(VIEW_CORNERS:%=_%.lib) $(VIEW_CORNERS:%=_%.spef) \
  $(VIEW_MODES:%=_%.sdc) $(TIMING_CORNERS:%=_budgets_%.sdc))
HANDOFF_TOP ?= views-top
HANDOFF_TOP_VIEWS ?= $(TOP_OUT)
HANDOFF_VIEWS = $(call level_views,cbc_bank,$(BANK_VIEWS)) $(call level_views,henna_cbc,$(HANDOFF_TOP_VIEWS))
views: $(VIEWS_MANIFEST)
$(VIEWS_MANIFEST): views-bank $(HANDOFF_TOP)
	sha256sum $(HANDOFF_VIEWS) > $@.tmp
	mv $@.tmp $@
