# Tools of the project's own checks, each call under a time limit of CHECK_TIMEOUT seconds

CHECK_TIMEOUT ?= 900

# Four-state simulation, compiled and run at once: $(call four_state,FILE_LIST,TOP,SEED,LOG)
four_state = timeout $(CHECK_TIMEOUT) poppy sim --timescale 1ns/1ps --threads $(THREADS) --build-threads $(THREADS) \
  -f $(1) --top $(2) --seed $(3) > $(4) 2>&1

# A script in the router: $(call timed_pnr,SCRIPT,LOG); its settings come by environment
timed_pnr = timeout $(CHECK_TIMEOUT) $(PNR_EXE) -no_init -threads $(THREADS) -exit $(1) > $(2) 2>&1
