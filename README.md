# Henna-CBC

Henna-CBC is the constant-buffer cache of one GPU shader core. It keeps the
uniform constants of up to four overlapping draws in sixteen 4 KB pages,
fills them from L1 at 32 bytes per cycle, and answers eight operand-collector
ports with one 128-bit slot each per cycle, 8 cycles after the request for
every bank. It is built in ASAP7 at 1.0 GHz as one hardened bank partition,
`cbc_bank` (two 256 x 128 SRAMs), placed eight times around a crossbar top,
`henna_cbc`, whose 1,573 pins all leave the south edge. Release 1.2 is the
same block as a 1.1 GHz speed grade, and release 1.3 is one layout for both
grades with spare cells and a first metal-only ECO.

![Top level of release 1.3 routed, the base top of run 2026-12-23-r13-release: eight partitions around the crossbar band (ECO 2 reroutes 37 of its nets)](runs/2026-12-23-r13-top.png)

## Release 1.3 (one layout for both grades, spare cells, ECO 2)

**Signed off at both grades.** Release 1.3 is commit af4b85b: one new
layout of both levels with release 1.1's function, built at 909 ps with spare
cells, and ECO 2 on its top as a metal-only change. One `make signoff-r13
R13_SIGNOFF_FLAGS=--release` from a clean clone of that commit, with `build/`
linked to an empty folder, built release 1.1 as the frozen start beside the
base and ECO 2, ran the whole sign-off with the release bars and ended in
**SIGNOFF PASS at `cbc_bank-base` and `cbc_bank_1100-base` (30 checks each)
and at the shipped top `henna_cbc-eco2` and `henna_cbc_1100-eco2` (31 checks
each)**, each with its own grade's limits and constraints, with all 12 of the
project's checks passing at both periods, in 2 hours 12 minutes. The run is
recorded in [runs/2026-12-23-r13-release.rst](runs/2026-12-23-r13-release.rst),
and every figure of release 1.3 below comes from it (run
2026-12-23-r13-release, commit af4b85b). The development of the base and of
ECO 2 is recorded in [runs/2026-12-22-r13-base.rst](runs/2026-12-22-r13-base.rst).

![Crossbar band of release 1.3's shipped top with its 46 spare groups in green](runs/2026-12-23-r13-band.png)

![Three spare groups beside the draw table, 60 x 44 um: in red the 17 spare gates that ECO 2 took, in green the other spare cells](runs/2026-12-23-r13-spares.png)

| target | specification | release 1.1, 1.0 GHz | release 1.2, 1.1 GHz | release 1.3, 1.0 GHz / 1.1 GHz limits |
|---|---|---|---|---|
| setup at SS, 30 ps uncertainty, 5% OCV | slack >= 0 at the grade's period | partition +68.4 ps, top +49.1 ps (sign-off); flat +38.3 ps | partition +66.8 ps, top +32.0 ps (sign-off); flat +12.3 ps | partition +160.9 / +69.9 ps, top +118.6 / +28.4 ps (sign-off); flat +58.7 / +13.2 ps |
| hold at FF, 8 ps uncertainty | slack >= 0 | partition +9.0 ps, top +9.1 ps (sign-off); flat +2.8 ps | partition +9.6 ps, top +11.5 ps (sign-off); flat +10.6 ps | partition +9.7 ps, top +9.5 ps (sign-off, both grades); flat +9.5 ps at both periods |
| scan shift at 100 MHz, full scan with clock gating | timed in mode `shift`; every chain shifts | met at both levels; 2 + 16 chains shift | met at both levels (top +4,699.6 ps setup in sign-off); 2 + 16 chains shift | met at both levels (top +4,664.8 ps setup in sign-off); 2 + 16 chains shift, spare flops included |
| south-edge budgets (400, 400, 450, 500 ps) | slack >= 0 with these budgets | met within the top's slack | met within the top's slack | met within the top's slack at both grades |
| read latency, equal for all banks | at most 8 cycles, spread 0 | 8 and 8 cycles | 8 and 8 cycles | 8 and 8 cycles |
| throughput, sustained workload | 8 reads and 32 bytes of fill per cycle | 8.000 reads, 31.787 bytes | 8.000 reads, 31.787 bytes | 8.000 reads, 31.787 bytes, also with duplicate draw-ends in the traffic |
| stray fill beats | dropped when no prefetch is outstanding | 548 of 548 dropped | same RTL | same rule; the locked bench passes on ECO 2's RTL |
| duplicate draw-ends (ECO 2) | a duplicate marks no page; one of an active draw is dropped | - | - | six bench cases pass; the first two fail on release 1.1's RTL |
| static IR drop | 0.5% partition, 2.5% top, per rail | partition 0.19% / 0.18%; top 1.18% / 1.63% | partition 0.20% / 0.20%; top 1.28% / 1.76% | partition 0.19% / 0.19% (1.0 GHz) and 0.21% / 0.21% (1.1 GHz); top 1.32% / 1.81% (1.0 GHz) and 1.32% / 1.81% (1.1 GHz) |
| power, TT, sustained workload | reported (SRAM 3.5 mW, grade 3.85 mW per active macro) | top 155.7 mW, partition 15.9 mW | top 170.1 mW, partition 17.16 mW | top 172.3 / 175.3 mW, partition 16.13 / 17.70 mW |
| die areas | at most 10,143 and 128,334 um2 | 10,143 and 128,334 um2 | 10,143 and 128,334 um2 (outlines frozen) | 10,143 and 128,334 um2 (outlines frozen) |
| pins, pin order, outline against release 1.1 | unchanged (frozen) | - | 0 changes at both levels | 0 changes at both levels |
| channels between partitions | at most 12 um | 11.61 um | 11.61 um | 11.61 um |
| routing layers | partition M1 to M6, top M1 to M7, power M8 and M9 | as specified | as specified | as specified |
| SLVT share, spare cells apart | at most 28% of each level's cells | partition 1 of 15,428, top 8.8% | partition 456 of 13,928 (3.3%), top 8,425 of 60,674 (13.9%) | partition 15 of 15,863 (0.1%), top 9,217 of 65,427 (14.1%) |
| clock at port registers across levels | within 5% of the period of the mean | within 28.4 ps at SS, 19.8 ps at FF | within 26.7 ps at SS, 17.4 ps at FF (limit 45.5 ps) | within 36.0 ps at SS, 22.0 ps at FF (limits 50 and 45.5 ps) |
| DRC, LVS, router | no class of error beyond a stock block's | none | none at either level; LVS passes at both | none at either level at both grades; LVS passes; 0 router violations |
| cells, synthesized | ceilings 22,400 and 62,000 | 11,180 and 30,519 | 11,239 and 31,193 | 11,202 and 30,994 (ECO 2's synthesis; the base's 30,584) |
| spare cells | groups of about 12 on a grid, every cell within about 20 um of a group | - | - | partition 13 groups of 13 (169 cells, 17.3 um at most); top 46 groups (598 cells, 21.4 um at most) |
| ECO 2 (goals set before the first run) | 0 cells added, removed, moved or resized; spare gates as the proved patch; at most 100 nets rerouted; V5 to M9 unchanged | - | - | 0, 0, 0, 0; 17 spare gates for a 17-gate patch; 37 nets rerouted; masks changed M1 to M5 and V1 to V4 only |

Figures through the SRAMs rest on the macro's typical-only model and are
estimates, and so do the power and the drop. Release 1.1's figures come from
run 2026-12-22-release (commit 40973a8), release 1.2's from run
2026-12-22-1100-release (commit 092b61e) and release 1.3's from run
2026-12-23-r13-release (commit af4b85b). What differs for the chip team, the spare
cells and ECO 2 are in [doc/integration.rst](doc/integration.rst), section
Release 1.3, and the views (`make views-r13`) in [doc/views.rst](doc/views.rst).

### What changed for release 1.3

- One new layout of both levels, built at 909 ps with release 1.1's function,
  signed off with both grades' limits, each sign-off reading its own grade's
  constraints (`cbc_bank-base`, `cbc_bank_1100-base`, `henna_cbc-eco2`,
  `henna_cbc_1100-eco2`). Each level is a drop-in for release 1.1: the
  partition's frozen table and the base top's (`make frozen-top-base`) find no
  change in pins, pin order or outline against release 1.1's final DEF.
- Spare groups at both levels (`flow/scripts/spare_place.tcl`), counted
  apart in every figure, with a check of the grid and its probe (`make
  check-spares`, `make check-spares-probe`). At the top the groups keep out of
  the port and skid fences and the band's central column, so the grid aims at
  22.5 um there and gives 21.4 um at most
  ([runs/2026-12-22-r13-base.rst](runs/2026-12-22-r13-base.rst)).
- The base's synthesis reads the grade's constraints, which release 1.2's did
  not (it was built with no clock; see [tools/](tools/README.rst)), and keeps
  the draw table's input nets by name.
- ECO 2: a draw-end of an active draw is dropped and any other clears its
  tag's mask, so a duplicate draw-end from L1 marks no page
  ([doc/interface.rst](doc/interface.rst), section Duplicate draw-ends; review
  rows B1 to B3). The page-lifetime model has duplicate draw-ends (variant 8
  passes, 9 and 10 fail on the old table), the bench gains six cases in a
  patch of its own, and nine hand-made mutants of the ECO's lines are all
  caught (`make eco2-mutants`).
- ECO 2 is a metal-only change on the base top's routed database: a 17-gate
  patch, proved on the base's synthesized netlist before layout (`make
  eco2-equiv-netlist`; `make eco2-equiv-probe` sees a patch without the
  active term fail), on 17 spare gates, routed with every other net held.
  The first form gated each mask D pin, took 51 gates and missed 909 ps by
  672 ps; the kept form gates each tag's shared hold select.
- The top's equivalence finding of release 1.2 is answered with its cause
  ([runs/2026-12-22-r13-equiv.rst](runs/2026-12-22-r13-equiv.rst)): the RTL
  writes each read count as 16 conditional steps and synthesis builds one
  adder tree, so the check's bounded proof leaves bits 1 to 10 of every
  page's count. No synthesis setting closes it; an RTL form with two kept
  port sums does (0 points), but the base keeps release 1.1's RTL.
- CI runs in two lanes and adds the new configurations' lock and design
  checks, ECO 2's bench cases and the base partition's early sign-off
  (`.ci/run` in a clean clone of af4b85b with an empty HOME: all 18 steps passed in 11 minutes 34 seconds, the first of them beside the release run's last sign-off).

### Open in release 1.3

- The top's RTL comparison is still not a full proof at either grade: 160 of
  40,183 compare points, bits 1 to 10 of every page's
  `u_pages.read_count_q`, rest on 20,000 random cycles (the rtl check's note
  in run 2026-12-23-r13-release). The cause is the RTL's form, and the form
  that closes it changes the page tracker's sources, which the base keeps as
  release 1.1's ([runs/2026-12-22-r13-equiv.rst](runs/2026-12-22-r13-equiv.rst)).
  The equiv check of the final netlist against synthesis has no open point.
- The sign-off's DRC runs on a sample of windows. Over the release run's whole
  sign-off and further draws of the same layouts (`--seed`, identical final
  DEFs on the development build), 489 of the top's 1,320 windows and
  64 of the partition's 121 were drawn at least once, and every run
  passed.
- At the top every cell is within 21.4 um of a spare group, not 20 um: the
  groups keep out of the port and skid fences, and a grid dense enough for
  20 um (72 groups) cost 14 ps of routed setup. The spare-grid check holds
  the top to 22.5 um. Our check cannot see dont_touch in a DEF, so that the
  spare gates are held from repair rests on the insertion script and on the
  flow's own reports.
- ECO 2 gates each tag's shared hold select of the mask bits, not each
  mask bit's D pin as the plan first put it; the D-pin form missed 909 ps by
  672 ps (review row B3).
- The power of the shipped top with the 1.0 GHz limits (172.3 mW) counts each
  partition at its 909 ps figure (17.70 mW), since the sign-off takes the
  power of a partition from the run that judged its GDS; with the partition's
  1.0 GHz figure (16.13 mW) the block reads about 159.7 mW.
- Carried from earlier releases: the review draw's surviving mutant
  (`--seed 2`, the partitions' reset released early, caught by `make xcheck`;
  the draw was not rerun on release 1.3), the undefined stray beat for a page
  with a prefetch truly outstanding, and the one undefined duplicate
  draw-end (after the done pulse of the tag's next draw), no ATPG, and the
  chip-level halo and spacing not checked. The scan chains are 2,950 or 2,951
  flops long, spare flops included.
- Releases 1.1 and 1.2 stay buildable from main. The release run rebuilt
  release 1.1's final DEFs byte for byte as before (f7a78383cb33,
  ce54b9f497f1, 3d8ec54d8a74); `make signoff-1100` was not rerun, and its
  rules and synthesis settings are unchanged (the two new synthesis settings
  are off unless a make sets them).
- Release 1.2's synthesis read no clock (its constraints source a file that
  synthesis refused). Release 1.2 stays as built and signed off; the base
  reads the constraints.

## Release 1.2 (1.1 GHz grade)

**Signed off.** Release 1.2 is commit 092b61e: a second speed grade of
release 1.1 at 909 ps (1.1 GHz), a drop-in for it with the same function,
pins, pin order, outline and bumps, laid out anew at both levels. One `make
signoff-1100 GRADE_SIGNOFF_FLAGS=--release` from a clean clone of that commit,
with `build/` linked to an empty folder, built release 1.1 as the frozen start
(final DEFs byte for byte those of a build of release 1.1's commit), built the grade at
both levels and ran the whole sign-off of each with the release bars, and
ended in **SIGNOFF PASS at `cbc_bank_1100` (30 checks) and `henna_cbc_1100`
(31 checks)**, with every project script passing, in 82 minutes. The
run is recorded in
[runs/2026-12-22-1100-release.rst](runs/2026-12-22-1100-release.rst), and
every figure of the grade below comes from it (run 2026-12-22-1100-release,
commit 092b61e); release 1.1's come from run 2026-12-22-release.

![Top level of the 1.1 GHz grade routed](runs/2026-12-22-1100-top.png)

Its figures stand beside release 1.1's and 1.3's in the targets table of
Release 1.3 above.

Figures through the SRAMs rest on the macro's typical-only model and are
estimates, and so do the power and the drop. What differs for the chip team
(clock tree arrival, power, currents per rail and per bump, drop, views) is in
[doc/integration.rst](doc/integration.rst), section Release 1.2, and the
grade's views (`make views-1100`, also built by `make views`) in
[doc/views.rst](doc/views.rst).

### What changed for release 1.2

- The grade's own constraints (`constraints/1100`: the period at 909 ps,
  port budgets of the partition and scan pins at half the period, south-edge
  budgets unchanged), flow configurations, design files (the twelve bench runs
  of release 1.1 with the clock at 909 ps) and sign-off configurations, each
  with a frozen table (pins, pin order, outline) against release 1.1's final
  DEF of that level. `make bank-1100`, `make top-1100`, `make signoff-1100`
  and `make views-1100` (see `flow/grade_1100.mk`); the RTL is release 1.1's
  (no grade patch).
- The first step timed release 1.1 at 909 ps by class
  ([runs/2026-12-22-1100-start.rst](runs/2026-12-22-1100-start.rst)); the
  partition closed on a new layout at 909 ps, and the top with a repair aim
  of 20 ps ([runs/2026-12-22-1100-trials.rst](runs/2026-12-22-1100-trials.rst));
  both levels passed their whole sign-off on the development build
  ([runs/2026-12-22-1100-signoff.rst](runs/2026-12-22-1100-signoff.rst)).
- Finding on release 1.1: the flat timing script read the constraints before
  the parasitics. It now reads them after; release 1.1's flat hold is +2.8 ps
  (quoted as +2.4 ps before), setup +38.3 ps unchanged.
- The target script takes the clock-spread limit from the period that the
  flat run reads (45.5 ps at 909 ps), and `make
  check-targets-spread-probe-1100` sees it fail on a spread of 46 ps.
- The top's view check pairs each partition pin's hold path by its edge at
  the register's input; it had compared two different paths at one pin and
  read 11.0 ps where like with like reads 0.27 ps. On release 1.1's shipped
  top it reads at most 1.63 ps, on the grade's 1.90 ps, within the 2.0 ps
  the chip carries.
- CI adds the grade configurations' lock and design checks and the early
  sign-off of both grade levels.

### Open in release 1.2

- Carried from release 1.1, unchanged by the grade (same RTL and bench): the
  surviving mutant of the sign-off's review draw `--seed 2` (the same
  mutant, the partitions' reset released early, survives that draw of
  `henna_cbc_1100` on the development build, where the mutants check still
  passes its bar; the project's reset bench catches it), the undefined
  stray beat for a page with a prefetch truly outstanding, scan chains of
  2,931 or 2,932 flops, no ATPG, and the chip-level halo and spacing not
  checked (see Release 1.1, Open).
- Sign-off notes that stand as weaker checks, at both grades' tops (run
  2026-12-22-1100-release and release 1.1's `make signoff` rerun there): the
  equivalence of the top is not a full proof (160 of 40,125 compare
  points, bits of `u_pages.read_count_q`, rest on 20,000 random cycles), and
  the DRC deck runs on a sample of windows (264 of 1,320 at the top, 36 of 121
  at the partition) that `--seed` draws; see the release record.
- Release 1.1 stays buildable and signed off from main: `make signoff` with
  the release bars, rerun on the development tree with 092b61e's rules and
  sources, ended in SIGNOFF PASS at `cbc_bank` and `henna_cbc-eco1` with
  every step passing, and the clean release run of release 1.2 rebuilt
  release 1.1's final DEFs byte for byte as a build of 40973a8 gives them.
  Neither was a clean `make signoff` of release 1.1 itself.
- The grade's top reads the grade's partition views only; a mix of one
  grade's partition with the other's top was not built and is not supported.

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
sources, and the grade's lock and design checks and the early sign-off of
both grade levels (the partition's placed database, the top's synthesized
netlist), and for release 1.3 the lock and design checks of the base's and
the shipped top's configurations, the bench of the shipped top (the locked
runs and ECO 2's cases on ECO 2's RTL) and the early sign-off of the base
partition. The steps run in two lanes side by side, the sign-off checks in
one and the flow in the other. `make signoff` rebuilds both levels of release 1.0 and the ECO to
GDS, runs the whole sign-off of the partition and of the shipped top and then
the project's own checks (about an hour on 15 cores); with
`BANK_SIGNOFF_FLAGS=--release ECO_SIGNOFF_FLAGS=--release` it is the release
run. `make signoff-1100 GRADE_SIGNOFF_FLAGS=--release` is release 1.2's
release run: it builds release 1.1 as the frozen start and the 1.1 GHz grade
at both levels, runs the whole sign-off of `cbc_bank_1100` and
`henna_cbc_1100` and the project's own checks on the grade (about 80 minutes
on 15 cores). `make signoff-r13 R13_SIGNOFF_FLAGS=--release` is release 1.3's
release run: it builds release 1.1 as the frozen start beside the base and
ECO 2, runs the whole sign-off of the base partition and the shipped top with
both grades' limits, and the project's own checks at both periods, in two
lanes (2 hours 12 minutes on 15 cores). `make views` builds every hand-off view of
all releases, `make drc-seeds-r13` and `make drc-windows-r13` run the
sign-off's DRC on further draws of windows and count them, and `make model`
runs the protocol models.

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
