# Henna-CBC

Henna-CBC is the constant-buffer cache of one GPU shader core. It keeps the
uniform constants of up to four overlapping draws in sixteen 4 KB pages,
fills them from L1 at 32 bytes per cycle, and answers eight operand-collector
ports with one 128-bit slot each per cycle, 8 cycles after the request for
every bank. It is built in ASAP7 as one hardened bank partition, `cbc_bank`
(two 256 x 128 SRAMs), placed eight times around a crossbar top, `henna_cbc`,
whose 1,573 pins all leave the south edge. One layout, built at 909 ps with
spare cells at both levels, serves a 1.0 GHz and a 1.1 GHz part. Release 1.4
is a second stepping of release 1.3: same function, pins and outline, a
clock gate on every SRAM, read counts that equivalence proves in full, and
power recovery.

**Release 1.4 (commit 08d63b6) is signed off at both grades**: SIGNOFF PASS
at `cbc_bank`, `cbc_bank_1100`, `henna_cbc` and `henna_cbc_1100` with the
release bars, every project check passing at both periods, and the power
goals met, in one `make signoff` from a clean clone. Main after 08d63b6 adds
only a check to the gated-clock simulation and documents.

![Release 1.4's top level routed (run 2026-12-23-r14-release): eight partitions around the crossbar band](runs/2026-12-23-r14-top.png)

## Targets of release 1.4

Measured in the release run [2026-12-23-r14-release](runs/2026-12-23-r14-release.rst)
of commit 08d63b6; both grades share one layout.

| target | specification | measured, 1.0 / 1.1 GHz limits |
|---|---|---|
| setup at SS | >= 0 at 1,000 / 909 ps | partition +141.9 / +50.9, top +77.4 / +25.7, flat +68.9 / +23.4 ps |
| hold at FF | >= 0 | partition +7.5, top +15.5, flat +8.3 ps |
| scan shift, 100 MHz | timed, every chain shifts | +9,141.9 / +4,658.2 ps; 2 + 16 chains shift |
| south-edge budgets | 400 to 500 ps by port group | met at both grades |
| read latency | at most 8 cycles, equal for all banks | 8 cycles, all banks |
| throughput | 8 reads, 32 fill bytes a cycle | 8 reads, 31.8 bytes (whole bench run) |
| stray fill beats, duplicate draw-ends | dropped as the interface specifies | held bench passes |
| static IR drop, per rail | 0.5% partition, 2.5% top | 0.23 / 0.25% partition, 1.40% top |
| power, TT | reported | partition 12.44 / 13.65 mW, top 136.5 / 139.2 mW |
| power goals | partition 14.5 / 15.9 mW, top's own 27.6 / 30.3 mW | 12.44 / 13.65 mW, top's own 27.31 / 30.00 mW: met |
| SRAM clock gates | an edge at every access, none when nothing names the sub-bank | 0 errors in 5,086 cycles; probes fail |
| kept read sums | no RTL compare point on random cycles | 12,370 of 12,370 registers proved |
| die areas | at most 10,143 and 128,334 um2 | 10,143 and 128,334 um2 |
| pins, order, outline vs 1.3 | unchanged | 0 changes |
| channels, routing layers | at most 12 um; M1 to M6 / M1 to M7, power M8 and M9 | 11.61 um; as specified |
| SLVT share | at most 28% | 0.0% and 2.3% |
| port register clocks | within 5% of the period | 39.4 (SS) / 21.3 ps (FF) |
| DRC, LVS, router | clean | 0 in the DRC windows drawn, LVS clean, 0 |
| cells, synthesized | ceilings 22,400 and 62,000 | 11,297 and 30,936 |
| spare cells | groups of ~12 within ~20 um | 13 groups, 17.11 um; 46, 21.54 um |

SRAM, power and drop figures rest on the macro's typical-only model and are
estimates; the top counts each partition at 13.65 mW under both limits.

## Closed and open

Closed in release 1.4: `rtl/` holds release 1.3's function with ECO 1 and
ECO 2 written in (an empty `diff -r` against release 1.3's patched sources);
the read counts as two kept port sums (flat +26.5 ps at 909 ps before any
recovery); a clock gate on each SRAM with its own simulation and probes;
power recovery; the power goals; the hand-made mutants of the stepping's
lines, all caught, two of them only by a bench case of its own
(`sim/cases/page_release_tb.sv`) and one only by the gated-clock check of
the enable's terms added after the release run; the review draw's survivor,
caught by the reset X-check.

Open:

- The top's margins to its power goals are small (0.29 and 0.30 mW), and the
  partition's hold at FF is +7.5 ps (release 1.3: +9.7 ps).
- Carried from release 1.3: the undefined stray beat for a page with a
  prefetch truly outstanding, the one undefined duplicate draw-end, DRC on a
  sample of windows, no ATPG, and the chip-level halo and spacing not checked.

## Building and checking

`make ci` is what CI runs from a clean checkout: the sign-off's lock, design,
bench, coverage and mutant checks, the gated-clock simulation and its probes,
the page release case, the early sign-off, and the flow through placement.
`make signoff` is the release run: from a clean clone with `build/` linked to
an empty folder it rebuilds release 1.3's final DEFs as the frozen start,
builds release 1.4, runs the whole sign-off of `cbc_bank`, `cbc_bank_1100`,
`henna_cbc` and `henna_cbc_1100` with the release bars, and the project's
checks at both periods. `make views` writes the hand-off views;
`make release-1.3` and `make release-1.3-signoff` rebuild release 1.3 and
rerun its release run (the same for 1.0 to 1.2).

The flow needs the installed synthesis, layout, simulation and equivalence
tools, OpenROAD-flow-scripts with the ASAP7 platform, Verilator, KLayout, and
the `signoff` command, the project's sign-off. [Tools](tools/README.rst) says
which tool runs each step.

## Releases

| release | commit | record | design |
|---|---|---|---|
| 1.0 | c509c18 | [2026-12-21-release](runs/2026-12-21-release.rst) | both levels at 1.0 GHz |
| 1.1 | 40973a8 | [2026-12-22-release](runs/2026-12-22-release.rst) | ECO 1, stray fill beats dropped |
| 1.2 | 092b61e | [2026-12-22-1100-release](runs/2026-12-22-1100-release.rst) | 1.1 GHz grade, laid out anew |
| 1.3 | af4b85b | [2026-12-23-r13-release](runs/2026-12-23-r13-release.rst) | one layout for both grades, spare cells, ECO 2 |
| 1.4 | 08d63b6 | [2026-12-23-r14-release](runs/2026-12-23-r14-release.rst) | second stepping: SRAM clock gates, kept read sums, power recovery |

Earlier releases' detail: [Henna-CBC releases](doc/releases.rst). Also in
doc/: the [plan](doc/plan.rst), [interface](doc/interface.rst),
[design review](doc/design_review.rst), [integration notes](doc/integration.rst)
and [hand-off views](doc/views.rst); runs in [Runs](runs/README.rst).
