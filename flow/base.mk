# Release 1.3 base: both levels built anew at 909 ps from release 1.1's RTL (release 1.0's
# sources with eco/rtl.patch), with spare cells, in build/r13. One layout serves both speed
# grades. A make of its own runs the same stage rules with the base's folders,
# configurations and constraints. Release 1.1's own build is the frozen start of both
# levels' sign-off.

BASE_BUILD := build/r13
BASE_BANK := $(BASE_BUILD)/flow-bank
BASE_TOP := $(BASE_BUILD)/flow-top
BASE_VARS = BANK=$(BASE_BANK) BANK_CONFIG=flow/cbc_bank/config_base.mk BANK_CONFIG_INCLUDES=flow/cbc_bank/config_1100.mk \
  BANK_PLACE_FILES='flow/scripts/spare_place.tcl' SDC_DIR=constraints/1100 \
  BANK_SIGNOFF_CONFIG=signoff/cbc_bank_1100_base.toml TOP_BUILD=$(BASE_TOP) TOP_CONFIG=flow/henna_cbc/config_base.mk \
  TOP_CONFIG_INCLUDES=flow/henna_cbc/config_1100.mk TOP_PLACE_FILES='flow/scripts/spare_place.tcl' \
  TOP_SRC=$(ECO_SRC)/ TOP_SIGNOFF_CONFIG=signoff/henna_cbc_1100_base.toml CHECKS_BUILD=$(BASE_BUILD)/checks \
  TOP_ECO_HOLD_MARGIN=10 TOP_ECO_SETUP_MARGIN=25

# Synthesis reads the grade's constraints with the common file that they source, and
# keeps the draw table's input nets by name for a later metal-only patch
BASE_KEEP_NETS := start_valid start_draw[*] end_valid end_draw[*]
BASE_MAKE = SYNTH_SDC_DIR=constraints $(MAKE) --no-print-directory $(BASE_VARS)
BASE_TOP_MAKE = SYNTH_SDC_DIR=constraints SYNTH_KEEP_NETS='$(BASE_KEEP_NETS)' $(MAKE) --no-print-directory $(BASE_VARS)

.PHONY: place-bank-base bank-base place-top-base top-base signoff-bank-base signoff-top-base early-bank-base \
  early-top-synth-base ci-signoff-base views-base picture-base

# The partition: placed database and its checks, then the routed partition and its views
place-bank-base:
	$(BASE_MAKE) check-bank-place timing-bank check-bank-placed
bank-base:
	$(BASE_MAKE) final-bank views-bank timing-bank-routed picture-bank

# The top, from the patched sources and the base partition's views
place-top-base: eco-sources bank-base
	$(BASE_TOP_MAKE) place-top
grt-top-base: eco-sources bank-base
	$(BASE_TOP_MAKE) grt-top
top-base: eco-sources bank-base
	$(BASE_TOP_MAKE) final-top views-top timing-top-routed picture-top-routed

# Whole sign-off of the base partition with both grades' limits, each with its own
# constraints; BASE_SIGNOFF_FLAGS=--release for the release bars
BASE_SIGNOFF_FLAGS ?= $(R13_SIGNOFF_FLAGS)
signoff-bank-base: final-bank bank-base
	$(BASE_MAKE) BANK_SIGNOFF_CONFIG=signoff/cbc_bank_base.toml BANK_SIGNOFF_FLAGS='$(BASE_SIGNOFF_FLAGS)' signoff-bank
	$(BASE_MAKE) BANK_SIGNOFF_FLAGS='$(BASE_SIGNOFF_FLAGS)' signoff-bank

# The base top's own sign-off with the 1.1 GHz limits, a development record: the shipped
# top is the base with ECO 2
signoff-top-base: final-bank eco-top top-base
	$(BASE_TOP_MAKE) TOP_SIGNOFF_FLAGS='$(BASE_SIGNOFF_FLAGS)' signoff-top

# Early sign-off of the placed partition and of the top's synthesized netlist
early-bank-base:
	$(BASE_MAKE) early-bank
early-top-synth-base: eco-sources
	$(BASE_TOP_MAKE) early-top-synth

# Sign-off of the base's configurations, as continuous integration runs it
ci-signoff-base: eco-sources
	signoff run signoff/cbc_bank_base.toml -j $(CI_SIGNOFF_CORES) --only lock,design --out $(BASE_BUILD)/signoff-ci/cbc_bank
	signoff run signoff/cbc_bank_1100_base.toml -j $(CI_SIGNOFF_CORES) --only lock,design --out $(BASE_BUILD)/signoff-ci/cbc_bank_1100
	signoff run signoff/henna_cbc_1100_base.toml -j $(CI_SIGNOFF_CORES) --only lock,design --out $(BASE_BUILD)/signoff-ci/henna_cbc_1100

# Routed picture of the base top
picture-base:
	$(BASE_TOP_MAKE) picture-top-routed
