# Henna-CBC

Henna-CBC is the constant-buffer cache of one GPU shader core. It keeps the
uniform constants of up to four overlapping draws in sixteen 4 KB pages,
fills them from L1 at 32 bytes per cycle, and answers eight operand-collector
ports with one 128-bit slot each per cycle, 8 cycles after the request for
every bank. It is built in ASAP7 as one hardened bank partition, `cbc_bank`
(two 256 x 128 SRAMs), placed eight times around a crossbar top, `henna_cbc`,
whose 1,573 pins all leave the south edge. One layout, built at 909 ps with
spare cells at both levels, serves a 1.0 GHz and a 1.1 GHz part. Release 1.4
is a second stepping of release 1.3 with new base layers. It keeps release
1.3's function, pins and outline, puts a clock gate on every SRAM, writes the
page tracker's read counts in a form that equivalence proves in full, and
recovers power.

**Release 1.4 is not signed off yet.** Its first release run passed every
sign-off check at all four configurations but the record of figures (which
still held release 1.1's), and every project check but the power probe's
pattern and two kept-sum mutants; all three are fixed and the release run of
08d63b6 is running. Release 1.3 (commit af4b85b) is the signed-off layout.
The figures below come from the first run, whose DEFs are the same.

![Release 1.4's top level routed (run 2026-12-23-r14-release): eight partitions around the crossbar band](runs/2026-12-23-r14-top.png)

## Targets of release 1.4

Measured in the release run [2026-12-23-r14-release](runs/2026-12-23-r14-release.rst)
of commit 08d63b6; both grades share one layout.

| target | specification | measured, 1.0 / 1.1 GHz limits |
|---|---|---|
| setup at SS, 30 ps uncertainty, 5% OCV | slack >= 0 at 1,000 and 909 ps | partition +141.9 / +50.9, top +77.4 / +25.7, flat +68.9 / +23.4 ps |
| hold at FF, 8 ps uncertainty | slack >= 0 | partition +7.5, top +15.5, flat +8.3 ps |
| scan shift at 100 MHz, full scan with clock gating | timed in `shift`, every chain shifts | +9,141.9 / +4,658.2 ps; 2 + 16 chains shift |
| south-edge budgets | request in 400, return out 400, fill in 450, prefetch out 500 ps | in the top's constraints, met at both grades |
| read latency | at most 8 cycles, equal for all banks | 8 cycles, all banks |
| throughput, sustained workload | 8 reads and 32 bytes of fill per cycle | 8 reads, 31.8 bytes (the bench's whole run, as in 1.3) |
| stray fill beats | dropped when no prefetch is outstanding | held bench passes |
| duplicate draw-ends | mark no page, one of an active draw is dropped | held bench passes |
| static IR drop, per rail | 0.5% partition, 2.5% top | 0.23 / 0.25% partition, 1.40% top |
| power, TT, sustained workload | reported (3.5 / 3.85 mW per active SRAM) | partition 12.44 / 13.65 mW, top 136.5 / 139.2 mW |
| power goals | partition 14.5 / 15.9 mW, top's own 27.6 / 30.3 mW | 12.44 / 13.65 mW, top's own 27.31 / 30.00 mW: met |
| SRAM clock gates | an edge in every access cycle, none when no request, fill or pending write names the sub-bank, open in shift | 0 errors in 5,086 cycles; both probes fail as they must |
| read counts as kept sums | top's RTL comparison with no point on random cycles | 12,370 of 12,370 registers proved, none on random cycles |
| die areas | at most 10,143 and 128,334 um2 | 10,143 and 128,334 um2 |
| pins, pin order, outline against release 1.3 | unchanged (frozen) | 0 changes at both levels |
| channels between partitions | at most 12 um | 11.61 um |
| routing layers | partition M1 to M6, top M1 to M7, power M8 and M9 | as specified |
| SLVT share, spare cells apart | at most 28% of each level's cells | 0.0% and 2.3% |
| clock at port registers | within 5% of the period of the mean | within 39.4 ps (SS) and 21.3 ps (FF) |
| DRC, LVS, router | no class of error beyond a stock block's | 0 DRC errors in the windows drawn, LVS clean, 0 router violations |
| cells, synthesized | ceilings 22,400 and 62,000 | 11,297 and 30,936 |
| spare cells | groups of about 12, every cell within about 20 um of one | 13 groups within 17.11 um, 46 groups within 21.54 um |

Figures through the SRAMs, the power and the drop rest on the macro's
typical-only model and are estimates. The top counts each partition at the
1.1 GHz figure (13.65 mW) under both limits.

## Closed and open

Closed in release 1.4: `rtl/` holds release 1.3's function with ECO 1 and
ECO 2 written in (an empty `diff -r` against release 1.3's patched sources);
the read counts as two kept port sums, routed first with no recovery at a
flat +26.5 ps at 909 ps; a clock gate on each SRAM with its own simulation
and probes; power recovery at the top; the power goals; the hand-made
mutants of the stepping's lines, two of them caught only by a new bench case
of its own (`sim/cases/page_release_tb.sv`), since the held bench misses
them; the review draw's survivor caught by the reset X-check.

Open:

- The release run of 08d63b6, which must end in SIGNOFF PASS at all four
  configurations with every project step passing.
- The top's margins to its power goals are small (0.29 and 0.30 mW), and the
  partition's hold at FF is +7.5 ps (release 1.3: +9.7 ps).
- Carried from release 1.3: the undefined stray beat for a page with a
  prefetch truly outstanding, the one undefined duplicate draw-end, DRC on a
  sample of windows, no ATPG, and the chip-level halo and spacing not checked.

## Building and checking

`make ci` is what CI runs from a clean checkout: the sign-off's lock, design,
bench, coverage and mutant checks, the gated-clock simulation, the page
release case, the early
sign-off, and the flow through placement and the partition's layout.

`make signoff` is the release run. From a clean clone with `build/` linked to
an empty folder, it rebuilds release 1.3's final DEFs as the frozen start
(`make r13-finals`), builds release 1.4, runs the whole sign-off of
`cbc_bank`, `cbc_bank_1100`, `henna_cbc` and `henna_cbc_1100` with the release
bars, and then the project's checks at both periods: flat timing, scan
shift, the gated-clock simulation and its probes, the reset X-check, the
page release case, the
routed top's checks, spare grid, targets, power probe, views, the review draw
and the stepping's mutants.

`make bench-sources` makes the held bench in `build/bench`, `make views` the
hand-off views, `make model` the protocol models, and `make release-1.3` and
`make release-1.3-signoff` rebuild release 1.3 and rerun its release run (the
same for 1.0 to 1.2).

The flow needs the installed synthesis, layout, simulation and equivalence
tools, OpenROAD-flow-scripts with the ASAP7 platform, Verilator, KLayout, and
the `signoff` command, which is the project's sign-off.
[Tools](tools/README.rst) says which tool runs each step.

## Releases

| release | commit | record | design |
|---|---|---|---|
| 1.0 | c509c18 | [2026-12-21-release](runs/2026-12-21-release.rst) | both levels at 1.0 GHz |
| 1.1 | 40973a8 | [2026-12-22-release](runs/2026-12-22-release.rst) | ECO 1, stray fill beats dropped |
| 1.2 | 092b61e | [2026-12-22-1100-release](runs/2026-12-22-1100-release.rst) | 1.1 GHz grade, laid out anew |
| 1.3 | af4b85b | [2026-12-23-r13-release](runs/2026-12-23-r13-release.rst) | one layout for both grades, spare cells, ECO 2 |
| 1.4 | 08d63b6 | [2026-12-23-r14-release](runs/2026-12-23-r14-release.rst) | second stepping: SRAM clock gates, kept read sums, power recovery |

Each release's targets, changes and open items are in
[Henna-CBC releases](doc/releases.rst). The specification is
[Henna-CBC plan](doc/plan.rst), with the ports in
[Henna-CBC interface](doc/interface.rst), the review in
[Henna-CBC design review](doc/design_review.rst), the chip team's notes in
[Henna-CBC integration notes](doc/integration.rst), the views in
[Henna-CBC hand-off views](doc/views.rst) and the runs in [Runs](runs/README.rst).
