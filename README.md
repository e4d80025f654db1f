# Henna-CBC

Henna-CBC is the constant-buffer cache of one GPU shader core. It keeps the
uniform constants of up to four overlapping draws in sixteen 4 KB pages,
fills them from L1 at 32 bytes per cycle, and answers eight operand-collector
ports with one 128-bit slot each per cycle, 8 cycles after the request for
every bank. It is built in ASAP7 as one hardened bank partition, `cbc_bank`
(two 256 x 128 SRAMs), placed eight times around a crossbar top, `henna_cbc`,
whose 1,573 pins all leave the south edge. One layout, built at 833 ps with
spare cells at both levels, serves a 1.0, a 1.1 and a 1.2 GHz part. Release
1.5 is a third stepping: release 1.4's function, pins and outline, laid out
anew for the 1.2 GHz bin.

**Release 1.5 is signed off.** Its release run from a clean clone of 670b050
([2026-12-25-r15-release](runs/2026-12-25-r15-release.rst)) gave SIGNOFF
PASS at all six configurations, `cbc_bank`, `cbc_bank_1100`, `cbc_bank_1200`,
`henna_cbc`, `henna_cbc_1100` and `henna_cbc_1200`, with the release bars,
and every step of the run passed, the project's checks at all three periods
and the further DRC draws of both levels included.

![Release 1.5's top level routed (run 2026-12-23-r15-release): eight partitions around the crossbar band](runs/2026-12-23-r15-top.png)

## Targets of release 1.5

Measured in the release run [2026-12-25-r15-release](runs/2026-12-25-r15-release.rst)
of commit 670b050; the three bins share one layout. The earlier release run
of the same layout (2026-12-23-r15-release) gave the same figures.

| target | specification | 1.0 GHz limits | 1.1 GHz limits | 1.2 GHz limits |
|---|---|---|---|---|
| setup at SS, partition / top / flat | >= 0 at 1,000 / 909 / 833 ps | +226.0 / +118.2 / +97.5 ps | +135.0 / +72.7 / +52.0 ps | +59.0 / +15.2 / +14.0 ps |
| hold at FF, partition / top / flat | >= 0 | +8.4 / +1.4 / +2.1 ps | same | same |
| mean clock arrival at the port registers | within 10 ps of release 1.4 | 427.7 / 252.4 ps (SS / FF) | same | same |
| port register clock spread | 5% of the period | 33.1 ps (limit 50.0) | 33.1 ps (45.45) | 33.1 ps (41.65) |
| block power, TT | at most 133.2 / 146.2 / 159.5 mW | 126.9 mW | 139.3 mW | 151.9 mW |
| partition power / top's own | reported | 12.56 / 26.45 mW | 13.78 / 29.05 mW | 15.03 / 31.68 mW |
| static IR drop, partition / top | 0.5% / 2.5% per rail | 0.23% / 1.28% | 0.26% / 1.41% | 0.28% / 1.54% |
| scan shift, 100 MHz | every chain shifts | 2 + 16 chains | same | same |
| read latency, throughput | 8 cycles all banks; 8 reads, 32 fill bytes | 8 cycles; 8 reads; fill 31.8 bytes inside a draw, 31.63 sustained | same | same |
| pins, order, outline vs 1.4 | unchanged | 0 changes | same | same |
| SLVT share | at most 28% | 0.4% / 6.5% | same | same |
| die areas, layers, channels | as specified | 10,143 / 128,334 um2; M1-M6 / M1-M7; 11.61 um | same | same |

SRAM, power and drop figures rest on the macro's typical-only model and are
estimates. The bench's workload run measures the fill inside one draw (31.8
bytes per cycle). The sustained 31.63 is computed, not measured here: draws of
four ranges back to back leave `pf_valid` low for six cycles in every 518
(plan, section Fill FIFO).

## Closed and open

Closed in release 1.5: the first 833 ps reading of release 1.4 by class
([2026-12-23-r15-start](runs/2026-12-23-r15-start.rst)) and the causes of its
clock skew, flat output loss and hold buffers; the layout at 833 ps
([2026-12-23-r15-layout](runs/2026-12-23-r15-layout.rst)), with hold repaired
with the clock paths underated (22,080 hold buffers at the top down to
8,539), the top's tree aimed at the partitions' mean register arrival, and
SLVT on six clock gates; release 1.4 rebuilt with its full DEF sha256; the
mean arrival, spread and block power checks with their probes; six sign-off
configurations, each top reading its own bin's partition report.

Closed in the documents after the release run: seven statements at the ports
in the [interface](doc/interface.rst), corrected or completed, with the
integration notes and plan following: the return data in cycles r+1 and r+2
of a reset, the traffic that makes a read contended, the prefetch rate inside
a range, the gap between draws and the sustained fill, the done pulse of an
empty-mask draw, the cycle from which a freed page can be taken, and the scan
chain lengths of release 1.5's layout.

Closed by the release run of 670b050: the whole sign-off of all six
configurations in one run, `henna_cbc_1200` with its record row; the release
run's order, in which the further DRC draws now run in the sign-off lane
before the windows count that reads them; the top's second further DRC draw.

Open:

- The top's hold at FF is +1.4 ps in its sign-off and +2.1 ps flat (release
  1.4: +15.5 and +8.3 ps), and the 1.2 GHz bin's setup +15.2 ps at the top.
- DRC ran on samples of windows, not on the whole die: the sign-offs' samples
  and two further draws at each level drew 60 of the partition's 121
  windows and 450 of the top's 1,320, with 0 violations in every run.
- The partition draw's two survivors in the SRAM gates' enable are caught only
  by the gated-clock simulation, and power rests on one workload and the
  SRAM's typical-only model.
- Carried from release 1.3: the undefined stray beat for a page with a
  prefetch truly outstanding, the one undefined duplicate draw-end, no ATPG,
  and the chip-level halo and spacing not checked.

## Building and checking

`make ci` is what CI runs from a clean checkout (1,036 s in a clean clone of
670b050 with an empty HOME, on 2.0 GHz cores beside a release run; 503 s at
ca2e7ab on an idle machine): the sign-off's lock, design,
bench, coverage and mutant checks, the gated-clock simulation and its probes,
the page release case, the early sign-off of the 1.2 GHz configurations, and
the flow through placement.
`make signoff` is the release run: from a clean clone with `build/` linked to
an empty folder it rebuilds release 1.4's final DEFs as the frozen start,
builds release 1.5, runs the whole sign-off of the six configurations
(`cbc_bank`, `henna_cbc` and their `_1100` and `_1200` bins) with the release
bars, and the project's checks at 833, 909 and 1,000 ps. `make views` writes
the hand-off views of all three bins; `make release-1.4` and
`make release-1.4-signoff` rebuild release 1.4 and rerun its release run (the
same for 1.0 to 1.3).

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
| 1.5 | 670b050 | [2026-12-25-r15-release](runs/2026-12-25-r15-release.rst) | third stepping: one layout at 833 ps for the 1.0, 1.1 and 1.2 GHz bins |

Earlier releases' detail: [Henna-CBC releases](doc/releases.rst). Also in
doc/: the [plan](doc/plan.rst), [interface](doc/interface.rst),
[design review](doc/design_review.rst), [integration notes](doc/integration.rst)
and [hand-off views](doc/views.rst); runs in [Runs](runs/README.rst).
