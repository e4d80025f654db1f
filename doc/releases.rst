==================
Henna-CBC releases
==================

Henna-CBC, the constant-buffer cache of one GPU shader core, has been signed
off six times. Release 1.5, a third stepping that adds a 1.2 GHz bin, is the
design that main now holds; its release run is recorded in
`2026-12-25-r15-release <../runs/2026-12-25-r15-release.rst>`__, and an
earlier run of the same layout, whose 1.2 GHz top failed on its record, in
`2026-12-23-r15-release <../runs/2026-12-23-r15-release.rst>`__. A release is a commit of
this repository together with the record of its release run in ``runs/``.
Main carries only release 1.5's flow, constraints and sign-off
configurations. The flows, ECO scripts and sign-off configurations of the
earlier releases stay with their commits.

.. list-table:: Releases
   :header-rows: 1
   :widths: 7 10 22 31 14 16

   * - Release
     - Commit
     - Record
     - Design
     - Build
     - Release run
   * - 1.0
     - c509c18
     - `2026-12-21-release <../runs/2026-12-21-release.rst>`__
     - both levels at 1.0 GHz
     - ``make release-1.0``
     - ``make release-1.0-signoff``
   * - 1.1
     - 40973a8
     - `2026-12-22-release <../runs/2026-12-22-release.rst>`__
     - release 1.0 with ECO 1 (stray fill beats) on its routed top
     - ``make release-1.1``
     - ``make release-1.1-signoff``
   * - 1.2
     - 092b61e
     - `2026-12-22-1100-release <../runs/2026-12-22-1100-release.rst>`__
     - release 1.1's function laid out anew as a 1.1 GHz grade
     - ``make release-1.2``
     - ``make release-1.2-signoff``
   * - 1.3
     - af4b85b
     - `2026-12-23-r13-release <../runs/2026-12-23-r13-release.rst>`__
     - one layout for both grades with spare cells, and ECO 2 (duplicate
       draw-ends) as a metal-only change
     - ``make release-1.3``
     - ``make release-1.3-signoff``
   * - 1.4
     - 08d63b6
     - `2026-12-23-r14-release <../runs/2026-12-23-r14-release.rst>`__
     - second stepping: release 1.3's function with new base layers, SRAM
       clock gates and power recovery
     - ``make release-1.4``
     - ``make release-1.4-signoff``
   * - 1.5
     - 670b050
     - `2026-12-25-r15-release <../runs/2026-12-25-r15-release.rst>`__
     - third stepping: one layout at 833 ps for the 1.0, 1.1 and 1.2 GHz
       bins
     - ``make bank top``
     - ``make signoff``

An earlier release is rebuilt from its own commit in a worktree under
``build/releases/`` (``build/releases/1.3`` for release 1.3) by that commit's
own make rules, so that it builds exactly as it did when it was signed off.
``make release-1.3`` builds release 1.3 there, and ``make
release-1.3-signoff`` runs release 1.3's own release run there, with the
command and flags that its record gives. The other releases have targets of
the same form. ``make r13-finals`` rebuilds release 1.3's two final DEFs, the
base partition's and the shipped top's, and compares their hashes with the
ones in release 1.3's record (``5edb95f2da77`` and ``a2fafc46e530``, the
first 12 digits of the sha256). Those two DEFs were the start of release
1.4's frozen tables. ``make r14-finals`` rebuilds release 1.4's two final
DEFs from 08d63b6 at the thread counts of its release run (the partition at
4, the top at 8, through that commit's own ``release-builds``) and holds them
to the full sha256 in ``flow/release_14_finals.sha256``
(``1af35c9c63d7...`` and ``53203011751e...``); ``make r14-finals-probe``
shows that check failing on a changed sum and on a missing DEF. Those two
DEFs are the start of release 1.5's frozen tables, and ``make signoff``
rebuilds them first. Both repeated byte for byte in their first rebuild.

Figures that pass through the SRAMs rest on the macro's typical-only model
and are estimates, and so do the power and the drop, in every release.


Release 1.4: a second stepping
==============================

Release 1.4 is commit 08d63b6, a second stepping of release 1.3 with new base
layers, signed off at both grades of its time in run 2026-12-23-r14-release:
SIGNOFF PASS at ``cbc_bank``, ``cbc_bank_1100``, ``henna_cbc`` and
``henna_cbc_1100`` with the release bars, and all 22 of its steps passed. It
holds release 1.3's function with ECO 1 and ECO 2 written into the RTL, a
clock gate on every SRAM with a simulation of its own, the page tracker's read
counts as two kept port sums (so that the top's RTL comparison is a full
proof), and power recovery. Its figures with the 1.0 / 1.1 GHz limits were
setup +141.9 / +50.9 ps in the partition, +77.4 / +25.7 ps at the top and
+68.9 / +23.4 ps flat, hold +7.5, +15.5 and +8.3 ps, and power 12.44 / 13.65 mW
a partition and 27.31 / 30.00 mW for the top's own logic, against goals of
14.5 / 15.9 and 27.6 / 30.3 mW. After its release run, main added a check of
the enable's terms to the gated-clock simulation (commit 2c0accb). Release
1.4 left open its small margins to the top's power goals, the partition's
hold of +7.5 ps, DRC on a sample of windows, and the items carried from
release 1.3.

Release 1.3: one layout for both grades
=======================================

Release 1.3 is commit af4b85b. It is one new layout of both levels with
release 1.1's function, built at 909 ps with spare cells, and ECO 2 on its
top as a metal-only change. It is signed off at both grades. One ``make
signoff-r13 R13_SIGNOFF_FLAGS=--release`` from a clean clone of that commit,
with ``build/`` linked to an empty folder, built release 1.1 as the frozen
start beside the base and ECO 2, and ran the whole sign-off with the release
bars. It ended in SIGNOFF PASS at ``cbc_bank-base`` and ``cbc_bank_1100-base``
(30 checks each) and at the shipped top ``henna_cbc-eco2`` and
``henna_cbc_1100-eco2`` (31 checks each), each with its own grade's limits and
constraints, and all 12 of the project's checks passed at both periods. The
run took 2 hours 12 minutes and is recorded in
`2026-12-23-r13-release <../runs/2026-12-23-r13-release.rst>`__, and every
figure of release 1.3 below comes from it. The development of the base and of
ECO 2 is recorded in `2026-12-22-r13-base <../runs/2026-12-22-r13-base.rst>`__.

.. figure:: ../runs/2026-12-23-r13-band.png
   :width: 450

   Crossbar band of release 1.3's shipped top with its 46 spare groups in
   green.

.. figure:: ../runs/2026-12-23-r13-spares.png
   :width: 300

   Three spare groups beside the draw table, 60 x 44 um. In red, the 17 spare
   gates that ECO 2 took, and in green the other spare cells.

.. list-table:: Targets of releases 1.1 to 1.3 (runs 2026-12-22-release, 2026-12-22-1100-release and 2026-12-23-r13-release)
   :header-rows: 1
   :widths: 16 18 20 20 26

   * - target
     - specification
     - release 1.1, 1.0 GHz
     - release 1.2, 1.1 GHz
     - release 1.3, 1.0 GHz / 1.1 GHz limits
   * - setup at SS, 30 ps uncertainty, 5% OCV
     - slack >= 0 at the grade's period
     - partition +68.4 ps, top +49.1 ps (sign-off); flat +38.3 ps
     - partition +66.8 ps, top +32.0 ps (sign-off); flat +12.3 ps
     - partition +160.9 / +69.9 ps, top +118.6 / +28.4 ps (sign-off); flat
       +58.7 / +13.2 ps
   * - hold at FF, 8 ps uncertainty
     - slack >= 0
     - partition +9.0 ps, top +9.1 ps (sign-off); flat +2.8 ps
     - partition +9.6 ps, top +11.5 ps (sign-off); flat +10.6 ps
     - partition +9.7 ps, top +9.5 ps (sign-off, both grades); flat +9.5 ps at
       both periods
   * - scan shift at 100 MHz, full scan with clock gating
     - timed in mode ``shift``; every chain shifts
     - met at both levels; 2 + 16 chains shift
     - met at both levels (top +4,699.6 ps setup in sign-off); 2 + 16 chains
       shift
     - met at both levels (top +4,664.8 ps setup in sign-off); 2 + 16 chains
       shift, spare flops included
   * - south-edge budgets (400, 400, 450, 500 ps)
     - slack >= 0 with these budgets
     - met within the top's slack
     - met within the top's slack
     - met within the top's slack at both grades
   * - read latency, equal for all banks
     - at most 8 cycles, spread 0
     - 8 and 8 cycles
     - 8 and 8 cycles
     - 8 and 8 cycles
   * - throughput, sustained workload
     - 8 reads and 32 bytes of fill per cycle
     - 8.000 reads, 31.787 bytes
     - 8.000 reads, 31.787 bytes
     - 8.000 reads, 31.787 bytes, also with duplicate draw-ends in the traffic
   * - stray fill beats
     - dropped when no prefetch is outstanding
     - 548 of 548 dropped
     - same RTL
     - same rule; the locked bench passes on ECO 2's RTL
   * - duplicate draw-ends (ECO 2)
     - a duplicate marks no page; one of an active draw is dropped
     - n/a
     - -
     - six bench cases pass; the first two fail on release 1.1's RTL
   * - static IR drop
     - 0.5% partition, 2.5% top, per rail
     - partition 0.19% / 0.18%; top 1.18% / 1.63%
     - partition 0.20% / 0.20%; top 1.28% / 1.76%
     - partition 0.19% / 0.19% (1.0 GHz) and 0.21% / 0.21% (1.1 GHz); top
       1.32% / 1.81% (1.0 GHz) and 1.32% / 1.81% (1.1 GHz)
   * - power, TT, sustained workload
     - reported (SRAM 3.5 mW, grade 3.85 mW per active macro)
     - top 155.7 mW, partition 15.9 mW
     - top 170.1 mW, partition 17.16 mW
     - top 172.3 / 175.3 mW, partition 16.13 / 17.70 mW
   * - die areas
     - at most 10,143 and 128,334 um2
     - 10,143 and 128,334 um2
     - 10,143 and 128,334 um2 (outlines frozen)
     - 10,143 and 128,334 um2 (outlines frozen)
   * - pins, pin order, outline against release 1.1
     - unchanged (frozen)
     - n/a
     - 0 changes at both levels
     - 0 changes at both levels
   * - channels between partitions
     - at most 12 um
     - 11.61 um
     - 11.61 um
     - 11.61 um
   * - routing layers
     - partition M1 to M6, top M1 to M7, power M8 and M9
     - as specified
     - as specified
     - as specified
   * - SLVT share, spare cells apart
     - at most 28% of each level's cells
     - partition 1 of 15,428, top 8.8%
     - partition 456 of 13,928 (3.3%), top 8,425 of 60,674 (13.9%)
     - partition 15 of 15,863 (0.1%), top 9,217 of 65,427 (14.1%)
   * - clock at port registers across levels
     - within 5% of the period of the mean
     - within 28.4 ps at SS, 19.8 ps at FF
     - within 26.7 ps at SS, 17.4 ps at FF (limit 45.5 ps)
     - within 36.0 ps at SS, 22.0 ps at FF (limits 50 and 45.5 ps)
   * - DRC, LVS, router
     - no class of error beyond a stock block's
     - none
     - none at either level; LVS passes at both
     - none at either level at both grades; LVS passes; 0 router violations
   * - cells, synthesized
     - ceilings 22,400 and 62,000
     - 11,180 and 30,519
     - 11,239 and 31,193
     - 11,202 and 30,994 (ECO 2's synthesis; the base's 30,584)
   * - spare cells
     - groups of about 12 on a grid, every cell within about 20 um of a group
     - n/a
     - -
     - partition 13 groups of 13 (169 cells, 17.3 um at most); top 46 groups
       (598 cells, 21.4 um at most)
   * - ECO 2 (goals set before the first run)
     - 0 cells added, removed, moved or resized; spare gates as the proved
       patch; at most 100 nets rerouted; V5 to M9 unchanged
     - n/a
     - -
     - 0, 0, 0, 0; 17 spare gates for a 17-gate patch; 37 nets rerouted; masks
       changed M1 to M5 and V1 to V4 only

Release 1.1's figures come from run 2026-12-22-release (commit 40973a8),
release 1.2's from run 2026-12-22-1100-release (commit 092b61e) and release
1.3's from run 2026-12-23-r13-release (commit af4b85b). What differs for the
chip team, the spare cells and ECO 2 are in `Henna-CBC integration notes
<integration.rst>`__, section Release 1.3. Its views were built at that
commit by ``make views-r13``.

What changed for release 1.3
----------------------------

* One new layout of both levels, built at 909 ps with release 1.1's function
  and signed off with both grades' limits, each sign-off reading its own
  grade's constraints (``cbc_bank-base``, ``cbc_bank_1100-base``,
  ``henna_cbc-eco2``, ``henna_cbc_1100-eco2``). Each level is a drop-in for
  release 1.1. The partition's frozen table and the base top's (``make
  frozen-top-base``) find no change in pins, pin order or outline against
  release 1.1's final DEF.
* Spare groups at both levels (``flow/scripts/spare_place.tcl``), counted
  apart in every figure, with a check of the grid and its probe (``make
  check-spares``, ``make check-spares-probe``). At the top the groups keep out
  of the port and skid fences and the band's central column, so the grid aims
  at 22.5 um there and gives 21.4 um at most
  (`2026-12-22-r13-base <../runs/2026-12-22-r13-base.rst>`__).
* The base's synthesis reads the grade's constraints, which release 1.2's did
  not (it was built with no clock, as `Tools <../tools/README.rst>`__,
  section Synthesis, records), and keeps the draw table's input nets by name.
* ECO 2: a draw-end of an active draw is dropped and any other clears its
  tag's mask, so a duplicate draw-end from L1 marks no page (`Henna-CBC
  interface <interface.rst>`__, section Duplicate draw-ends, and review rows
  B1 to B3). The page-lifetime model has duplicate draw-ends (variant 8
  passes, 9 and 10 fail on the old table), the bench gains six cases in a
  patch of its own, and nine hand-made mutants of the ECO's lines are all
  caught (``make eco2-mutants``).
* ECO 2 is a metal-only change on the base top's routed database. Its
  17-gate patch was proved on the base's synthesized netlist before layout
  (``make eco2-equiv-netlist``, and ``make eco2-equiv-probe`` sees a patch
  without the active term fail) and sits on 17 spare gates, routed with every
  other net held. The first form gated each mask D pin, took 51 gates and
  missed 909 ps by 672 ps. The kept form gates each tag's shared hold select.
* The top's equivalence finding of release 1.2 is answered with its cause
  (`2026-12-22-r13-equiv <../runs/2026-12-22-r13-equiv.rst>`__). The RTL
  writes each read count as 16 conditional steps and synthesis builds one
  adder tree, so the check's bounded proof leaves bits 1 to 10 of every
  page's count. No synthesis setting closes it. An RTL form with two kept
  port sums does (0 points), but the base keeps release 1.1's RTL.
* CI runs in two lanes and adds the new configurations' lock and design
  checks, ECO 2's bench cases and the base partition's early sign-off.
  ``.ci/run`` in a clean clone of af4b85b with an empty HOME passed all 18
  steps in 11 minutes 34 seconds, the first of them beside the release run's
  last sign-off.

Open in release 1.3
-------------------

* The top's RTL comparison is not a full proof at either grade. 160 of 40,183
  compare points, bits 1 to 10 of every page's ``u_pages.read_count_q``, rest
  on 20,000 random cycles (the rtl check's note in run 2026-12-23-r13-release).
  The cause is the RTL's form, and the form that closes it changes the page
  tracker's sources, which the base keeps as release 1.1's
  (`2026-12-22-r13-equiv <../runs/2026-12-22-r13-equiv.rst>`__). The equiv
  check of the final netlist against synthesis has no open point.
* The sign-off's DRC runs on a sample of windows. Over the release run's whole
  sign-off and further draws of the same layouts (``--seed``, identical final
  DEFs on the development build), 489 of the top's 1,320 windows and 64 of
  the partition's 121 were drawn at least once, and every run passed.
* At the top every cell is within 21.4 um of a spare group, not 20 um. The
  groups keep out of the port and skid fences, and a grid dense enough for
  20 um (72 groups) cost 14 ps of routed setup. The spare-grid check holds the
  top to 22.5 um. Our check cannot see dont_touch in a DEF, so that the spare
  gates are held from repair rests on the insertion script and on the flow's
  own reports.
* ECO 2 gates each tag's shared hold select of the mask bits, not each mask
  bit's D pin as the plan first put it. The D-pin form missed 909 ps by
  672 ps (review row B3).
* The power of the shipped top with the 1.0 GHz limits (172.3 mW) counts each
  partition at its 909 ps figure (17.70 mW), since the sign-off takes the
  power of a partition from the run that judged its GDS. With the partition's
  1.0 GHz figure (16.13 mW) the block reads about 159.7 mW.
* Carried from earlier releases: the review draw's surviving mutant
  (``--seed 2``, the partitions' reset released early, caught by ``make
  xcheck``), which was not drawn again on release 1.3, the undefined stray
  beat for a page with a prefetch truly outstanding, the one undefined
  duplicate draw-end (after the done pulse of the tag's next draw), no ATPG,
  and the chip-level halo and spacing not checked. The scan chains are 2,950
  or 2,951 flops long, spare flops included.
* At af4b85b, releases 1.1 and 1.2 were still built from main. The release
  run rebuilt release 1.1's final DEFs byte for byte as before
  (f7a78383cb33, ce54b9f497f1, 3d8ec54d8a74). ``make signoff-1100`` was not
  rerun there, and its rules and synthesis settings were unchanged (the two
  new synthesis settings are off unless a make sets them).
* Release 1.2's synthesis read no clock, because its constraints source a
  file that synthesis refused. Release 1.2 stays as built and signed off, and
  the base reads the constraints.


Release 1.2: the 1.1 GHz grade
==============================

Release 1.2 is commit 092b61e: a second speed grade of release 1.1 at 909 ps
(1.1 GHz), a drop-in for it with the same function, pins, pin order, outline
and bumps, laid out anew at both levels. It is signed off. One ``make
signoff-1100 GRADE_SIGNOFF_FLAGS=--release`` from a clean clone of that
commit, with ``build/`` linked to an empty folder, built release 1.1 as the
frozen start (final DEFs byte for byte those of a build of release 1.1's
commit), built the grade at both levels and ran the whole sign-off of each
with the release bars. It ended in SIGNOFF PASS at ``cbc_bank_1100``
(30 checks) and ``henna_cbc_1100`` (31 checks), with every project script
passing, in 82 minutes. The run is recorded in
`2026-12-22-1100-release <../runs/2026-12-22-1100-release.rst>`__, and every
figure of the grade comes from it. Its figures stand beside release 1.1's and
1.3's in the targets table of release 1.3 above.

.. figure:: ../runs/2026-12-22-1100-top.png
   :width: 450

   Top level of the 1.1 GHz grade routed (run 2026-12-22-1100-release).

What differs for the chip team (clock tree arrival, power, currents per rail
and per bump, drop, views) is in `Henna-CBC integration notes
<integration.rst>`__, section Release 1.2. The grade's views were built at
that commit by ``make views-1100``.

What changed for release 1.2
----------------------------

* The grade's own constraints (``constraints/1100``: the period at 909 ps,
  port budgets of the partition and scan pins at half the period, south-edge
  budgets unchanged), flow configurations, design files (the twelve bench runs
  of release 1.1 with the clock at 909 ps) and sign-off configurations, each
  with a frozen table (pins, pin order, outline) against release 1.1's final
  DEF of that level. At that commit ``make bank-1100``, ``make top-1100``,
  ``make signoff-1100`` and ``make views-1100`` built them
  (``flow/grade_1100.mk``). The RTL is release 1.1's, with no grade patch.
* The first step timed release 1.1 at 909 ps by class
  (`2026-12-22-1100-start <../runs/2026-12-22-1100-start.rst>`__). The
  partition closed on a new layout at 909 ps, and the top with a repair aim of
  20 ps (`2026-12-22-1100-trials <../runs/2026-12-22-1100-trials.rst>`__).
  Both levels passed their whole sign-off on the development build
  (`2026-12-22-1100-signoff <../runs/2026-12-22-1100-signoff.rst>`__).
* Finding on release 1.1: the flat timing script read the constraints before
  the parasitics. It now reads them after. Release 1.1's flat hold is +2.8 ps
  (quoted as +2.4 ps before), and setup +38.3 ps is unchanged.
* The target script takes the clock-spread limit from the period that the
  flat run reads (45.5 ps at 909 ps), and ``make
  check-targets-spread-probe-1100`` sees it fail on a spread of 46 ps.
* The top's view check pairs each partition pin's hold path by its edge at
  the register's input. It had compared two different paths at one pin and
  read 11.0 ps where like with like reads 0.27 ps. On release 1.1's shipped
  top it reads at most 1.63 ps, on the grade's 1.90 ps, within the 2.0 ps that
  the chip carries.
* CI adds the grade configurations' lock and design checks and the early
  sign-off of both grade levels.

Open in release 1.2
-------------------

* Carried from release 1.1, unchanged by the grade (same RTL and bench): the
  surviving mutant of the sign-off's review draw ``--seed 2`` (the same
  mutant, the partitions' reset released early, survives that draw of
  ``henna_cbc_1100`` on the development build, where the mutants check still
  passes its bar, and the project's reset bench catches it), the undefined
  stray beat for a page with a prefetch truly outstanding, scan chains of
  2,931 or 2,932 flops, no ATPG, and the chip-level halo and spacing not
  checked (see release 1.1).
* Sign-off notes that stand as weaker checks at both grades' tops (run
  2026-12-22-1100-release and release 1.1's ``make signoff`` rerun there).
  The equivalence of the top is not a full proof (160 of 40,125 compare
  points, bits of ``u_pages.read_count_q``, rest on 20,000 random cycles), and
  the DRC deck runs on a sample of windows (264 of 1,320 at the top, 36 of 121
  at the partition) that ``--seed`` draws. See the release record.
* Release 1.1 stayed buildable and signed off from main at that commit.
  ``make signoff`` with the release bars, rerun on the development tree with
  092b61e's rules and sources, ended in SIGNOFF PASS at ``cbc_bank`` and
  ``henna_cbc-eco1`` with every step passing, and the clean release run of
  release 1.2 rebuilt release 1.1's final DEFs byte for byte as a build of
  40973a8 gives them. Neither was a clean ``make signoff`` of release 1.1
  itself.
* The grade's top reads the grade's partition views only. A mix of one
  grade's partition with the other's top was not built and is not supported.


Release 1.1
===========

Release 1.1 is commit 40973a8: release 1.0 with ECO 1, which drops fill beats
that answer no prefetch. It is signed off. One ``make signoff
BANK_SIGNOFF_FLAGS=--release ECO_SIGNOFF_FLAGS=--release`` from a clean clone
of that commit, with ``build/`` linked to an empty folder, rebuilt the
partition and release 1.0's top from the RTL and the ECO from release 1.0's
routed top, and ran the whole sign-off of each level with the release bars.
It ended in SIGNOFF PASS at ``cbc_bank`` (29 checks) and at the shipped top
``henna_cbc`` (configuration ``henna_cbc-eco1``, 31 checks), with every
project script passing, in 61 minutes. The run is recorded in
`2026-12-22-release <../runs/2026-12-22-release.rst>`__, and every figure
below comes from it. The ECO itself is recorded in
`2026-12-22-eco1 <../runs/2026-12-22-eco1.rst>`__.

.. list-table:: Targets of release 1.1 (run 2026-12-22-release, commit 40973a8)
   :header-rows: 1
   :widths: 28 32 40

   * - target
     - specification
     - measured
   * - setup at SS, 1.0 GHz, 30 ps uncertainty, 5% OCV
     - slack >= 0
     - partition +68.4 ps, top +49.1 ps (sign-off); flat across both levels
       +38.3 ps
   * - hold at FF, 8 ps uncertainty
     - slack >= 0
     - partition +9.0 ps, top +9.1 ps (sign-off); flat +2.8 ps (+2.4 before
       the flat script read the parasitics first; run 2026-12-22-1100-start)
   * - scan shift at 100 MHz, full scan
     - timed in mode ``shift``; every chain shifts
     - both levels meet setup and hold in shift; both partition chains and all
       16 top chains shift a random pattern
   * - south-edge budgets (request in 400, return out 400, fill in 450,
       prefetch out 500 ps)
     - slack >= 0 with these budgets
     - met within the top's setup and hold above
   * - read latency, equal for all banks
     - at most 8 cycles, spread 0
     - 8 and 8 cycles (bench ``+test=latency``)
   * - throughput in the sustained workload
     - 8 reads and 32 bytes of fill per cycle (goals 7.6 and 30.4)
     - 8.000 reads and 31.787 bytes per cycle (bench ``+test=workload``), the
       same with strays in the fill (``stray_traffic``)
   * - stray fill beats (release 1.1)
     - a beat for a page with no prefetch outstanding is dropped
     - 548 of 548 strays dropped in the bench's six stray cases; all six fail
       on release 1.0's RTL
   * - static IR drop, 3.5 mW per SRAM
     - 3% per rail: 0.5% partition, 2.5% top
     - partition 0.19% VDD, 0.18% VSS; top 1.18% VDD, 1.63% VSS
   * - power, typical corner, sustained workload
     - reported
     - top 155.7 mW, 127.4 mW of it in the partitions (15.9 mW each, 12.7 mW
       of that in the SRAMs)
   * - partition utilization at start
     - 54%
     - 54.0% (98.55 um square core, 100.71 um die)
   * - die area (outlines fixed at RTL freeze)
     - at most 10,143 and 128,334 um2
     - 10,143 and 128,334 um2
   * - channels between partitions
     - at most 12 um
     - 11.61 um
   * - routing layers
     - partition M1 to M6, top M1 to M7, power M8 and M9
     - as specified
   * - SLVT share
     - at most 28% of cells
     - partition 1 of 15,428 cells, top 8.8% (5,657 of 64,397)
   * - clock at port registers across levels
     - within 5% of the period of the mean
     - within 28.4 ps of the mean at SS and 19.8 ps at FF (flat timing)
   * - DRC, LVS, router
     - no class of error beyond a stock block's
     - no violation at either level; LVS passes at both; 0 router violations
   * - ECO 1 on release 1.0's top (goals set before the first run)
     - pins, pin order, outline, placement and clock tree unchanged; at most
       600 cells added, 150 removed, 0 resized, 0 moved, 2,000 nets rerouted
     - all unchanged; 367 added, 0 removed, 0 resized, 0 moved, 1,235 nets
       rerouted
   * - cells
     - ceilings 22,400 and 62,000 synthesized; about 186,000 placed in all
     - synthesized 11,180 per partition and 30,519 at the top (patched
       synthesis); placed 16,550 per partition and 67,879 at the top, 200,279
       in all with taps (187,821 without the 12,458 taps)

The sign-off's size check prints the locked ceiling as "planned". The planned
sizes themselves are about 11,200 and 31,000 cells.

What changed since release 1.0
------------------------------

* ECO 1: a fill beat whose page has no prefetch outstanding is dropped at the
  FIFO head instead of being written. In release 1.0 such a beat could
  overwrite a draw's constants and lose the page until the next reset. The
  rule is in `Henna-CBC interface <interface.rst>`__, section Stray fill
  beats, and the review rows E1 to E4 are in `Henna-CBC design review
  <design_review.rst>`__. Pins, outline, latency, throughput, reset and scan
  are unchanged.
* The change was made as an ECO on release 1.0's routed top, which that
  commit's make still rebuilt unchanged. The RTL and bench changes were
  patches in ``eco/``, the netlist patch was proved on release 1.0's
  synthesized netlist before any layout, and the layout holds every released
  cell: 367 cells added, none resized, moved or removed, 1,235 nets rerouted
  (`2026-12-22-eco1 <../runs/2026-12-22-eco1.rst>`__).
* The page-lifetime model has stray beats and the tracker's late counts
  (`Model checking <model_checking.rst>`__), and the bench has six stray
  cases, which fail on release 1.0's RTL and pass on 1.1's.
* The partition's FF view is up to 1.64 ps optimistic on hold into the top's
  registers, so the chip adds 2.0 ps there, and the hand-off comparison checks
  that class (`Henna-CBC hand-off views <views.rst>`__). The routed reports
  give insertion delay and skew at TT, and the bump feed is a generated file
  of its own (``signoff/henna_cbc_bumps.toml``).

Closed in release 1.1
---------------------

* Specification, interface, review table (R1 to R8, S1 to S4, P1 to P6 and
  the ECO's E1 to E4) and integration notes.
* Full RTL of both levels, frozen, and the self-checking bench, with the
  ECO's RTL and bench patches. Twelve sign-off runs pass on release 1.1's
  RTL, with the coverage and mutant bars met.
* Both levels from RTL to GDS, the ECO on release 1.0's routed top, and whole
  sign-off of the partition and the shipped top.
* The project's own checks on the shipped top: scan shift of both levels, the
  four-state reset simulation on the patched RTL, flat timing in both modes,
  pin order, floorplan, stacked vias, scan chains and targets.
* Hand-off views of the partition and the shipped top (``make views`` at that
  commit).

Open in release 1.1
-------------------

* One mutant of the sign-off's review draw (``--seed 2``), which releases the
  partitions' reset three edges early, survives there. The sign-off's bench
  may look only at the ports, and no port shows it. The project's own reset
  bench (``make xcheck``) checks the release edge and fails on that mutant.
* A stray beat for a page that has a prefetch truly outstanding stays
  undefined, as the interface states, and the bench does not send one.
* Closed after the release: the flat timing script read the constraints
  before the parasitics. It now reads them after, and release 1.1's flat
  figures from it are +38.3 ps setup and +2.8 ps hold (run
  2026-12-22-1100-start).
* The 16 scan chains are 2,931 or 2,932 flops long, against about 2,000 in
  the plan. The plan records this.
* No ATPG has been run, so there are no test patterns and no fault coverage.
* The chip-level halo and spacing along the block's edges are not checked.


Release 1.0
===========

Release 1.0 is commit c509c18, both levels at 1.0 GHz from the RTL. It is
signed off. One ``make signoff BANK_SIGNOFF_FLAGS=--release
TOP_SIGNOFF_FLAGS=--release`` from a clean clone of that commit, with
``build/`` linked to an empty folder, took 59 min 40 s and ended in SIGNOFF
PASS at ``cbc_bank`` (29 checks) and ``henna_cbc`` (30 checks), with all 11
of its steps passing. The run is recorded in
`2026-12-21-release <../runs/2026-12-21-release.rst>`__, and the figures below
come from it. Release 1.1 keeps its partition and puts ECO 1 on its top, and
the figures of the two tops are compared in `Henna-CBC integration notes
<integration.rst>`__, section Release 1.1.

.. list-table:: Figures of release 1.0 (run 2026-12-21-release, commit c509c18)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``cbc_bank``
     - ``henna_cbc``
   * - setup at SS, ``func``
     - +68.4 ps
     - +50.4 ps
   * - hold at FF, ``func``
     - +9.0 ps
     - +8.2 ps
   * - flat timing across both levels, setup at SS and hold at FF
     - n/a
     - +39.4 ps and +2.3 ps (the flat script then read the constraints
       before the parasitics, see release 1.2)
   * - static drop, VDD and VSS (limit)
     - 0.19%, 0.18% (0.5%)
     - 1.18%, 1.63% (2.5%)
   * - power, TT, sustained workload
     - 15.9 mW
     - 155.6 mW
   * - synthesized cells (ceiling)
     - 11,183 (22,400)
     - 31,015 (62,000)
   * - placed cells without fillers, with taps
     - 16,550
     - 67,512
   * - die area (goal)
     - 10,143 um2
     - 128,334 um2
   * - DRC violations, router violations
     - 0, 0
     - 0, 0

The eight partitions and the top hold 199,912 placed cells, 187,454 without
their 12,458 taps, against the statement of work's 186,000. Open at release:
the review draw's surviving mutant (``--seed 2``, caught by the project's own
reset bench), the chip-level halo and spacing, and ATPG.

Rebuilding releases 1.0 to 1.3: commands and times
==================================================

Each earlier release is rebuilt from its own release commit, with the make
rules, scripts, configurations and thread counts that it was signed off with.
``make release-R`` (R is 1.0, 1.1, 1.2 or 1.3) checks out that commit as a git
worktree in ``build/releases/R/src``, links its ``build/`` to the folder
``build/releases/R/build`` beside it, and runs the build part of the release's
release run there: its layouts and hand-off views, with no sign-off. ``make
release-R-signoff`` runs the whole release run as the release's record gives
it. The rules are in ``flow/releases.mk``, which uses only git, make and the
shell and reads nothing of main's flow, so it works from a Makefile that has
none of the earlier releases' includes.

.. list-table::
   :header-rows: 1
   :widths: 7 10 20 27 22 14

   * - release
     - commit
     - record
     - ``make release-R`` runs in the release's tree
     - ``make release-R-signoff`` runs in the release's tree
     - run time of the release run (record)
   * - 1.0
     - c509c18
     - ``runs/2026-12-21-release.rst``
     - ``make final-bank``, ``make final-top``, ``make views``
     - ``make signoff BANK_SIGNOFF_FLAGS=--release TOP_SIGNOFF_FLAGS=--release``,
       ``make views``, ``make picture-bank picture-top-routed``, then
       ``signoff run signoff/cbc_bank.toml -j 8 --release`` and
       ``signoff run signoff/henna_cbc.toml -j 8 --release``
     - ``make signoff`` 59 min 40 s, the two sign-offs after it 7 min 0 s
       and 32 min 17 s (views and pictures not timed)
   * - 1.1
     - 40973a8
     - ``runs/2026-12-22-release.rst``
     - ``make final-bank``, ``make views``
     - ``make signoff BANK_SIGNOFF_FLAGS=--release ECO_SIGNOFF_FLAGS=--release``,
       then ``signoff run signoff/cbc_bank.toml -j 8 --release --out
       build/release-bank``
     - ``make signoff`` 61 min 8 s, the partition's sign-off after it
       7 min 0 s
   * - 1.2
     - 092b61e
     - ``runs/2026-12-22-1100-release.rst``
     - ``make final-bank``, ``make eco-top``, ``make top-1100``,
       ``make views-1100``
     - ``make signoff-1100 GRADE_SIGNOFF_FLAGS=--release``
     - 81 min 35 s
   * - 1.3
     - af4b85b
     - ``runs/2026-12-23-r13-release.rst``
     - ``make eco-sources eco2-sources``, ``make final-bank``,
       ``make eco-top``, ``make top-base``, ``make eco2-layout``,
       ``make views-r13``
     - ``make signoff-r13 R13_SIGNOFF_FLAGS=--release``
     - 2 h 12 min (two lanes side by side)

Releases 1.2 and 1.3 are judged against release 1.1's final databases, so
their builds make release 1.1's partition and top in their own tree as well
(``final-bank`` and ``eco-top``). Release 1.0's top is built on the way to
release 1.1's, as the ECO's start. Every make step is a call of its own, as
the release runs' step script made them. A single call of af4b85b's make for
``top-base`` and ``eco2-layout`` together does not work, because the rule of
``eco2-layout`` reads the base top's database, which only the make that
``top-base`` starts writes.

Threads
-------

The release's make gets none of the command-line variables of the make that
calls it, so ``THREADS=N`` given to main's make does not reach it. Its own
``tools/flow.mk`` pins ``THREADS := 4`` for every synthesis and layout step in
all four releases, as in their release runs, and the layouts are repeatable
only at the thread count that made them. A whole sign-off takes ``-j 8`` as
the release's rules set it, and release 1.3's release run has its builds and
then its sign-offs and checks in two lanes side by side.

A release run in its worktree finds the lock as the sign-off command finds it
for any tree; no release run was started from a worktree under ``build/``, so
whether its lock check finds the lock there is not known.

A dry run (``make -n release-R``) makes the worktree, because only the
release's own make can list its commands. For release 1.3 and
``r13-finals`` the listing stops at ``eco2-layout`` while the base top is not
built, for the reason above. The dry run of a release run lists only the
calls of the release's step script, which starts a make of its own for each
step.

Release 1.3's final databases
-----------------------------

The next stepping starts from release 1.3's shipped layout. ``make
r13-finals`` rebuilds only what the two final DEFs need from af4b85b: the
patched sources, ``top-base`` (the base partition with its views, then the
base top) and ``eco2-layout`` (ECO 2's synthesis, its proof on the base's
netlist, and the metal-only layout with the shipped top's views). It then
compares the sha256 of both DEFs with the ones in
``flow/release_13_finals.sha256``, which are those of release 1.3's release
run, and prints one line for each DEF. A DEF that is missing or differs fails
the target. ``make r13-finals-check`` runs the comparison alone, and ``make
r13-finals-probe`` shows it failing on a changed sum and on a missing DEF.

.. list-table::
   :header-rows: 1
   :widths: 30 42 28

   * - final DEF (in release 1.3's tree)
     - sha256
     - make variable (path from the project's root)
   * - ``build/r13/flow-bank/final.def``, base partition
     - ``5edb95f2da77c0f25a34fd200fd932eebc6548158bbfffa8df41457ade168b87``
     - ``R13_BANK_FINAL_DEF``
   * - ``build/r13/eco2/henna_cbc_final.def``, shipped top (base with ECO 2)
     - ``a2fafc46e530025bf65ad22dc93cf695c7284ac46d90d6a81ed698abebac1b3d``
     - ``R13_TOP_FINAL_DEF``

The record of the release run gives the first 12 digits of each, which these
sums start with. ``R13_BANK_VIEWS`` names the base partition's views folder
(``build/releases/1.3/build/r13/flow-bank/views``), which a top that places
release 1.3's partition reads. The three variables are exported for the
other includes.

What was run
------------

``make -f flow/releases.mk r13-finals THREADS=4`` ran from an empty
``build/releases`` folder on 2026-12-23 from 06:30:37 to 06:47:57 (17 min
20 s wall, 1,932 s user time, 6.0 GB largest resident set, under
``/usr/bin/time -v``), with every synthesis and layout step at 4 threads and ECO 2's proof at
``-j 4``, as in release 1.3's release run. Both DEFs came out byte for byte as
released::

  PASS build/releases/1.3/build/r13/flow-bank/final.def: sha256 5edb95f2da77c0f25a34fd200fd932eebc6548158bbfffa8df41457ade168b87 as released
  PASS build/releases/1.3/build/r13/eco2/henna_cbc_final.def: sha256 a2fafc46e530025bf65ad22dc93cf695c7284ac46d90d6a81ed698abebac1b3d as released

The base top's final DEF matched the release run's too (0f5176c09e69), and so
did every view in release 1.3's manifest that this build writes, except the two
GDS files, which differ only in the dates of their library and structure
records. Nothing of release 1.1's build was needed. The base partition took
about 2 minutes with its views, the base top 8.5 minutes with its views and
pictures, and ECO 2 about 7 minutes, 6 of them for the shipped top's views,
routed timing and the mask comparison. The build takes 5.4 GB. A second
``make r13-finals`` on the built tree took 3 min 44 s, since af4b85b's
``eco2-layout`` compares the masks of both GDS files on every call.
``make r13-finals-probe`` then failed the check on the changed sum and on the
missing DEF, as it must.

The dry run (``make -n``) of every ``release-R`` target and of
``release-1.0-signoff`` listed the release's own layout steps, each at 4
threads, also with ``THREADS=8`` given to the calling make. The dry runs of
the other release runs listed their step script's call and their sign-off
commands. None of ``release-1.0`` to
``release-1.3`` was built here and no release run or sign-off was started, so
their build times are not known beyond the release runs' records.
