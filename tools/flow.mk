# Tools of the flow and how each step calls them

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
THREADS := 4

SYNTH_EXE := gatesyn
PNR_EXE := /usr/local/bin/laypnr
EQUIV_EXE := eqcheck
PICTURE_EXE := openroad

# Synthesis of one level: $(call synthesize,TOP,FILE_LIST,SDC,OUT_DIR,BLACK_BOXES)
synthesize = mkdir -p $(4) && SYNTH_THREADS=$(THREADS) $(SYNTH_EXE) tools/synth.tcl $(1) $(2) $(3) $(4) $(5) \
  > $(4)/synth.log 2>&1 || { tail -30 $(4)/synth.log; false; }

# Cells the layout steps may not choose; on the command line, since the platform sets its own
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# Stock flow steps on the router: $(call flow,CONFIG,WORK_HOME,NETLIST,TARGETS)
# The scan enable stays free in the flow's constraints (FLOW_SCAN_FREE) so that repair sees shift paths.
flow = FLOW_SCAN_FREE=1 $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(1) WORK_HOME=$(2) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) SYNTH_NETLIST_FILES=$(3) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(4)

# An own layout script: $(call pnr,SCRIPT,LOG); its settings come by environment
pnr = $(PNR_EXE) -no_init -threads $(THREADS) -exit $(1) > $(2) 2>&1 || { tail -30 $(2); false; }

# Picture of a DEF: $(call picture,DEF,PNG,LOG)
picture = DEF=$(1) PNG=$(2) QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -no_init -exit flow/scripts/picture.tcl > $(3) 2>&1 || { tail -30 $(3); false; }

# Reference of the RTL for equivalence: $(call reference,TOP,FILE_LIST,OUT,REMOVED_PORTS)
reference = $(SYNTH_EXE) ref --top $(1) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) $(foreach port,$(4),--remove-port $(port)) \
  -o $(3) $$(grep -v '^\#' $(2))

# Equivalence of a netlist with a reference: $(call equivalence,TOP,JOB_DIR,LOG)
equivalence = TOP=$(1) EQUIV_LIBS='$(EQUIV_LIBS)' tools/eqcheck/run.sh $(2) > $(3) 2>&1 || { tail -30 $(3); false; }

# Libraries that equivalence reads: slow corner, every threshold, and the SRAM
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(foreach vt,LVT SLVT RVT,$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(LIB_DIR)/fakeram_256x128.lib

# Names that the top level's include uses
SYNTHESIS := tools/synth_top.sh
ROUTER_EXE := $(PNR_EXE)

# Files that the equivalence step depends on
EQUIV_INPUTS := tools/eqcheck/run.sh tools/eqcheck/job.yaml
