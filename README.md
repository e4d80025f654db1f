# Henna-CBC

Henna-CBC is the constant-buffer cache of one GPU shader core. It keeps the
uniform constants of up to four overlapping draws in sixteen 4 KB pages,
fills them from L1 at 32 bytes per cycle, and answers eight operand-collector
ports with one 128-bit slot each per cycle, 8 cycles after the request for
every bank. It is built in ASAP7 at 1.0 GHz as one hardened bank partition,
`cbc_bank` (two 256 x 128 SRAMs), placed eight times around a crossbar top,
`henna_cbc`, whose wide interfaces all leave the south edge.

![Top level placed, eight partitions around the crossbar band](runs/2026-12-21-top-scan.png)

The specification is [doc/plan.rst](doc/plan.rst), with the ports and their
rules in [doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst), the protocol models in
[doc/model_checking.rst](doc/model_checking.rst) and the chip team's notes in
[doc/integration.rst](doc/integration.rst). Runs are recorded in
[runs/README.rst](runs/README.rst).

## Status

**Not signed off.** The partition `cbc_bank` is routed to GDS and its whole
sign-off gives SIGNOFF PASS. The top is placed with its scan chains but not yet
routed, so the top's sign-off and the flat timing across both levels have not
run.

| target | specification | measured | run, commit |
|---|---|---|---|
| setup at SS, 1.0 GHz, 30 ps uncertainty, 5% OCV | slack >= 0 | partition +68.4 ps (sign-off, routed); top +59.7 ps (placed, ideal clocks) | 2026-12-21-bank-route, a161d87; 2026-12-21-top-scan, 888aa6a |
| hold at FF, 8 ps uncertainty | slack >= 0 | partition +9.0 ps (sign-off); top not judged before its clock tree | 2026-12-21-bank-route, a161d87 |
| scan shift at 100 MHz | timed in mode `shift` | partition passes sign-off in both modes; top placed, +4,703 ps in shift | 2026-12-21-bank-route; 2026-12-21-top-scan |
| south-edge budgets (request in 400, return out 400, fill in 450, prefetch out 500 ps) | in the constraints | written and held by the early sign-off (PASS); slack not judged until the top is routed | 2026-12-21-top-scan, 888aa6a |
| read latency, equal for all banks | at most 8 cycles, spread 0 | 8 and 8 cycles | bench `+test=latency`, a7ad01d |
| throughput in the sustained workload | 8 reads and 32 bytes of fill per cycle (goals 7.6 and 30.4) | 8.000 reads and 31.787 bytes per cycle | bench `+test=workload`, a7ad01d |
| partition utilization at start | 54% | 54.0% (98.55 um square core, 100.71 um die) | 2026-12-21-bank-place, 5c8afde |
| channels between partitions | at most 12 um | 11.61 um | 2026-12-21-top-place, 888aa6a |
| top outline | about 1.5 to 1 | 437.67 x 293.22 um, 1.49 to 1 | 2026-12-21-top-place, 888aa6a |
| routing layers | partition M1 to M6, top M1 to M7, power M8 and M9 | partition routed on M2 to M6 (sign-off routing PASS); top not routed | 2026-12-21-bank-route |
| SLVT share | at most 28% of cells | partition 1 of 15,428 cells; top 6.3% (placed) | 2026-12-21-bank-route; 2026-12-21-top-scan |
| static IR drop, 3.5 mW per SRAM | 1.0% partition, 2.0% top | partition 0.19% (sign-off); top not run | 2026-12-21-bank-route |
| cells (estimates of the statement of work) | about 21,000 per partition, 18,000 at the top | 11,185 per partition with a 14-entry pending-write buffer, 32,159 at the top (first synthesis) | 2026-12-21-bank-place, 5c8afde; top RTL, 56a63c3 |

Figures through the SRAMs rest on the macro's typical-only model and are
estimates.

### Closed

- Specification, interface, review table (rows R1 to R8 and cases S1 to S4),
  integration notes.
- Page-lifetime and pending-write models (`make model`, outside CI), each
  review fault shown as a counterexample.
- Full RTL of both levels, and the self-checking bench: all twelve runs pass,
  with 100% line and branch coverage and the mutant bars met at both levels.
- `cbc_bank` from RTL to GDS and its hand-off views: SIGNOFF PASS.
- `henna_cbc` synthesized, floorplanned and placed with sixteen scan chains,
  pins in the written order, placed timing met at SS.

### Open

- `henna_cbc`: clock tree, routing, GDS, views and sign-off; flat timing
  across both levels; the top's IR drop.
- Scan shift simulation through every chain, the four-state reset
  simulation and the target script (being written).
- Surviving mutants (one at each level in the default draw) still need a
  better test each; the bars are met.
- signoff/pending lists the locked planned cell counts, which are twice the
  statement of work's estimates.
- RTL freeze is not declared yet.

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

It runs the sign-off's lock, design, bench, coverage and mutant checks at both
levels, the partition's flow through placement with its own checks, the
equivalence of the placed partition with the RTL, and the early sign-off of
both levels. `make signoff-bank` rebuilds the partition to GDS and runs its
whole sign-off, and `make model` runs the protocol models.

The project needs the installed synthesis, layout, simulation and equivalence
tools, OpenROAD-flow-scripts with the ASAP7 platform, Verilator, KLayout and
the `signoff` command, which is the project's sign-off. [tools/](tools/README.rst)
says which tool runs each step and holds everything that is particular to them.
