# Henna-CBC

Henna-CBC is the constant-buffer cache of one GPU shader core. It keeps the
uniform constants of up to four overlapping draws in sixteen 4 KB pages,
fills them from L1 at 32 bytes per cycle, and answers eight operand-collector
ports with one 128-bit slot each per cycle, 8 cycles after the request for
every bank. It is built in ASAP7 at 1.0 GHz as one hardened bank partition,
`cbc_bank` (two 256 x 128 SRAMs), placed eight times around a crossbar top,
`henna_cbc`, whose 1,573 pins all leave the south edge.

![Top level of release 1.1 routed: eight partitions around the crossbar band](runs/2026-12-22-release-top.png)

## Release 1.2 (1.1 GHz grade): in progress, not signed off

Release 1.2 is a second speed grade of the same block at 909 ps (1.1 GHz), a
drop-in for release 1.1: same function, pins, pin order, outline and bumps,
sign-off levels `cbc_bank_1100` and `henna_cbc_1100` with their own
configurations in signoff/ and limits copied unchanged from the
specification. **The grade is not signed off**: no whole sign-off of either
grade level has run yet, and `make signoff-1100` does not exist yet.

What has landed (commits e7a8f82 to this one):

- The grade's constraints (`constraints/1100`), flow configurations, design
  files and sign-off configurations, each with a frozen table (pins, pin order,
  outline) against release 1.1's final DEF of that level. Make builds both
  levels in `build/g1100` by the same stage rules (`make bank-1100`,
  `make top-1100`, `make flat-timing-1100`, see `flow/grade_1100.mk`).
- The first timing record: release 1.1 timed at 909 ps, each level as its own
  sign-off, its views and the flat run read it, with the failing endpoints by
  class ([runs/2026-12-22-1100-start.rst](runs/2026-12-22-1100-start.rst)).
- First builds and trials ([runs/2026-12-22-1100-trials.rst](runs/2026-12-22-1100-trials.rst)):
  the partition built for 909 ps reads +48.5 ps setup at SS and +9.7 ps hold at
  FF on the flow's extraction; the top, with a repair aim of 20 ps, +14.6 ps
  routed and +12.3 ps setup / +10.6 ps hold flat. These are the flow's and the
  flat run's figures, not sign-off's.
- The flat timing script and the routed reports read the parasitics before the
  constraints (the finding on release 1.1); release 1.1's flat hold reads
  +2.8 ps (was quoted as +2.4 ps), setup unchanged at +38.3 ps.
- The target script takes the clock-spread limit from the period that the flat
  run reads from the constraints (45.5 ps at 909 ps); `make
  check-targets-spread-probe-1100` must see it fail on a spread of 46 ps (not
  yet run on a grade build in this state).
- CI adds the grade configurations' lock and design checks and the early
  sign-off of the grade partition's placed database and the grade top's
  synthesized netlist.

Open for release 1.2:

- The top's hand-off view check fails on the grade's build: at
  `u_bank5/ret_valid` the partition's FF view is 11.0 ps optimistic on a hold
  path into a top register (tolerance 2.0 ps); cause not found.
- No whole sign-off of `cbc_bank_1100` or `henna_cbc_1100`; no scan shift,
  reset check, pin-order, floorplan, stack, chain or target run on the grade
  build; no grade views in `make views`; no grade notes in doc/views.rst and
  doc/integration.rst; no release run, no layout picture of the grade top.
- Release 1.1 from main: the partition's, release 1.0's and the shipped top's
  final DEFs, rebuilt from main with the refactored constraints, are byte for
  byte those of a build of 40973a8 made in this session
  (sha256 f7a78383..., ce54b9f4..., 3d8ec54d...). The DEFs of run
  2026-12-22-release were not kept, so the comparison is with that rebuild;
  `make signoff` itself was not rerun.

## Release 1.1

**Signed off.** Release 1.1 is commit 40973a8: release 1.0 with ECO 1, which
drops fill beats that answer no prefetch. One `make signoff` from a clean
clone of that commit, with `build/` linked to an empty folder and the whole
sign-off of each level run with the release bars (`--release`), rebuilt the
partition and release 1.0's top from the RTL and the ECO from release 1.0's
routed top, and ended in **SIGNOFF PASS at `cbc_bank` (29 checks) and at the
shipped top `henna_cbc` (configuration `henna_cbc-eco1`, 31 checks)**, with
every project script passing, in 61 minutes. The run is recorded in
[runs/2026-12-22-release.rst](runs/2026-12-22-release.rst), and every figure
below comes from it (run 2026-12-22-release, commit 40973a8). The ECO itself
is recorded in [runs/2026-12-22-eco1.rst](runs/2026-12-22-eco1.rst).

| target | specification | measured |
|---|---|---|
| setup at SS, 1.0 GHz, 30 ps uncertainty, 5% OCV | slack >= 0 | partition +68.4 ps, top +49.1 ps (sign-off); flat across both levels +38.3 ps |
| hold at FF, 8 ps uncertainty | slack >= 0 | partition +9.0 ps, top +9.1 ps (sign-off); flat +2.8 ps (+2.4 before the flat script read the parasitics first; run 2026-12-22-1100-start) |
| scan shift at 100 MHz, full scan | timed in mode `shift`; every chain shifts | both levels meet setup and hold in shift; both partition chains and all 16 top chains shift a random pattern |
| south-edge budgets (request in 400, return out 400, fill in 450, prefetch out 500 ps) | slack >= 0 with these budgets | met within the top's setup and hold above |
| read latency, equal for all banks | at most 8 cycles, spread 0 | 8 and 8 cycles (bench `+test=latency`) |
| throughput in the sustained workload | 8 reads and 32 bytes of fill per cycle (goals 7.6 and 30.4) | 8.000 reads and 31.787 bytes per cycle (bench `+test=workload`), the same with strays in the fill (`stray_traffic`) |
| stray fill beats (release 1.1) | a beat for a page with no prefetch outstanding is dropped | 548 of 548 strays dropped in the bench's six stray cases; all six fail on release 1.0's RTL |
| static IR drop, 3.5 mW per SRAM | 3% per rail: 0.5% partition, 2.5% top | partition 0.19% VDD, 0.18% VSS; top 1.18% VDD, 1.63% VSS |
| power, typical corner, sustained workload | reported | top 155.7 mW, 127.4 mW of it in the partitions (15.9 mW each, 12.7 mW of that in the SRAMs) |
| partition utilization at start | 54% | 54.0% (98.55 um square core, 100.71 um die) |
| die area (outlines fixed at RTL freeze) | at most 10,143 and 128,334 um2 | 10,143 and 128,334 um2 |
| channels between partitions | at most 12 um | 11.61 um |
| routing layers | partition M1 to M6, top M1 to M7, power M8 and M9 | as specified |
| SLVT share | at most 28% of cells | partition 1 of 15,428 cells, top 8.8% (5,657 of 64,397) |
| clock at port registers across levels | within 5% of the period of the mean | within 28.4 ps of the mean at SS and 19.8 ps at FF (flat timing) |
| DRC, LVS, router | no class of error beyond a stock block's | no violation at either level; LVS passes at both; 0 router violations |
| ECO 1 on release 1.0's top (goals set before the first run) | pins, pin order, outline, placement and clock tree unchanged; at most 600 cells added, 150 removed, 0 resized, 0 moved, 2,000 nets rerouted | all unchanged; 367 added, 0 removed, 0 resized, 0 moved, 1,235 nets rerouted |
| cells | ceilings 22,400 and 62,000 synthesized; about 186,000 placed in all | synthesized 11,180 per partition and 30,519 at the top (patched synthesis); placed 16,550 per partition and 67,879 at the top, 200,279 in all with taps (187,821 without the 12,458 taps) |

The sign-off's size check prints the locked ceiling as "planned"; the planned
sizes themselves are about 11,200 and 31,000 cells. Figures through the SRAMs
rest on the macro's typical-only model and are estimates, and so do the power
and the drop.

### What changed since release 1.0

- ECO 1: a fill beat whose page has no prefetch outstanding is dropped at the
  FIFO head instead of being written, which in release 1.0 could overwrite a
  draw's constants and lose the page until the next reset. The rule is in
  [doc/interface.rst](doc/interface.rst), section Stray fill beats, and the
  review rows E1 to E4 are in [doc/design_review.rst](doc/design_review.rst).
  Pins, outline, latency, throughput, reset and scan are unchanged.
- The change was made as an ECO on release 1.0's routed top, which `make`
  still rebuilds unchanged. The RTL and bench changes are patches in
  [eco/](eco/), the netlist patch was proved on release 1.0's synthesized
  netlist before any layout, and the layout holds every released cell: 367
  cells added, none resized, moved or removed, 1,235 nets rerouted
  ([runs/2026-12-22-eco1.rst](runs/2026-12-22-eco1.rst)).
- The page-lifetime model has stray beats and the tracker's late counts
  ([doc/model_checking.rst](doc/model_checking.rst)), and the bench has six
  stray cases, which fail on release 1.0's RTL and pass on 1.1's.
- The partition's FF view is up to 1.64 ps optimistic on hold into the top's
  registers, so the chip adds 2.0 ps there; the hand-off comparison checks
  that class ([doc/views.rst](doc/views.rst)). The routed reports give
  insertion delay and skew at TT, and the bump feed is a generated file of its
  own (`signoff/henna_cbc_bumps.toml`).

### Closed

- Specification, interface, review table (R1 to R8, S1 to S4, P1 to P6 and
  the ECO's E1 to E4) and integration notes.
- Full RTL of both levels, frozen, and the self-checking bench, with the
  ECO's RTL and bench patches; twelve sign-off runs pass on release 1.1's
  RTL, with the coverage and mutant bars met.
- Both levels from RTL to GDS, the ECO on release 1.0's routed top, and whole
  sign-off of the partition and the shipped top.
- The project's own checks on the shipped top: scan shift of both levels, the
  four-state reset simulation on the patched RTL, flat timing in both modes,
  pin order, floorplan, stacked vias, scan chains and targets.
- Hand-off views of the partition and the shipped top (`make views`), listed
  in [doc/views.rst](doc/views.rst).

### Open

- One mutant of the sign-off's review draw (`--seed 2`), which releases the
  partitions' reset three edges early, survives there: the sign-off's bench may
  look only at the ports, and no port shows it. The project's own reset bench
  (`make xcheck`) checks the release edge and fails on that mutant.
- A stray beat for a page that has a prefetch truly outstanding stays
  undefined, as the interface states; the bench does not send one.
- Closed after the release: the flat timing script read the constraints before
  the parasitics. It now reads them after; release 1.1's flat figures from it
  are +38.3 ps setup and +2.8 ps hold (run 2026-12-22-1100-start).
- The 16 scan chains are 2,931 or 2,932 flops long, against about 2,000 in
  the plan. The plan records this.
- No ATPG has been run, so there are no test patterns and no fault coverage.
- The chip-level halo and spacing along the block's edges are not checked.

## Release 1.0

Release 1.0 is commit c509c18, signed off at both levels by one clean
`make signoff` ([runs/2026-12-21-release.rst](runs/2026-12-21-release.rst)).
Its top stays buildable and keeps its own sign-off (`make signoff-top`), and
its figures are beside release 1.1's in
[doc/integration.rst](doc/integration.rst), section Release 1.1.

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

It runs the sign-off's lock, design, bench, coverage and mutant checks at both
levels, the bump map check, the reset X-check, the partition's flow through
placement with its own checks, the equivalence of the placed partition with
the RTL, the early sign-off of both levels and the partition's scan shift.
It also runs the lock, design, bench, coverage and mutant checks of the
shipped top's configuration (`signoff/henna_cbc_eco.toml`) on the patched
sources. `make signoff` rebuilds both levels of release 1.0 and the ECO to
GDS, runs the whole sign-off of the partition and of the shipped top and then
the project's own checks (about an hour on 15 cores); with
`BANK_SIGNOFF_FLAGS=--release ECO_SIGNOFF_FLAGS=--release` it is the release
run. `make views` builds every hand-off view, and `make model` runs the
protocol models.

The project needs the installed synthesis, layout, simulation and equivalence
tools, OpenROAD-flow-scripts with the ASAP7 platform, Verilator, KLayout and
the `signoff` command, which is the project's sign-off.
[tools/](tools/README.rst) says which tool runs each step and holds
everything that is particular to them.

The specification is [doc/plan.rst](doc/plan.rst), with the ports and their
rules in [doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst), the protocol models in
[doc/model_checking.rst](doc/model_checking.rst), the chip team's notes in
[doc/integration.rst](doc/integration.rst) and the views in
[doc/views.rst](doc/views.rst). Runs are recorded in
[runs/README.rst](runs/README.rst).
