# Henna-CBC

Henna-CBC is the constant-buffer cache of one GPU shader core. It keeps the
uniform constants of up to four overlapping draws in sixteen 4 KB pages,
fills them from L1 at 32 bytes per cycle, and answers eight operand-collector
ports with one 128-bit slot each per cycle, 8 cycles after the request for
every bank. It is built in ASAP7 at 1.0 GHz as one hardened bank partition,
`cbc_bank` (two 256 x 128 SRAMs), placed eight times around a crossbar top,
`henna_cbc`, whose 1,573 pins all leave the south edge.

![Top level routed: eight partitions around the crossbar band](runs/2026-12-21-release-top.png)

## Release 1.0

**Signed off.** Release 1.0 is commit c509c18. One `make signoff` from a
clean clone of that commit, with `build/` linked to an empty folder and the
whole sign-off of each level run with the release bars (`--release`), rebuilt
both levels from the RTL to GDS, ended in **SIGNOFF PASS at `cbc_bank` and at
`henna_cbc`**, and every project script passed. The run is recorded in
[runs/2026-12-21-release.rst](runs/2026-12-21-release.rst), and every figure
below comes from it (run 2026-12-21-release, commit c509c18). The figures of
the earlier clean run, whose sign-off passed at both levels but whose target
script found a file missing, are the same
([runs/2026-12-21-closure.rst](runs/2026-12-21-closure.rst)).

| target | specification | measured |
|---|---|---|
| setup at SS, 1.0 GHz, 30 ps uncertainty, 5% OCV | slack >= 0 | partition +68.4 ps, top +50.4 ps (sign-off); flat across both levels +39.4 ps |
| hold at FF, 8 ps uncertainty | slack >= 0 | partition +9.0 ps, top +8.2 ps (sign-off); flat +2.3 ps |
| scan shift at 100 MHz, full scan | timed in mode `shift`; every chain shifts | both levels meet setup and hold in shift; both partition chains and all 16 top chains shift a random pattern |
| south-edge budgets (request in 400, return out 400, fill in 450, prefetch out 500 ps) | slack >= 0 with these budgets | met within the top's setup and hold above |
| read latency, equal for all banks | at most 8 cycles, spread 0 | 8 and 8 cycles (bench `+test=latency`) |
| throughput in the sustained workload | 8 reads and 32 bytes of fill per cycle (goals 7.6 and 30.4) | 8.000 reads and 31.787 bytes per cycle (bench `+test=workload`) |
| static IR drop, 3.5 mW per SRAM | 3% per rail: 0.5% partition, 2.5% top | partition 0.19% VDD, 0.18% VSS; top 1.18% VDD, 1.63% VSS |
| power, typical corner, sustained workload | reported | top 155.6 mW, 127.4 mW of it in the partitions (15.9 mW each, 12.7 mW of that in the SRAMs) |
| partition utilization at start | 54% | 54.0% (98.55 um square core, 100.71 um die) |
| die area (outlines fixed at RTL freeze) | at most 10,143 and 128,334 um2 | 10,143 and 128,334 um2 |
| channels between partitions | at most 12 um | 11.61 um |
| routing layers | partition M1 to M6, top M1 to M7, power M8 and M9 | as specified |
| SLVT share | at most 28% of cells | partition 1 of 15,428 cells, top 8.6% (5,527 of 64,030) |
| clock at port registers across levels | within 5% of the period of the mean | within 28.2 ps of the mean at SS and 19.9 ps at FF (flat timing) |
| DRC, LVS, router | no class of error beyond a stock block's | no violation at either level; LVS passes at both; 0 router violations |
| cells | ceilings 22,400 and 62,000 synthesized; about 186,000 placed in all | synthesized 11,180 per partition and 31,015 at the top; placed 16,550 per partition and 67,512 at the top, 199,912 in all with taps (187,454 without the 12,458 taps) |

The sign-off's size check prints the locked ceiling as "planned"; the planned
sizes themselves are about 11,200 and 31,000 cells. Figures through the SRAMs
rest on the macro's typical-only model and are estimates, and so do the power
and the drop.

### Closed

- Specification, interface, review table (the first review's R1 to R8, the
  second's S1 to S4 and the power-feed review's P1 to P6) and integration
  notes.
- Full RTL of both levels, frozen, and the self-checking bench: twelve runs
  pass, with 100% line and branch coverage and the mutant bars met at both
  levels.
- Both levels from RTL to GDS, with an ECO stage after routing, and whole
  sign-off with SIGNOFF PASS at both.
- The top's static drop, closed in the design: stacked vias with 80 cuts a
  level and bump pads staggered by 20 um, each fed on two M9 straps.
- The project's own checks: scan shift of both levels, the four-state reset
  simulation with the partitions' reset release edge, flat timing in both
  modes, pin order, floorplan, stacked vias, scan chains and targets.
- Hand-off views of both levels (`make views`), listed in
  [doc/views.rst](doc/views.rst).

### Open

- One mutant of the sign-off's review draw (`--seed 2`), which releases the
  partitions' reset three edges early, survives there: the sign-off's bench may
  look only at the ports, and no port shows it. The project's own reset bench
  (`make xcheck`) checks the release edge and fails on that mutant.
- The 16 scan chains are 2,931 or 2,932 flops long, against about 2,000 in
  the plan. The plan records this.
- No ATPG has been run, so there are no test patterns and no fault coverage.
- The chip-level halo and spacing along the block's edges are not checked.

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

It runs the sign-off's lock, design, bench, coverage and mutant checks at both
levels, the bump map check, the reset X-check, the partition's flow through
placement with its own checks, the equivalence of the placed partition with
the RTL, the early sign-off of both levels and the partition's scan shift.
`make signoff` rebuilds both levels to GDS, runs their whole sign-off and then
the project's own checks (about an hour on 15 cores); with
`BANK_SIGNOFF_FLAGS=--release TOP_SIGNOFF_FLAGS=--release` it is the release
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
