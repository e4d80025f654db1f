# Murphi models of the page lifetime and the pending-write pipeline

MODEL_DIR := build/model
MODEL_THREADS := 4
MODEL_CC := cc -O2 -mcx16
MODEL_TIME_LIMIT := 300

# Variant 0 is the design as specified and must pass. Every variant in
# MODEL_FAIL puts back a fault, from a review or from an earlier release, and
# must stop with the error named below.
MODEL_PASS := page_lifetime-v0 page_lifetime-v4 page_lifetime-v8 pending_write-v0 pending_write-slots4
MODEL_FAIL := page_lifetime-v1 page_lifetime-v2 page_lifetime-v3 \
              page_lifetime-v5 page_lifetime-v6 page_lifetime-v7 \
              page_lifetime-v9 page_lifetime-v10 \
              pending_write-v1 pending_write-v2 pending_write-v3

# One thread gives the shortest counterexample, and the same one every run.
$(MODEL_FAIL:%=$(MODEL_DIR)/%.c): MODEL_THREADS := 1

expect_page_lifetime-v1 := launched on the done of another draw
expect_page_lifetime-v2 := beat for a free page
expect_page_lifetime-v3 := draw-begin started while the tag's previous draw is mapped
expect_page_lifetime-v5 := beat for a free page
expect_page_lifetime-v6 := prefetch count wraps below zero
expect_page_lifetime-v7 := answered beat dropped
expect_page_lifetime-v9 := draw-end marked a page of a draw still in use
expect_page_lifetime-v10 := draw-end marked a page of a draw still in use
expect_pending_write-v1 := read returned data that is not the newest
expect_pending_write-v2 := read returned data that is not the newest
expect_pending_write-v3 := credits cover every fill the partition holds

.PHONY: model
.PRECIOUS: $(MODEL_DIR)/page_lifetime-v%.m $(MODEL_DIR)/pending_write-v%.m $(MODEL_DIR)/%.c $(MODEL_DIR)/%.verifier
model: $(MODEL_PASS:%=$(MODEL_DIR)/%.pass) $(MODEL_FAIL:%=$(MODEL_DIR)/%.fail)
	@for run in $(MODEL_PASS) $(MODEL_FAIL); do printf '%s: ' $$run; grep "states, " $(MODEL_DIR)/$$run.log | tr -d '\t'; done

$(MODEL_DIR)/page_lifetime-v%.m: model/page_lifetime.m
	mkdir -p $(@D)
	sed 's/^  VARIANT: 0;/  VARIANT: $*;/' $< > $@

$(MODEL_DIR)/pending_write-v%.m: model/pending_write.m
	mkdir -p $(@D)
	sed 's/^  VARIANT: 0;/  VARIANT: $*;/' $< > $@

# two slots in every sub-bank, so the index compare separates slots of one SRAM
$(MODEL_DIR)/pending_write-slots4.m: model/pending_write.m
	mkdir -p $(@D)
	sed 's/^  SLOTS: 2;/  SLOTS: 4;/' $< > $@

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	@command -v rumur > /dev/null || { echo "rumur is not installed (Debian package rumur)"; exit 1; }
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.verifier
	timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_DIR)/$*.log
	grep -q "No error found" $(MODEL_DIR)/$*.log
	@echo "$*: no error found"
	touch $@

# The verifier exits with 1 when it finds the error, and timeout with 124.
$(MODEL_DIR)/%.fail: $(MODEL_DIR)/%.verifier
	timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_DIR)/$*.log; test $$? -eq 1
	grep -q "$(expect_$*)" $(MODEL_DIR)/$*.log
	@echo "$*: counterexample, $(expect_$*)"
	touch $@
