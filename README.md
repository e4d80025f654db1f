# Henna-CBC

Henna-CBC is the constant-buffer cache of one GPU shader core. It keeps the
uniform constants of up to four overlapping draws in sixteen 4 KB pages,
fills them from L1 at 32 bytes per cycle, and answers eight operand-collector
ports with one 128-bit slot each per cycle, 8 cycles after the request for
every bank. It is built in ASAP7 at 1.0 GHz as one hardened bank partition,
`cbc_bank` (two 256 x 128 SRAMs), placed eight times around a crossbar top,
`henna_cbc`, whose 1,573 pins all leave the south edge.

![Top level routed: eight partitions around the crossbar band](runs/2026-12-21-top-grid.png)

The specification is [doc/plan.rst](doc/plan.rst), with the ports and their
rules in [doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst), the protocol models in
[doc/model_checking.rst](doc/model_checking.rst) and the chip team's notes in
[doc/integration.rst](doc/integration.rst). Runs are recorded in
[runs/README.rst](runs/README.rst). The RTL is frozen.

## Status

**Not signed off.** Both levels are routed to GDS. The partition's whole
sign-off gives SIGNOFF PASS. The top's whole sign-off passes every check but
the static IR drop, which it reads at 3.36% against 2.0%. That figure comes
from the check drawing each partition's whole current at one node at its
centre, so it stands in [signoff/pending](signoff/pending) as a fault of the
check, with the drop at the top's own cells (1.79%) standing in. No whole run
has yet ended with SIGNOFF OPEN or PASS at the top.

The figures below come from the layout of commit 2757636 and the runs named.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, 1.0 GHz, 30 ps uncertainty, 5% OCV | slack >= 0 | partition +68.4 ps, top +40.3 ps (sign-off); flat across both levels +30.9 ps (flow's parasitics) | 2026-12-21-bank-route, 2026-12-21-top-grid |
| hold at FF, 8 ps uncertainty | slack >= 0 | partition +9.0 ps, top +12.5 ps (sign-off); flat +5.9 ps | same |
| scan shift at 100 MHz, full scan | timed in mode `shift`; every chain shifts | both levels meet setup and hold in shift; both partition chains and all 16 top chains shift a random pattern | 2026-12-21-top-grid |
| south-edge budgets (request in 400, return out 400, fill in 450, prefetch out 500 ps) | slack >= 0 with these budgets | met within the top's setup and hold above | 2026-12-21-top-grid |
| read latency, equal for all banks | at most 8 cycles, spread 0 | 8 and 8 cycles | bench `+test=latency` |
| throughput in the sustained workload | 8 reads and 32 bytes of fill per cycle (goals 7.6 and 30.4) | 8.000 reads and 31.787 bytes per cycle | bench `+test=workload` |
| partition utilization at start | 54% | 54.0% (98.55 um square core, 100.71 um die) | 2026-12-21-bank-place |
| channels between partitions | at most 12 um | 11.61 um | 2026-12-21-top-grid |
| top outline | about 1.5 to 1 | 437.67 x 293.22 um, 1.49 to 1 | 2026-12-21-top-grid |
| routing layers | partition M1 to M6, top M1 to M7, power M8 and M9 | as specified | 2026-12-21-top-grid |
| SLVT share | at most 28% of cells | partition 1 of 15,428 cells, top 9.0% | 2026-12-21-top-grid |
| static IR drop, 3.5 mW per SRAM | 1.0% partition, 2.0% top | partition 0.19%; top 3.36% by the check (open, see above), 1.79% at the top's own cells | 2026-12-21-bank-route, 2026-12-21-top-grid |
| clock at port registers across levels | within 5% of the period of the mean | within 26.4 ps at SS and 14.4 ps at FF | 2026-12-21-top-grid |
| DRC and LVS | no class of error beyond a stock block's | no violation at either level; LVS passes at both | 2026-12-21-bank-route, 2026-12-21-top-grid |
| cells (estimates of the statement of work) | about 21,000 per partition, 18,000 at the top | 11,185 per partition with a 14-entry pending-write buffer, 31,015 at the top (synthesis); 120,455 in both levels | 2026-12-21-bank-place, 2026-12-21-top-grid |

Figures through the SRAMs rest on the macro's typical-only model and are
estimates, and the power and drop of the top rest on each partition's own run.

### Closed

- Specification, interface, review table (rows R1 to R8 and the second
  review's cases S1 to S4) and integration notes.
- Page-lifetime and pending-write models (`make model`, outside CI), each
  review fault shown as a counterexample.
- Full RTL of both levels, frozen, and the self-checking bench: all twelve
  runs pass, with 100% line and branch coverage and the mutant bars met at
  both levels.
- `cbc_bank` from RTL to GDS and its hand-off views: SIGNOFF PASS.
- `henna_cbc` routed to GDS with its views; timing met at every corner in
  both modes, at the top and flat; DRC and LVS clean.
- The project's own checks: scan shift of both levels, the four-state reset
  simulation, flat timing, pin order, floorplan, scan chains and targets.

### Open

- The top's static drop, as above. A mesh of the widest straps the rules
  allow read 3.02% in the check, so the mesh alone does not move it.
- One mutant of the partitions' reset release survives; no port shows it, as
  doc/interface.rst explains.
- `make signoff` has been run stage by stage in this tree, not yet in one
  piece from a clean checkout.
- signoff/pending also lists the locked planned cell counts, which are twice
  the statement of work's estimates.

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

It runs the sign-off's lock, design, bench, coverage and mutant checks at both
levels, the reset X-check, the partition's flow through placement with its own
checks, the equivalence of the placed partition with the RTL, the early
sign-off of both levels and the partition's scan shift. `make signoff`
rebuilds both levels to GDS, runs their whole sign-off and then the project's
own checks. `make model` runs the protocol models.

The project needs the installed synthesis, layout, simulation and equivalence
tools, OpenROAD-flow-scripts with the ASAP7 platform, Verilator, KLayout and
the `signoff` command, which is the project's sign-off. [tools/](tools/README.rst)
says which tool runs each step and holds everything that is particular to them.
