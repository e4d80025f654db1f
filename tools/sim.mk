# Testbench runs in Verilator and in poppy

SIM_BUILD ?= build/tb
SIM_PERIOD_NS ?= 1
SIM_THREADS ?= 8

# One word per run, with commas between its plusargs
SIM_RUNS ?= test=latency test=merge test=backpressure test=random,seed=1 test=random,seed=2 \
	test=skid_overflow test=pending_reuse test=fill_pressure test=draw_reuse test=credits \
	test=reset test=workload

# Package first, then the partition and the top, then the bench
SIM_DESIGN_FILES ?= rtl/cbc_pkg.sv $(filter-out rtl/cbc_pkg.sv,$(shell cat rtl/bank.f rtl/top.f))
SIM_MODEL_FILES = tb/models/fakeram_256x128.sv tb/models/icg_model.sv sim/models/icg_x4_model.sv
SIM_BENCH_FILES = $(shell cat tb/bench.f)
SIM_FILES = $(SIM_DESIGN_FILES) $(SIM_MODEL_FILES) $(SIM_BENCH_FILES)
SIM_BIN = $(SIM_BUILD)/verilator/henna_cbc_tb

.PHONY: sim sim-build sim-poppy

$(SIM_BUILD)/files.f: rtl/bank.f rtl/top.f tb/bench.f
	mkdir -p $(SIM_BUILD)
	printf '%s\n' $(SIM_FILES) > $@

$(SIM_BIN): $(SIM_BUILD)/files.f $(SIM_FILES)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(SIM_THREADS) \
		--top-module henna_cbc_tb -Mdir $(SIM_BUILD)/verilator -o henna_cbc_tb \
		-f $(SIM_BUILD)/files.f > $(SIM_BUILD)/verilator.log 2>&1 \
		|| (tail -40 $(SIM_BUILD)/verilator.log; exit 1)

sim-build: $(SIM_BIN)

# A run passes when its last line apart from the simulator's own report is BENCH PASS
sim: $(SIM_BIN)
	@mkdir -p $(SIM_BUILD)/verilator-logs
	@failed=0; \
	for run in $(SIM_RUNS); do \
		log=$(SIM_BUILD)/verilator-logs/$$run.log; \
		start=$$(date +%s.%N); \
		./$(SIM_BIN) $$(echo "+$$run" | sed 's/,/ +/g') +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		last=$$(grep -v '^- ' $$log | tail -1); \
		grep '^FIGURE' $$log; \
		printf '%-28s %6.2f s  %s\n' "$$run" "$$seconds" "$$last"; \
		if [ "$$last" != "BENCH PASS" ]; then failed=$$((failed + 1)); fi; \
	done; \
	echo "$$(echo $(SIM_RUNS) | wc -w) runs, $$failed failed"; \
	test $$failed -eq 0

sim-poppy: $(SIM_BUILD)/files.f
	@mkdir -p $(SIM_BUILD)/poppy-logs
	@failed=0; \
	for run in $(SIM_RUNS); do \
		log=$(SIM_BUILD)/poppy-logs/$$run.log; \
		poppy sim --timescale 1ns/1ps -f $(SIM_BUILD)/files.f --top henna_cbc_tb $$(echo "+$$run" | sed 's/,/ +/g') \
			+period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
		status=$$?; \
		last=$$(grep -E 'BENCH (PASS|FAIL)' $$log | tail -1); \
		grep '^FIGURE' $$log; \
		printf '%-28s exit %d  %s\n' "$$run" "$$status" "$$last"; \
		if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then failed=$$((failed + 1)); fi; \
	done; \
	echo "$$(echo $(SIM_RUNS) | wc -w) runs, $$failed failed"; \
	test $$failed -eq 0
