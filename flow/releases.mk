# Releases 1.0 to 1.4, each rebuilt from its release commit in build/releases/RELEASE

RELEASES := 1.0 1.1 1.2 1.3 1.4
RELEASES_BUILD := build/releases

RELEASE_COMMIT_1.0 := c509c18316a1ab95b18378a2dec40c5b60b998f5
RELEASE_COMMIT_1.1 := 40973a88cc26c48cc707f6d57f550b31d18b89e7
RELEASE_COMMIT_1.2 := 092b61e7b3ad8e0f1cd3609e14828ec63e35c90c
RELEASE_COMMIT_1.3 := af4b85b47a328006c9e2ba64774dc795b36cac21
RELEASE_COMMIT_1.4 := 08d63b6bea4e4fc2e28004dc96b3d3ae6c8bc7d3

# Worktree of the release commit in src, with its build/ a link to the folder beside it.
# A dry run makes the worktree too, since only the release's own make can list its commands.
RELEASE_WORKTREES := $(RELEASES:%=release-worktree-%)
.PHONY: $(RELEASE_WORKTREES)
$(RELEASE_WORKTREES): release-worktree-%:
	+@tree=$(RELEASES_BUILD)/$*/src; commit=$(RELEASE_COMMIT_$*); \
	if [ ! -e $$tree/.git ]; then \
	  mkdir -p $(RELEASES_BUILD)/$* && git worktree add --force --detach $$tree $$commit || exit 1; \
	fi; \
	head=$$(git -C $$tree rev-parse HEAD) || exit 1; \
	[ "$$head" = "$$commit" ] || { echo "release $*: $$tree is at $$head, not at $$commit"; exit 1; }; \
	[ -z "$$(git -C $$tree status --porcelain --untracked-files=no)" ] || \
	  { echo "release $*: $$tree has changes to its commit's files"; exit 1; }; \
	[ ! -e $$tree/build ] || [ -L $$tree/build ] || { echo "release $*: $$tree/build is not a link"; exit 1; }; \
	mkdir -p $(RELEASES_BUILD)/$*/build; \
	ln -sfn "$$(cd $(RELEASES_BUILD)/$*/build && pwd -P)" $$tree/build

# The release's own make, one step a call and serial as in its release run. It gets none
# of this make's command-line variables, so every release runs at the thread counts that
# its own tools/flow.mk and rules pin. Releases 1.0 to 1.3 keep THREADS := 4 for every
# layout step. Release 1.4's flow.mk says 4 as well, but its release run built the top at 8,
# so its levels are built by its own release-builds, which passes THREADS=4 to the
# partition and THREADS=8 to the top.
release_make = $(MAKE) -j1 -C $(RELEASES_BUILD)/$(1)/src
RELEASE_TARGETS := $(foreach release,$(RELEASES),release-$(release) release-$(release)-signoff)
.PHONY: $(RELEASE_TARGETS)
$(RELEASE_TARGETS) r13-finals r14-finals: MAKEOVERRIDES :=

# A release's own sign-off runs in its worktree, where the sign-off command finds no lock
# beside the tree, so its lock check has nothing to compare (release 1.4's early runs there
# report lock not applicable).

# Release 1.0: both levels and their hand-off views
release-1.0: release-worktree-1.0
	+$(call release_make,1.0) final-bank
	+$(call release_make,1.0) final-top
	+$(call release_make,1.0) views

# Run 2026-12-21-release: make signoff 59 min 40 s, then the two sign-offs 7 min 0 s and
# 32 min 17 s
release-1.0-signoff: release-worktree-1.0
	+$(call release_make,1.0) signoff BANK_SIGNOFF_FLAGS=--release TOP_SIGNOFF_FLAGS=--release
	+$(call release_make,1.0) views
	+$(call release_make,1.0) picture-bank picture-top-routed
	cd $(RELEASES_BUILD)/1.0/src && signoff run signoff/cbc_bank.toml -j 8 --release
	cd $(RELEASES_BUILD)/1.0/src && signoff run signoff/henna_cbc.toml -j 8 --release

# Release 1.1: the partition, release 1.0's top with ECO 1, and their hand-off views
release-1.1: release-worktree-1.1
	+$(call release_make,1.1) final-bank
	+$(call release_make,1.1) views

# Run 2026-12-22-release: make signoff 61 min 8 s, then the partition's sign-off 7 min 0 s
release-1.1-signoff: release-worktree-1.1
	+$(call release_make,1.1) signoff BANK_SIGNOFF_FLAGS=--release ECO_SIGNOFF_FLAGS=--release
	cd $(RELEASES_BUILD)/1.1/src && signoff run signoff/cbc_bank.toml -j 8 --release --out build/release-bank

# Release 1.2: release 1.1 as the frozen start, the 1.1 GHz grade at both levels and the
# grade's hand-off views
release-1.2: release-worktree-1.2
	+$(call release_make,1.2) final-bank
	+$(call release_make,1.2) eco-top
	+$(call release_make,1.2) top-1100
	+$(call release_make,1.2) views-1100

# Run 2026-12-22-1100-release: 81 min 35 s
release-1.2-signoff: release-worktree-1.2
	+$(call release_make,1.2) signoff-1100 GRADE_SIGNOFF_FLAGS=--release

# Release 1.3: release 1.1 as the frozen start, the base at both levels, ECO 2 on the base
# top and the hand-off views of both grades
release-1.3: release-worktree-1.3
	+$(call release_make,1.3) eco-sources eco2-sources
	+$(call release_make,1.3) final-bank
	+$(call release_make,1.3) eco-top
	+$(call release_make,1.3) top-base
	+$(call release_make,1.3) eco2-layout
	+$(call release_make,1.3) views-r13

# Run 2026-12-23-r13-release: 2 h 12 min in two lanes
release-1.3-signoff: release-worktree-1.3
	+$(call release_make,1.3) signoff-r13 R13_SIGNOFF_FLAGS=--release

# Release 1.4: both levels at the thread counts of its release run, then the hand-off views
# of both grades (build/views.sha256)
release-1.4: release-worktree-1.4
	+$(call release_make,1.4) release-builds
	+$(call release_make,1.4) views

# Run 2026-12-23-r14-release: 1 h 30 min in two lanes. Its signoff target applies the release
# bars by default, and its frozen start rebuilds release 1.3 inside the worktree's build.
release-1.4-signoff: release-worktree-1.4
	+$(call release_make,1.4) signoff

# One line for each DEF in $(3): its sha256 against the released one in $(2), which names it
# as release $(1)'s own tree does
release_finals_check = status=0; \
  $(foreach def,$(3),released=$$(grep -E '^[0-9a-f]{64}  $(def:$(RELEASES_BUILD)/$(1)/%=%)$$' $(2) | cut -c1-64); \
  if [ -z "$$released" ]; then echo "FAIL $(def): no released sha256 in $(2)"; status=1; \
  elif [ ! -f $(def) ]; then echo "FAIL $(def): missing"; status=1; \
  elif actual=$$(sha256sum < $(def) | cut -c1-64) && [ "$$actual" = "$$released" ]; then \
    echo "PASS $(def): sha256 $$actual as released"; \
  else echo "FAIL $(def): sha256 $$actual, released $$released"; status=1; fi;) \
  exit $$status

# The check seen to fail on release $(1)'s built DEFs, partition $(3) and top $(4): the
# partition's released sum in $(2) with its first digit changed, and a DEF $(5) that is
# listed but was never built
define release_finals_probe
@mkdir -p $(RELEASES_BUILD)/$(1)/finals_probe
@{ sed '1s/^0/1/;t;1s/^./0/' $(2); sed -n '2s|  .*|  $(5:$(RELEASES_BUILD)/$(1)/%=%)|p' $(2); } \
  > $(RELEASES_BUILD)/$(1)/finals_probe/sums.sha256
@if ( $(call release_finals_check,$(1),$(RELEASES_BUILD)/$(1)/finals_probe/sums.sha256,$(3) $(4) $(5)) ) \
  > $(RELEASES_BUILD)/$(1)/finals_probe/check.log; then cat $(RELEASES_BUILD)/$(1)/finals_probe/check.log; \
  echo "FINALS PROBE FAIL: the check passed"; exit 1; fi
@cat $(RELEASES_BUILD)/$(1)/finals_probe/check.log
@grep -q '^FAIL $(3): sha256' $(RELEASES_BUILD)/$(1)/finals_probe/check.log && \
  grep -q '^FAIL $(5): missing' $(RELEASES_BUILD)/$(1)/finals_probe/check.log || \
  { echo "FINALS PROBE FAIL: the check did not fail on both the changed sum and the missing DEF"; exit 1; }
@echo "FINALS PROBE PASS: the check failed on a changed sum and on a missing DEF"
endef

# Release 1.3's final databases, the frozen start of the next stepping: the base partition
# and the shipped top (the base top with ECO 2), with the views of both
R13_FINALS_SUMS := flow/release_13_finals.sha256
export R13_BANK_FINAL_DEF := $(RELEASES_BUILD)/1.3/build/r13/flow-bank/final.def
export R13_TOP_FINAL_DEF := $(RELEASES_BUILD)/1.3/build/r13/eco2/henna_cbc_final.def
export R13_BANK_VIEWS := $(RELEASES_BUILD)/1.3/build/r13/flow-bank/views

# A dry run stops at eco2-layout, because af4b85b's rule for it reads the base top's
# database, which only the make that top-base starts writes
.PHONY: r13-finals r13-finals-check r13-finals-probe
r13-finals: release-worktree-1.3
	+$(call release_make,1.3) eco-sources eco2-sources
	+$(call release_make,1.3) top-base
	+$(call release_make,1.3) eco2-layout
	@$(call release_finals_check,1.3,$(R13_FINALS_SUMS),$(R13_BANK_FINAL_DEF) $(R13_TOP_FINAL_DEF))

r13-finals-check:
	@$(call release_finals_check,1.3,$(R13_FINALS_SUMS),$(R13_BANK_FINAL_DEF) $(R13_TOP_FINAL_DEF))

R13_ABSENT_DEF := $(RELEASES_BUILD)/1.3/build/r13/absent.def
r13-finals-probe:
	$(call release_finals_probe,1.3,$(R13_FINALS_SUMS),$(R13_BANK_FINAL_DEF),$(R13_TOP_FINAL_DEF),$(R13_ABSENT_DEF))

# Release 1.4's final databases, the frozen start of the 1.2 GHz bin, with the partition's
# views
R14_FINALS_SUMS := flow/release_14_finals.sha256
export R14_BANK_FINAL_DEF := $(RELEASES_BUILD)/1.4/build/flow-bank/final.def
export R14_TOP_FINAL_DEF := $(RELEASES_BUILD)/1.4/build/flow-top/henna_cbc_final.def
export R14_BANK_VIEWS := $(RELEASES_BUILD)/1.4/build/flow-bank/views

# Both levels come from 08d63b6's own release-builds, the partition at 4 threads and the top
# at 8. The top is routed with the thread count that its release run used, so that its DEF
# can repeat the released one byte for byte.
.PHONY: r14-finals r14-finals-check r14-finals-probe
r14-finals: release-worktree-1.4
	+$(call release_make,1.4) release-builds
	@$(call release_finals_check,1.4,$(R14_FINALS_SUMS),$(R14_BANK_FINAL_DEF) $(R14_TOP_FINAL_DEF))

r14-finals-check:
	@$(call release_finals_check,1.4,$(R14_FINALS_SUMS),$(R14_BANK_FINAL_DEF) $(R14_TOP_FINAL_DEF))

R14_ABSENT_DEF := $(RELEASES_BUILD)/1.4/build/absent.def
r14-finals-probe:
	$(call release_finals_probe,1.4,$(R14_FINALS_SUMS),$(R14_BANK_FINAL_DEF),$(R14_TOP_FINAL_DEF),$(R14_ABSENT_DEF))
