# ECO 2 on the base top: netlist patch, its proof and the metal-only layout

ECO2_LAYOUT := build/r13/eco2
ECO2_NETLIST := $(ECO2_LAYOUT)/synth/henna_cbc.v
ECO2_BASE_NETLIST ?= $(BASE_TOP)/synth/henna_cbc.v
ECO2_BASE_RESULTS := $(BASE_TOP)/flow/results/asap7/henna_cbc/base
ECO2_BANK_VIEWS ?= $(BASE_BANK)/views
ECO2_SPARES := flow/scripts/spare_place.tcl

.PHONY: eco2-synth eco2-patch eco2-equiv-netlist eco2-equiv-probe eco2-layout eco2-signoff-top eco2-check-final

# Synthesis of ECO 2's top from its patched sources with the base top's settings, the
# partition a black box
eco2-synth: $(ECO2_NETLIST)
$(ECO2_LAYOUT)/henna_cbc.f: $(ECO2_SRC)/patched
	mkdir -p $(@D)
	grep -hv '^#' rtl/bank.f rtl/top.f | sed 's|^|$(ECO2_SRC)/|' > $@
$(ECO2_NETLIST): export SYNTH_SDC_DIR := constraints
$(ECO2_NETLIST): export SYNTH_KEEP_NETS := $(BASE_KEEP_NETS)
$(ECO2_NETLIST): $(ECO2_LAYOUT)/henna_cbc.f constraints/1100/henna_cbc_func.sdc constraints/henna_cbc_func.sdc tools/synth.tcl
	$(call synthesize,henna_cbc,$<,constraints/1100/henna_cbc_func.sdc,$(@D),cbc_bank)

# The patch from the base's synthesized netlist, and a copy whose clear leaves out the
# active term, which the proof must reject
ECO2_PATCH := $(ECO2_LAYOUT)/patch.txt
ECO2_PROBE_PATCH := $(ECO2_LAYOUT)/probe/patch.txt
eco2-patch: $(ECO2_PATCH)
$(ECO2_PATCH): $(ECO2_BASE_NETLIST) scripts/eco2_patch.py scripts/eco_patch.py $(ECO2_SPARES)
	mkdir -p $(@D)
	python3 scripts/eco2_patch.py --netlist $< --spare-script $(ECO2_SPARES) --patch $@ \
	  --summary $(ECO2_LAYOUT)/patch_summary.json
$(ECO2_PROBE_PATCH): $(ECO2_BASE_NETLIST) scripts/eco2_patch.py scripts/eco_patch.py $(ECO2_SPARES)
	mkdir -p $(@D)
	python3 scripts/eco2_patch.py --netlist $< --spare-script $(ECO2_SPARES) --patch $@ \
	  --summary $(@D)/patch_summary.json --leave-out active

# Each patch on the base's synthesized netlist, as a DEF for sign-off's equivalence check
# against ECO 2's synthesis
$(ECO2_LAYOUT)/netlist/henna_cbc_edited.def: $(ECO2_PATCH)
$(ECO2_LAYOUT)/probe/henna_cbc_edited.def: $(ECO2_PROBE_PATCH)
$(ECO2_LAYOUT)/netlist/henna_cbc_edited.def $(ECO2_LAYOUT)/probe/henna_cbc_edited.def: $(ECO2_BASE_NETLIST) \
  eco/eco2_edit_netlist.tcl eco/eco2_apply_patch.tcl
	mkdir -p $(@D)
	ECO_PATCH=$(filter %patch.txt,$^) NETLIST=$(ECO2_BASE_NETLIST) OUTPUT=$(@D)/henna_cbc_edited.v OUTPUT_DEF=$@ \
	  BANK_LEF=$(ECO2_BANK_VIEWS)/cbc_bank.lef BANK_LIB=$(ECO2_BANK_VIEWS)/cbc_bank_SS.lib \
	  READ_CORNER=flow/scripts/read_corner.tcl CORNER=SS $(call pnr,eco/eco2_edit_netlist.tcl,$(@D)/edit.log)

ECO2_EQUIV = signoff run signoff/henna_cbc_eco2.toml -j 4 --only equiv -D eco_def=$(1) -D bank_views=$(ECO2_BANK_VIEWS) \
  --out $(2) > $(3).tmp 2>&1

eco2-equiv-netlist: $(ECO2_LAYOUT)/netlist/equiv.log
$(ECO2_LAYOUT)/netlist/equiv.log: $(ECO2_LAYOUT)/netlist/henna_cbc_edited.def $(ECO2_NETLIST) $(ECO2_SRC)/patched \
  signoff/henna_cbc_eco2.toml
	$(call ECO2_EQUIV,$<,$(ECO2_LAYOUT)/signoff-netlist-equiv,$@) || { cat $@.tmp; false; }
	grep -q '^PASS  equiv' $@.tmp || { cat $@.tmp; false; }
	mv $@.tmp $@
	@grep equiv $@

# The same proof with the active term left out of the clear must fail on the masks
eco2-equiv-probe: $(ECO2_LAYOUT)/probe/equiv.log
$(ECO2_LAYOUT)/probe/equiv.log: $(ECO2_LAYOUT)/probe/henna_cbc_edited.def $(ECO2_NETLIST) $(ECO2_SRC)/patched \
  signoff/henna_cbc_eco2.toml
	-$(call ECO2_EQUIV,$<,$(ECO2_LAYOUT)/signoff-probe-equiv,$@)
	grep -q '^FAIL  equiv' $@.tmp && grep -q 'fail registers:.*u_draws.mask_q' $@.tmp || { cat $@.tmp; echo "eco2: the patch without the active term was not rejected"; false; }
	mv $@.tmp $@
	@grep equiv $@

# The layout on the base top's routed database. Each cone of the patch goes whole into one
# spare group, the groups chosen among the nearest few (ECO2_GROUP_CHOICES) for the least
# wire weighted by the patch's net weights, and each tapped net may be met on a buffered
# copy nearer to the gate.
ECO2_WORK := $(ECO2_LAYOUT)/layout
ECO2_RESULTS := $(ECO2_LAYOUT)/flow/results/asap7/henna_cbc/base
ECO2_GROUP_CHOICES := 8
ECO2_MAKE = $(BASE_TOP_MAKE) TOP_ECO=1 TOP_BUILD=$(ECO2_LAYOUT)
ECO2_VIEW_COPIES = $(addprefix $(ECO2_LAYOUT)/flow/views/,cbc_bank.lef cbc_bank_SS.lib cbc_bank_TT.lib cbc_bank_FF.lib cbc_bank.gds)

# Spare mapping, reconnection and the patched DEF, with the changed nets unrouted
$(ECO2_WORK)/patched.def: $(ECO2_BASE_RESULTS)/6_final.odb $(ECO2_PATCH) $(ECO2_LAYOUT)/netlist/equiv.log \
  eco/eco2_layout.tcl eco/eco2_apply_patch.tcl
	mkdir -p $(@D)
	ODB=$< ECO_PATCH=$(ECO2_PATCH) GROUP_CHOICES=$(ECO2_GROUP_CHOICES) SPARE_MAP=$(@D)/spare_map.txt \
	  TAP_MAP=$(@D)/tap_map.txt CHANGED_NETS=$(@D)/changed_nets.txt OUTPUT_DEF=$@ REPORT=$(@D)/layout.rpt \
	  $(call pnr,eco/eco2_layout.tcl,$(@D)/layout.log)
	@cat $(@D)/layout.rpt

# The changed nets routed with every other net held
$(ECO2_WORK)/routed.def: $(ECO2_WORK)/patched.def eco/eco2_route.tcl
	DEF=$< CHANGED_NETS=$(@D)/changed_nets.txt BANK_LEF=$(ECO2_BANK_VIEWS)/cbc_bank.lef OUTPUT_DEF=$@ \
	  $(call pnr,eco/eco2_route.tcl,$(@D)/route.log)
	@grep 'FLW-006' $(@D)/route.log

# Their wiring spliced into the patched DEF, and the result against the base. The make
# of the top's rules leaves this DEF to its own rule, under -o of the final database.
ifneq ($(TOP_BUILD),$(ECO2_LAYOUT))
$(ECO2_LAYOUT)/henna_cbc_final.def: $(ECO2_WORK)/routed.def $(BASE_TOP)/henna_cbc_final.def scripts/eco2_splice_def.py
	python3 scripts/eco2_splice_def.py --patched $(ECO2_WORK)/patched.def --routed $< \
	  --changed $(ECO2_WORK)/changed_nets.txt --base $(BASE_TOP)/henna_cbc_final.def \
	  --spare-map $(ECO2_WORK)/spare_map.txt --output $@.tmp --report $(ECO2_WORK)/splice.json \
	  > $(ECO2_WORK)/splice.log || { cat $(ECO2_WORK)/splice.log; false; }
	@cat $(ECO2_WORK)/splice.log
	mv $@.tmp $@
endif

# The final database where the top's rules read it, and the views, GDS and routed timing
# from those rules. The top's rules get the database as an old file (-o), so that they run
# none of the flow's stages before it, and the views of an earlier layout go first.
ECO2_OLD = -o $(ECO2_RESULTS)/6_final.odb
$(ECO2_WORK)/final.done: $(ECO2_LAYOUT)/henna_cbc_final.def eco/eco2_final.tcl
	mkdir -p $(ECO2_RESULTS) $(ECO2_LAYOUT)/flow/logs/asap7/henna_cbc/base
	DEF=$< BANK_LEF=$(ECO2_BANK_VIEWS)/cbc_bank.lef ODB=$(ECO2_RESULTS)/6_final.odb \
	  $(call pnr,eco/eco2_final.tcl,$(ECO2_WORK)/final.log)
	cp $< $(ECO2_RESULTS)/6_final.def
	rm -rf $(ECO2_LAYOUT)/views $(ECO2_LAYOUT)/handoff $(ECO2_LAYOUT)/timing
	touch $@

eco2-layout: $(ECO2_WORK)/final.done
	$(ECO2_MAKE) $(ECO2_VIEW_COPIES)
	$(ECO2_MAKE) $(ECO2_OLD) views-top timing-top-routed
	$(PYTHON_EXE) scripts/eco2_masks.py --before $(BASE_TOP)/views/henna_cbc.gds --after $(ECO2_LAYOUT)/views/henna_cbc.gds \
	  --layer-properties $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp --report $(ECO2_LAYOUT)/masks.json \
	  > $(ECO2_LAYOUT)/masks.log || { cat $(ECO2_LAYOUT)/masks.log; false; }
	grep -h '^eco2_' $(ECO2_WORK)/layout.rpt $(ECO2_WORK)/splice.log $(ECO2_LAYOUT)/masks.log | tee $(ECO2_LAYOUT)/eco2_layout.rpt
	grep -h -E '^(corner|wns|tns|hold|hold_tns) ' $(ECO2_LAYOUT)/timing/routed_func_SS.rpt $(ECO2_LAYOUT)/timing/routed_func_FF.rpt \
	  | paste -d ' ' - - - - - | sed 's/^/eco2_timing: /' | tee -a $(ECO2_LAYOUT)/eco2_layout.rpt

# Whole sign-off of the shipped top with a configuration (CONFIG=signoff/henna_cbc_eco2.toml
# or signoff/henna_cbc_1100_eco2.toml), and the project's final checks of its layout
ECO2_SIGNOFF_FLAGS ?=
eco2-signoff-top: eco2-layout
	test -n "$(CONFIG)" || { echo "eco2-signoff-top: give CONFIG=signoff/henna_cbc_eco2.toml or another"; false; }
	$(ECO2_MAKE) $(ECO2_OLD) TOP_SIGNOFF_CONFIG=$(CONFIG) TOP_SIGNOFF_FLAGS='$(ECO2_SIGNOFF_FLAGS)' signoff-top
eco2-check-final:
	$(ECO2_MAKE) $(ECO2_OLD) check-top-final
