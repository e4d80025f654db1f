=============================
Henna-CBC integration notes
=============================

Henna-CBC is delivered as one hard block, ``henna_cbc``, which is placed once
in every shader core with its south edge against the operand-collector and L1
strip. It holds eight copies of the partition ``cbc_bank`` in two rows around
a crossbar band, and each partition holds two SRAM macros, sixteen in all.
All 1,573 signal pins leave the south edge. The block has one clock, ``clk``,
at 1.0 GHz, and one synchronous reset, ``rst_n``. What is seen at the ports is
specified in *Henna-CBC interface*, and the sizes are derived in *Henna-CBC
plan*.

The layout described here is that of run 2026-12-21-release (release 1.0),
which built both levels from a clean checkout. Release 1.1 is that layout with
ECO 1, and the next section says what it changes. Release 1.2 is the same
block laid out anew as a 1.1 GHz grade, and the section after that says what
differs for the chip. Release 1.3 is one new layout for both grades, with
spare cells and ECO 2, in the section after that. Release 1.4, a second
stepping of release 1.3 with new base layers, SRAM clock gates and power
recovery, follows it, with the way a metal fix would be made on it. Release
1.5, one layout for a 1.0, a 1.1 and a 1.2 GHz part, follows that.


Release 1.1
===========

Release 1.1 adds one rule at the fill interface: a fill beat whose page has no
prefetch outstanding is dropped at the FIFO head instead of being written
(*Henna-CBC interface*, section Stray fill beats). It was made as an ECO on
release 1.0's routed top, and the partition is unchanged. For the chip team
nothing else changes. The pins, their order and shapes, the outline, the
supply pins and bump map, the clock tree and every timing budget are as in
release 1.0, and the abstract ``henna_cbc.lef`` is the same file line for
line. The budget files by corner state a mean clock arrival at the port
registers 0.1 to 0.2 ps later than release 1.0's.

.. list-table:: Figures of the top that moved (runs 2026-12-21-release and 2026-12-22-release)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.0
     - Release 1.1
   * - cells placed in the top (taps included)
     - 67,512
     - 67,879 (367 added, none resized, moved or removed)
   * - setup at SS, top's sign-off
     - +50.4 ps
     - +49.1 ps
   * - hold at FF, top's sign-off
     - +8.2 ps
     - +9.1 ps
   * - flat timing across both levels, setup at SS and hold at FF
     - +39.4 ps and +2.3 ps
     - +38.3 ps and +2.8 ps (+2.4 before the flat script read the parasitics first; run 2026-12-22-1100-start)
   * - static drop, VDD and VSS
     - 1.18% and 1.63%
     - 1.18% and 1.63%
   * - power at TT in the workload
     - 155.6 mW
     - 155.7 mW

The remaining sections hold for both releases where they give no release.


Release 1.2: the 1.1 GHz grade
==============================

Release 1.2 is a second speed grade of release 1.1 for a 1.1 GHz part: ``clk``
at 909 ps in operation. It has release 1.1's function, stray-beat rule
included, and is a drop-in for it: the pins, their shapes and order, the
outline, the supply pins and the bump map are those of release 1.1 at both
levels (each grade level's sign-off compares its final DEF with release
1.1's and finds no change), and the block is placed, fed and clocked as the
sections below say. Both levels were laid out anew for the shorter period in
``build/g1100``; nothing of release 1.1's layout is reused, so every timing
view, netlist, parasitics file and GDS differs, and the chip must take the
grade's views (``make views-1100``, listed in *Hand-off views*) for a 1.1 GHz
part.

The south-edge budgets are unchanged in picoseconds (400, 450 and 500 ps
outside, as tabled under Timing), so the strip keeps its timing; only the
scan pins' budget in ``func``, which carries no data, follows the period at
half of it (454.5 ps). Shift runs at 100 MHz as before. The budgets count
from the mean clock arrival at the port registers, which is earlier in the
grade, so the strip's facing registers should be clocked that much earlier
(table below), or the difference comes out of the budget.

.. list-table:: Figures that differ between the grades (runs 2026-12-22-release and 2026-12-22-1100-release; budget files of each grade's views)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.1 (1.0 GHz)
     - Release 1.2 (1.1 GHz)
   * - period of ``clk`` in ``func``
     - 1,000 ps
     - 909 ps
   * - setup at SS / hold at FF, top's sign-off
     - +49.1 / +9.1 ps
     - +32.0 / +11.5 ps
   * - setup at SS / hold at FF, partition's sign-off
     - +68.4 / +9.0 ps
     - +66.8 / +9.6 ps
   * - flat timing across both levels, setup at SS / hold at FF
     - +38.3 / +2.8 ps
     - +12.3 / +10.6 ps
   * - mean clock arrival at the port registers, SS / FF (budget files)
     - 436.0 / 250.3 ps
     - 412.7 / 237.6 ps
   * - spread of that arrival at the port registers, SS / FF
     - 34.9 / 19.7 ps
     - 32.3 / 26.9 ps
   * - power at TT in the workload, whole block
     - 155.7 mW
     - 170.1 mW
   * - power of one partition
     - 15.92 mW, 12.70 mW of it in the two SRAMs
     - 17.16 mW, 13.94 mW of it in the two SRAMs
   * - current a rail at 0.70 V, whole block
     - about 222 mA
     - about 243 mA
   * - current a rail, one partition
     - 22.7 mA
     - 24.5 mA
   * - current of one bump, on average (77 a rail)
     - about 2.9 mA
     - about 3.2 mA
   * - static drop, VDD / VSS (limit 2.5% in the top)
     - 1.18% / 1.63%
     - 1.28% / 1.76%
   * - static drop in a partition, VDD / VSS (limit 0.5%)
     - 0.19% / 0.18%
     - 0.20% / 0.20%
   * - SRAM power in the limits
     - 3.5 mW per active macro
     - 3.85 mW per active macro

The power grows with the clock, as the design's switching does; the bumps,
straps and drop limits are unchanged, and the drop stays inside the top's
2.5%. The partition's views of the grade are timed at 909 ps from the grade's
partition; only the grade's top reads them. The hold margin that the chip
carries on paths from a partition output into a register of the top, where it
reads the partitions by their views, stays 2.0 ps (see Timing): on the
grade's top the partition's FF view is at most 1.90 ps optimistic on those
paths, against 1.63 ps on release 1.1's, and the least hold slack of the
whole block in flat timing is +10.6 ps (run 2026-12-22-1100-release).


Release 1.3: one layout for both grades
=======================================

Release 1.3 is one new layout of both levels that serves both speed grades:
it is built at 909 ps and signed off with the 1.0 GHz limits and with the
1.1 GHz limits, each sign-off reading its own grade's constraints. It has
release 1.1's function with ECO 2 (duplicate draw-ends, below), and it is a
drop-in for release 1.1 and release 1.2: the pins, their shapes and order,
the outline, the supply pins and the bump map are unchanged at both levels
(the partition's sign-off and ``make frozen-top-base`` compare each level's
final DEF with release 1.1's and find no change). The chip takes one set of
GDS, abstracts, netlists, parasitics and Liberty views for both grades, and
the constraints by mode and port budget files of its grade (*Hand-off views*).
The budgets count from the mean clock arrival at the port registers, which
differs from release 1.1's and 1.2's (table below).

.. list-table:: Figures of release 1.3 at each grade's limits (run 2026-12-23-r13-release)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 1.0 GHz limits
     - 1.1 GHz limits
   * - period of ``clk`` in ``func``
     - 1,000 ps
     - 909 ps
   * - setup at SS / hold at FF, shipped top's sign-off
     - +118.6 / +9.5 ps
     - +28.4 / +9.5 ps
   * - setup at SS / hold at FF, partition's sign-off
     - +160.9 / +9.7 ps
     - +69.9 / +9.7 ps
   * - flat timing across both levels, setup at SS / hold at FF
     - +58.7 / +9.5 ps
     - +13.2 / +9.5 ps
   * - mean clock arrival at the port registers, SS / FF (budget files)
     - 445.9 / 259.0 ps
     - 445.9 / 259.0 ps
   * - spread of that arrival at the port registers, SS / FF
     - 23.6 / 15.9 ps
     - 23.6 / 15.9 ps
   * - power at TT in the workload, whole block
     - 172.3 mW (each partition counted at 17.70 mW; about 159.7 mW at 16.13 mW)
     - 175.3 mW
   * - power of one partition
     - 16.13 mW, 12.70 mW of it in the two SRAMs
     - 17.70 mW, 13.94 mW of it in the two SRAMs
   * - current a rail at 0.70 V, whole block
     - about 228 mA (from 159.7 mW)
     - about 250 mA
   * - current a rail, one partition
     - 23.0 mA
     - 25.3 mA
   * - static drop, VDD / VSS (limit 2.5% in the top)
     - 1.32% / 1.81%
     - 1.32% / 1.81%
   * - static drop in a partition, VDD / VSS (limit 0.5%)
     - 0.19% / 0.19%
     - 0.21% / 0.21%

The mean clock arrival at the port registers is that of one layout and so
the same at both grades; it is 33 ps later at SS than release 1.2's, so the
strip's facing registers of a 1.1 GHz part move by that much against release
1.2. The top's power at the 1.0 GHz limits counts each partition at its
figure at 909 ps (17.70 mW), since the sign-off takes a partition's power from
the partition run that judged its GDS, and that was the 1.1 GHz run; the
currents of the 1.0 GHz column are taken from the partition's own 1.0 GHz
figure (16.13 mW), about 159.7 mW for the block. The bumps, straps and drop
limits are those of release 1.1, and the drop stays inside the top's 2.5% at
both grades.

Spare cells
-----------

Both levels carry groups of spare cells for metal-only fixes. Each group
holds 13 cells in two rows, all placed FIRM and kept out of the macro halos,
the port and skid fences and, at the top, the band's central column over the
channel where the clock enters.

.. list-table:: Content of a spare group (instance ``spare_gNN_NAME``)
   :header-rows: 1
   :widths: 24 36 40

   * - Names
     - Cell
     - Connections in the base
   * - ``flop_1``, ``flop_2``
     - ``SDFHx1_ASAP7_75t_L``
     - D on the group's tie, SE on ``scan_en``, CLK on the ungated clock's
       tree, SI and QN in a scan chain by place
   * - ``inv_1``, ``inv_2``
     - ``INVx2_ASAP7_75t_L``
     - inputs on the tie, output open
   * - ``nand2_1``, ``nand2_2``
     - ``NAND2x1_ASAP7_75t_L``
     - as above
   * - ``nor2_1``, ``aoi21_1``, ``oai21_1``, ``aoi22_1``
     - ``NOR2x1``, ``AOI21x1``, ``OAI21x1``, ``AOI22x1`` (LVT)
     - as above
   * - ``xor2_1``, ``buf_1``
     - ``XOR2x2_ASAP7_75t_L``, ``BUFx4_ASAP7_75t_L``
     - as above
   * - ``tie``
     - ``TIELOx1_ASAP7_75t_L``
     - drives the group's net ``spare_gNN_low``

.. list-table:: Spare grid
   :header-rows: 1
   :widths: 28 36 36

   * - Level
     - ``cbc_bank``
     - ``henna_cbc``
   * - groups and cells
     - 13 groups, 169 cells (1.05% of the placed cells)
     - 46 groups, 598 cells (0.91%), of which 17 gates used by ECO 2
   * - grid
     - 4 groups along the south rows, 3 rows of 3 in the central column
       between the SRAMs
     - 3 rows across the band: 18 groups at 24.3 um, 14 and 14 at 31.3 um
   * - largest distance from a cell to a group's centre
     - 17.3 um
     - 21.4 um (the south rows lie at least 18.8 um below a group)

A metal fix takes a gate by moving its inputs off the group's tie net onto the
nets that it needs and connecting its output, with every cell left in place;
the other gates of the group stay tied. A taken flop keeps its chain
connections (SI from the chain, QN feeding the next SI) and its clock; its D
moves from the tie to the new logic, and since QN is its only output, the
logic reads it inverted. Gates and tie cells are marked dont_touch in the
database so that no repair moves or resizes them. Spare cells are counted
apart from the design's cells in every figure of these notes and the README.

ECO 2: duplicate draw-ends
--------------------------

ECO 2 gives a duplicate draw-end from L1 a defined outcome (*Henna-CBC
interface*, section Duplicate draw-ends); legal traffic, pins, latency,
throughput, reset and scan are unchanged. It was made on the base top's
routed database as a metal-only change on 17 spare gates in three groups of
the band: no cell was added, removed, moved or resized, 37 nets were routed
again, and the masks M1 to M5 and V1 to V4 changed while V5 to M9 and every
base layer stayed as they were. The partition is unchanged.

The scan chains of release 1.3 hold the spare flops. Each partition chain has
2,175 flops, and each top chain 775 or 776 top flops, a lockup latch and one
partition chain, 2,950 or 2,951 flops in all; a chain of odd length returns
the inverse of the bit shifted in.


Release 1.4: a second stepping
==============================

Release 1.4 is a second stepping of release 1.3 with new base layers. It has
release 1.3's function, ECO 1 and ECO 2 included, and it is a drop-in for
release 1.3 at both levels. The pins, their shapes and order, the outline,
the supply pins and the bump map are those of release 1.3, and each level's
sign-off compares its final DEF with release 1.3's: 0 changes in pins, pin
order and outline at both levels (run 2026-12-23-r14-release). Like release
1.3 it is one layout for both grades, built at 909 ps and signed off with the
1.0 GHz and the 1.1 GHz limits, each sign-off reading its own grade's
constraints. Every layer is new, so every view differs from release 1.3's,
and the chip takes release 1.4's views (*Hand-off views*) with the
constraints by mode and port budget files of its grade.

What differs for the chip team is the power, and with it the currents and the
drop, the clock arrival at the port registers, which comes from a new clock
tree, and the SRAM clock gates inside the partition. The figures of release
1.4 come from its release run, run 2026-12-23-r14-release (commit 08d63b6).

.. list-table:: Figures of release 1.4 against release 1.3 (runs 2026-12-23-r13-release and 2026-12-23-r14-release)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3, 1.0 / 1.1 GHz limits
     - Release 1.4, 1.0 / 1.1 GHz limits
   * - period of ``clk`` in ``func``
     - 1,000 / 909 ps
     - 1,000 / 909 ps
   * - setup at SS / hold at FF, top's sign-off
     - +118.6 / +9.5 ps and +28.4 / +9.5 ps
     - +77.4 / +15.5 ps and +25.7 / +15.5 ps
   * - setup at SS / hold at FF, partition's sign-off
     - +160.9 / +9.7 ps and +69.9 / +9.7 ps
     - +141.9 / +7.5 ps and +50.9 / +7.5 ps
   * - flat timing across both levels, setup at SS / hold at FF
     - +58.7 / +9.5 ps and +13.2 / +9.5 ps
     - +68.9 / +8.3 ps and +23.4 / +8.3 ps
   * - mean clock arrival at the port registers, SS / FF (budget files)
     - 445.9 / 259.0 ps at both grades
     - 430.8 / 247.1 ps at both grades
   * - spread of that arrival at the port registers, SS / FF
     - 23.6 / 15.9 ps at both grades
     - 23.9 / 15.5 ps at both grades
   * - clock arrival at an SRAM's clock pin inside the partition, SS / FF (even / odd macro, run 2026-12-23-r14-gate)
     - 257.5 / 244.4 and 144.0 / 139.7 ps
     - 242.6 / 236.6 and 134.7 / 134.5 ps
   * - power at TT in the workload, whole block
     - 172.3 mW (about 159.7 mW with each partition at 16.13 mW) / 175.3 mW
     - 136.5 mW (about 126.8 mW with each partition at 12.44 mW) / 139.2 mW
   * - power of one partition
     - 16.13 / 17.70 mW
     - 12.44 / 13.65 mW (goals 14.5 / 15.9 mW)
   * - power of the top's own logic, outside the partitions
     - 30.7 / 33.7 mW
     - 27.31 / 30.00 mW (goals 27.6 / 30.3 mW)
   * - current a rail at 0.70 V, whole block
     - about 228 mA (from 159.7 mW) / about 250 mA
     - about 181 mA (from 126.8 mW) / about 199 mA
   * - current a rail, one partition
     - 23.0 / 25.3 mA
     - 17.8 / 19.5 mA
   * - static drop, VDD / VSS (limit 2.5% in the top)
     - 1.32% / 1.81% at both grades
     - 1.02% / 1.40% at both grades
   * - static drop in a partition, VDD / VSS (limit 0.5%)
     - 0.19% / 0.19% and 0.21% / 0.21%
     - 0.23% / 0.19% and 0.25% / 0.21%

The top's power at the 1.0 GHz limits counts each partition at the figure of
the partition run that judged its GDS, as in release 1.3, so the currents of
the 1.0 GHz column are best taken from the partition's own 1.0 GHz figure and
the top's own power. The bumps, straps and drop limits are those of release
1.1. The budgets count from the mean clock arrival at the port registers, so
the strip's facing registers follow that arrival once it is measured. The
power and the drop rest on the SRAM's typical-only model and are estimates.

SRAM clock gates
----------------

Each of the 16 SRAMs is clocked through a clock gate of its own inside its
partition, a ``cbc_clock_gate`` built on an ICG of about x4, which the clock
tree hangs on a copy of a leaf buffer in place of the macro. The gate opens
in every cycle in which its sub-bank may be read or written and may open in
others, and ``scan_en`` forces it open, as it does every other clock gate.
Nothing changes at the ports. The block's current follows the traffic more
closely than before, because a macro whose sub-bank is idle no longer draws
the power of its clock pin, about 2.7 mW a macro at 1.0 GHz in the kit's
model. The power figures above are those of the sign-off's power workload,
in whose window the even macro's gate is open in about 42% of the cycles and
the odd macro's in about 32% (run 2026-12-23-r14-gate). In shift every gate is
open. The SRAMs are still on no
scan chain, and the block still has no memory self-test.

Spare cells of release 1.4
--------------------------

Release 1.4 carries spare groups at both levels by the scheme of release 1.3:
groups of 13 cells with the content given in that section, on a grid over the
standard-cell area, placed FIRM and kept out of the macro halos, the port and
skid fences and the band's central column. Spare cells are counted apart from
the design's cells in every figure.

.. list-table:: Spare grid of release 1.4 (run 2026-12-23-r14-release)
   :header-rows: 1
   :widths: 28 36 36

   * - Level
     - ``cbc_bank``
     - ``henna_cbc``
   * - groups and cells
     - 13 groups, 169 cells
     - 46 groups, 598 cells
   * - largest distance from a cell to a group's centre
     - 17.11 um
     - 21.54 um (limit 22.5 um)

A metal fix on release 1.4
--------------------------

No metal fix has been made on release 1.4, and the steps below have not been
tried on it. A fix would take the form of ECO 2: a netlist patch computed on
release 1.4's synthesized netlist and proved equal to the patched RTL before
layout, mapped onto spare gates near its logic, and routed with every other
net held, under sign-off configurations of its own with a frozen table
against release 1.4's final database. The RTL change and any bench change
are patches applied to a copy of the sources, as ECO 2's were. The top's
synthesis keeps the draw table's input nets by name, as release 1.3's base
did, and a patch elsewhere can tap only nets that exist in the routed
database.

ECO 2's scripts are not on main. They stay in release 1.3's commit af4b85b.

.. list-table:: ECO 2's scripts in commit af4b85b
   :header-rows: 1
   :widths: 36 64

   * - File
     - Work
   * - ``eco/eco2_layout.mk``
     - make rules of the patch, its proof before layout and its probe, the
       layout, the splice, the mask comparison and the sign-off of the top
   * - ``eco/eco2.mk``
     - patched copies of the RTL and the bench, their simulations and the
       hand-made mutants
   * - ``scripts/eco2_patch.py``
     - ECO 2's patch from the synthesized netlist, built from spare gates. It
       imports the netlist reader of ``scripts/eco_patch.py``
   * - ``eco/eco2_edit_netlist.tcl``, ``eco/eco2_apply_patch.tcl``
     - the patch on the synthesized netlist, for the proof, and on a loaded
       database
   * - ``eco/eco2_layout.tcl``
     - mapping of the patch onto spare gates and reconnection on the routed
       database
   * - ``eco/eco2_route.tcl``
     - routing of the changed nets with every other net held as special
       wiring
   * - ``scripts/eco2_splice_def.py``
     - the routed nets spliced into the patched DEF, and the count against
       the start (cells added, removed, resized and moved, nets rerouted,
       spare gates taken, layers used)
   * - ``eco/eco2_final.tcl``, ``eco/eco2_picture.tcl``
     - the final database from the spliced DEF, and the picture of the gates
       taken
   * - ``scripts/eco2_masks.py``
     - the layers of the top's GDS that changed
   * - ``signoff/henna_cbc_eco2.toml``, ``signoff/henna_cbc_1100_eco2.toml``
     - sign-off at both grades with the frozen table (pins, pin order,
       outline, placement, clock tree, base layers, V5 to M9) and the goals

The scripts are checked out of that commit into a build folder of their own,
so that main's tree stays as it is, for example::

  mkdir -p build/metal-fix
  git archive af4b85b eco/eco2_layout.mk eco/eco2.mk eco/eco2_edit_netlist.tcl \
    eco/eco2_apply_patch.tcl eco/eco2_layout.tcl eco/eco2_route.tcl eco/eco2_final.tcl \
    eco/eco2_picture.tcl scripts/eco_patch.py scripts/eco2_patch.py \
    scripts/eco2_splice_def.py scripts/eco2_masks.py signoff/henna_cbc_eco2.toml \
    signoff/henna_cbc_1100_eco2.toml | tar -x -C build/metal-fix

They are then pointed at release 1.4's final databases instead of release
1.3's base. In ``eco2_layout.mk`` the start is ``BASE_TOP`` and the
partition's views are ``ECO2_BANK_VIEWS``, which become ``build/flow-top``
(its ``henna_cbc_final.def``, ``synth/henna_cbc.v`` and the final database
``flow/results/asap7/henna_cbc/base/6_final.odb``) and
``build/flow-bank/views``. ``BASE_TOP`` and ``BASE_TOP_MAKE`` came from
``flow/base.mk`` of that commit, which main does not have, so they are given
on the command line, with ``ECO2_LAYOUT`` inside the build folder. The rules
name their scripts by paths from the repository's root, so those paths take
the build folder's prefix too. In the sign-off configurations the frozen
start becomes release 1.4's ``build/flow-top/henna_cbc_final.def``, and the
design file and synthesized netlist become the fix's own. Only ``scripts/eco2_patch.py`` holds
ECO 2's own logic (the mask bits' hold selects and the marking's draw-end),
and a new fix replaces it with a patch of its own in the same form. The
scripts are written for the top, which reads the partition as a macro, so a
fix inside ``cbc_bank`` needs them adapted to the partition.


Release 1.5: the 1.2 GHz bin
============================

Release 1.5 is a third stepping: one new layout of both levels built at
833 ps, which serves a 1.0, a 1.1 and a 1.2 GHz part. It has release 1.4's
function, SRAM clock gates, kept read sums and spare-cell scheme, and it is a
drop-in for release 1.4 at both levels. The pins, their shapes and order, the
outline, the supply pins and the bump map are those of release 1.4, and every
sign-off configuration compares its final DEF with release 1.4's, rebuilt
from its commit and held to its full sha256: 0 changes in pins, pin order and
outline (run 2026-12-23-r15-release). Every layer is new, so every view
differs from release 1.4's. The chip takes release 1.5's views with the
constraints by mode and port budget files of its bin (*Hand-off views*).

The clock reference of the south-edge budgets is kept: the mean clock arrival
at the top's port registers is 427.7 ps at SS and 252.4 ps at FF, 3.1 ps
earlier and 5.3 ps later than release 1.4's, so the chip's facing registers
need no new clock placement. The figures below come from the release run of
release 1.5 (run 2026-12-25-r15-release, commit 670b050) and, for
release 1.4 at 1.2 GHz, from its power check alone (run 2026-12-23-r14-power).

.. list-table:: Release 1.5 against release 1.4, by bin
   :header-rows: 1
   :widths: 31 23 23 23

   * - Figure
     - 1.0 GHz limits, release 1.4 / 1.5
     - 1.1 GHz limits, release 1.4 / 1.5
     - 1.2 GHz limits, release 1.5
   * - setup at SS, top's sign-off
     - +77.4 / +118.2 ps
     - +25.7 / +72.7 ps
     - +15.2 ps (release 1.4: -50.3 ps)
   * - setup at SS, partition's sign-off
     - +141.9 / +226.0 ps
     - +50.9 / +135.0 ps
     - +59.0 ps (release 1.4: -25.1 ps)
   * - flat timing across both levels, setup at SS
     - +68.9 / +97.5 ps
     - +23.4 / +52.0 ps
     - +14.0 ps (release 1.4: -52.5 ps)
   * - hold at FF: top's sign-off, partition's, flat
     - +15.5, +7.5, +8.3 / +1.4, +8.4, +2.1 ps
     - the same
     - the same
   * - mean clock arrival at the port registers, SS / FF
     - 430.8 / 247.1 / 427.7 / 252.4 ps
     - the same
     - 427.7 / 252.4 ps
   * - spread of that arrival at SS (flat, all port registers)
     - 39.4 / 33.1 ps
     - the same
     - 33.1 ps (limit 41.65 ps)
   * - power of one partition
     - 12.44 / 12.56 mW
     - 13.65 / 13.78 mW
     - 15.03 mW (release 1.4: 14.89 mW)
   * - power of the top's own logic
     - 27.31 / 26.45 mW
     - 30.00 / 29.05 mW
     - 31.68 mW (release 1.4: 32.73 mW)
   * - power of the block (eight partitions at their bin and the top's own)
     - 126.8 / 126.9 mW (ceiling 133.2)
     - 139.2 / 139.3 mW (ceiling 146.2)
     - 151.9 mW, ceiling 159.5 (release 1.4: 151.8 mW)
   * - current a rail at 0.70 V, whole block / one partition
     - about 181 / 181 mA and 17.8 / 17.9 mA
     - about 199 / 199 mA and 19.5 / 19.7 mA
     - about 217 mA and 21.5 mA
   * - static drop, partition / top (limits 0.5% / 2.5%)
     - 0.23% / 1.28% (release 1.4: 0.23% / 1.40%)
     - 0.26% / 1.41% (release 1.4: 0.25% / 1.40%)
     - 0.28% / 1.54%

Each top configuration counts the partitions at their own bin's partition
sign-off, so the top's whole figure and the block's power are the same
number in every bin. The top's hold at FF is +1.4 ps in its sign-off, the
smallest margin of the release: the chip should keep the strip's hold margin
on the port paths that section *Timing* gives. The SRAM macros are clocked as
in release 1.4, through their gates, and the macro clock was not moved for the
SRAMs' setup at 833 ps. Power and drop rest on the SRAM's typical-only model
and are estimates.

Outline and placement
=====================

Outline
-------

The outlines below are set in ``flow/henna_cbc/config.mk`` and
``flow/cbc_bank/config.mk``, and the final DEF of run 2026-12-21-release has
the same die.

.. list-table:: Outlines
   :header-rows: 1
   :widths: 20 30 50

   * - Level
     - Die
     - Core
   * - ``henna_cbc``
     - 437.67 x 293.22 um
     - 437.67 x 292.68 um, from y = 0.27 to 292.95 um
   * - ``cbc_bank``
     - 100.71 x 100.71 um
     - 98.55 x 98.55 um, 1.08 um inside each edge

Inside the block the partitions stand in two rows of four with 11.61 um
channels between them, and the top's own logic fills the 91.26 um band
between the rows. Standard-cell rows exist only in the band (y = 102.06 to
191.16 um), where they run the full width of the die. The final DEF of run
2026-12-21-release places the partitions as follows, with every partition's
pin edge facing the band.

.. list-table:: Partitions in ``henna_cbc``
   :header-rows: 1
   :widths: 25 35 15 25

   * - Instances
     - Origin x (um)
     - Origin y (um)
     - Orientation
   * - ``u_bank0`` to ``u_bank3``
     - 0, 112.32, 224.64, 336.96
     - 192.24
     - R0
   * - ``u_bank4`` to ``u_bank7``
     - 0, 112.32, 224.64, 336.96
     - 0.27
     - MX

Orientation
-----------

The block must be placed in R0. The south-edge pins are in the strip's order
only when they are read from west to east in that orientation.

.. list-table:: Orientations of ``henna_cbc``
   :header-rows: 1
   :widths: 22 22 36 20

   * - Orientation
     - Pins on
     - Order from west to east
     - Allowed
   * - R0
     - south edge
     - as in the pin-order file
     - yes
   * - MY
     - south edge
     - reversed
     - no
   * - MX
     - north edge
     - as in the pin-order file
     - no
   * - R180
     - north edge
     - reversed
     - no
   * - R90, R270 and their mirrors
     - west or east edge
     - not applicable
     - no

A flip about the vertical axis keeps the pins on the south edge but reverses
their order, so every wire of the strip would have to cross the whole edge.
A turn by 90 degrees would also put the vertical M7 pins and the power mesh
against the kit's preferred directions.

South-edge pins
---------------

The pin order is held in ``flow/henna_cbc/pin_order.txt``, a committed file.
It lists one pin or bus per line from west to east. A line ``name[a:b]``
stands for bits a to b in that order, and a line that begins with ``#`` is a
comment. The strip must lay out its side in the same order. The groups (ports
0 to 3, the centre group, ports 4 to 7) are given in *Henna-CBC interface*,
section South-edge pin order. The flow places the pins from this file, and
``scripts/check_pin_order.py`` checks a layout against it.

Pins stand on free tracks, every second track, clear of the power grid's
stacked vias, so their spacing is uneven (run 2026-12-21-top-pins). The figures
below are read from the abstract ``henna_cbc.lef`` of run 2026-12-21-release.

.. list-table:: South-edge pins
   :header-rows: 1
   :widths: 45 15 40

   * - Pins
     - Layer
     - Shape
   * - 1,367 under the partitions
     - M7
     - 0.032 x 0.5 um at the die edge
   * - 206 in the channels, among them ``clk``, ``rst_n`` and ``scan_en``
     - M5
     - 0.024 x 0.5 um at the die edge

Pin centres lie 0.096 to 2.176 um apart (0.278 um on average), from
x = 0.144 um for ``req_valid[0]`` to x = 437.52 um for ``ret_data[1023]``.
``clk`` is the 768th pin from the west, at x = 218.844 um in the centre
channel.

Keep-outs and routing over the block
------------------------------------

The block uses every metal layer. Its signals are routed on M2 to M7 (M1 only
inside the cells) and its power mesh on M8 and M9, and its abstract obstructs
M1 to M9 over the whole outline.
The chip may therefore route no wire over the block and place nothing inside
its outline. Only the bumps above M9 belong over it, as given in the Power
section.

No halo around the outline has been derived. The block's own checks ran on
the block alone, so spacing to chip cells and wires along its edges is not
yet checked. Note that the band's rows reach the west and east edges.


Power
=====

The block has one supply pair, ``VDD`` at 0.70 V (typical corner) and
``VSS``, with no power switch and no second domain. It is fed only from bumps
above its M9 straps. The chip must put at least one VDD and one VSS bump in
every 40 x 40 um tile over the block, and the block is signed off at exactly
that grid. The two rails are staggered by 20 um in x and in y.

.. list-table:: Bump map (block coordinates, um)
   :header-rows: 1

   * - Rail
     - Pad centres
     - Count
   * - ``VDD``
     - x = 8.8 + 40i, y = 16.6 + 40j, i = 0 to 10, j = 0 to 6
     - 77
   * - ``VSS``
     - x = 28.8 + 40i, y = 36.6 + 40j, i = 0 to 10, j = 0 to 6
     - 77

The list is ``flow/henna_cbc/bumps.txt``, written by ``scripts/bump_map.py``.
Each pad may be up to 16 um square. It sits above M9, centred over an M9
strap of the other rail, and must be joined by V9 only to the two M9 straps
of its own rail 5 um either side of its centre. Those two straps, 1.6 um wide
and 16 um long under the pad, are the block's supply pin for that bump in the
abstract. The M9 straps run the full height of the block every 5 um, in the
order VDD, VSS, VDD, VSS, VSS, VDD, VSS, VDD from x = 3.8 um, repeated every
40 um.

.. list-table:: Supply currents (typical corner, workload of the sign-off)
   :header-rows: 1

   * - Figure
     - Value
   * - whole block
     - 155.6 mW, about 222 mA a rail
   * - one partition
     - 15.9 mW, 22.7 mA a rail, 12.7 mW of it in its two SRAMs
   * - one bump, on average
     - about 2.9 mA

The static drop of 3% per rail is shared as 0.5% inside a partition (from its
M6 pins to its cells) and 2.5% in the top (from the bumps to the partitions'
pins and the top's cells). Both are measured with the bumps as ideal
supplies, so the chip's package, bumps and pads must deliver 0.70 V at every
pad, and any drop above the pads is outside the block's 3%. The figures of
the closing run are in the README's table of results. The power and the drop
rest on the SRAM's typical-only model and are estimates.


Clock and reset
===============

Clock
-----

``clk`` enters on M5 at x = 218.844 um. Its period is 1,000 ps in operation,
and scan shift runs it slower, as given under Scan. One tree from the pin drives the top's
registers, the lockup latches and the eight partition ``clk`` pins, and each
partition has its own tree behind its pin.

The insertion delay and skew below come from the routed timing reports
``routed_func_SS.rpt``, ``routed_func_TT.rpt`` and ``routed_func_FF.rpt`` in
``build/flow-top/timing/``, on the release 1.0 database of run
2026-12-21-release with the flow's extraction. The TT report was run later on
that same database. They cover the top's own sinks on the rising
edge, lockup latches included. The skew holds the spread of the 5% early and
late derates without pessimism removal, as the reports note. The mean arrival
and the port register skew come from the clocks check of the sign-off of run
2026-12-21-release (``build/signoff/henna_cbc/report.json``).

.. list-table:: Clock at the corners
   :header-rows: 1
   :widths: 10 25 15 25 25

   * - Corner
     - Insertion delay, top's sinks
     - Skew
     - Mean arrival at the port registers
     - Port register skew
   * - SS
     - 382.9 to 487.4 ps
     - 104.5 ps
     - 436.9 ps
     - 19.7 ps
   * - TT
     - 279.9 to 356.2 ps
     - 76.2 ps
     - 319.5 ps
     - 11.9 ps
   * - FF
     - 220.9 to 283.5 ps
     - 62.6 ps
     - 254.1 ps
     - 11.2 ps

The top's tree reaches the partition pins earlier (232.3 ps at SS at
``u_bank5/clk``, 171.7 ps at TT at ``u_bank5/clk`` and 131.6 ps at FF at
``u_bank4/clk``, on the worst setup paths of the same reports), so that the
partition's own tree, 186 ps on average with 12.8 ps of skew at SS (run
2026-12-21-release), brings its flops level with the top's registers. At TT
the partition's routed report (``build/flow-bank/timing/routed_func_TT.rpt``,
same database) gives 119.3 to 159.1 ps of insertion delay from its ``clk``
pin and 39.7 ps of skew, the 5% derates' spread included, with the latest
sink at the even SRAM's clock pin. The Liberty views carry the
whole insertion delay from the ``clk`` pin.

The south-edge budgets count from the mean arrival at the port registers. The
strip's registers that face the block should therefore be clocked at the
``clk`` pin's arrival plus that mean (436.9 ps later at SS), or the
difference comes out of the budget.

Reset
-----

``rst_n`` is active low and synchronous, and every register in the block is
reset synchronously. The clock must therefore run while ``rst_n`` is low. The
pulse may be as short as one cycle. ``rst_n`` comes from the strip's reset
register and is timed like a request input. ``scan_en`` must be low during a
reset, because a scan flop with ``scan_en`` high takes its scan input and
ignores the reset.

Let cycle r be the first cycle with ``rst_n`` low and cycle h the first with it
high again. ``ret_valid``, ``pf_valid``, ``req_draw_done`` and both readies
are low from cycle r+1, and ``req_ready`` and ``fill_ready`` stay low through
cycle h+8 and are high again by cycle h+17. A low sample of ``rst_n`` before
the readies have returned starts the reset again. The exact edges are in *Henna-CBC interface*, section
Reset. The L1 side of the fill interface must be reset with the block, so that
no beat of a prefetch sent before the reset returns after it, and the
collector forgets its outstanding reads.

.. list-table:: Reset at the ports
   :header-rows: 1
   :widths: 35 65

   * - Ports
     - In reset and after it
   * - ``clk``
     - must run
   * - ``req_valid``, ``req_draw``, ``req_range``, ``req_slot``,
       ``req_tag``
     - not taken while ``req_ready`` is low. A read transferred in cycle r is
       lost.
   * - ``req_ready``
     - low from cycle r+1 through cycle h+8, high again by cycle h+17
   * - ``req_draw_done``
     - low from cycle r+1. No pulse appears for a draw begun before the
       reset.
   * - ``ret_valid``
     - low from cycle r+1. No read transferred in cycle r or earlier is
       answered from then on.
   * - ``ret_tag``, ``ret_data``
     - not reset. They carry no meaning while ``ret_valid`` is low, and hold
       their last value, except in cycles r+1 and r+2 of a reset, when returns
       that were under way may still load them.
   * - ``fill_valid``, ``fill_config``, ``fill_id``, ``fill_data``
     - not taken while ``fill_ready`` is low. A transfer in cycle r is lost.
   * - ``fill_ready``
     - as ``req_ready``
   * - ``pf_valid``
     - low from cycle r+1, and low until a draw-begin has been taken after
       the reset
   * - ``pf_addr``, ``pf_id``
     - not reset, no meaning while ``pf_valid`` is low
   * - ``pf_ready``
     - no effect while ``pf_valid`` is low
   * - ``scan_en``
     - must be low
   * - ``scan_in``
     - no effect while ``scan_en`` is low
   * - ``scan_out``
     - any value

After the reset every credit is full, the fill FIFO and command queue are
empty, all 16 pages are free and no draw is mapped.


Scan
====

Scan is full scan with muxed scan flops in 16 chains. ``scan_en`` high selects
shift, and ``clk`` then runs at 100 MHz (10,000 ps in
``constraints/henna_cbc_shift.sdc``). Chain k runs from ``scan_in[k]``
through a slice of the top's flops, the lockup latch ``scan_lockup_k`` and one
chain of a partition to ``scan_out[k]``. The kit's scan flop has only an
inverted output and the latch does not invert, so a chain of odd length
returns the inverse of the bit shifted in. The chain of ``scan_in[k]`` passes
through ``u_bank<k/2>/scan_in[k%2]``. The number of flops in each chain, its
length and whether it returns the inverse are given in the table Scan chains
of *Henna-CBC interface*, section Scan and modes, with the shift cycles of a
full load.

``scan_in[0:7]`` and ``scan_out[0:7]`` open the centre group of pins and
``scan_in[8:15]`` and ``scan_out[8:15]`` close it, all on M7. ``scan_en`` is on M5 beside ``clk``.

Each lockup latch is a ``DLLx1_ASAP7_75t_L`` on ``clk`` ahead of any clock
gate, transparent while the clock is low. The partition's first flop thus
takes, at its next rising edge, the bit that the top's last flop launched at
the previous one, however late the partition's tree is within half a period.
The flat timing of run 2026-12-21-release, across both levels, gives the
worst setup and hold in shift. It reports only the worst path of each, so the
hold from a latch into its partition comes from the routed reports of the
same run.

.. list-table:: Shift timing
   :header-rows: 1
   :widths: 40 15 15 30

   * - Figure
     - SS
     - FF
     - Report
   * - setup, worst (latch into its partition)
     - +4,669.9 ps
     - +4,821.4 ps
     - ``henna_cbc_shift_SS.rpt``, ``henna_cbc_shift_FF.rpt`` in
       ``build/checks/flat/``
   * - hold, worst
     - +14.9 ps
     - +2.3 ps
     - the same
   * - hold from a latch into its partition
     - +5,093.6 ps
     - +5,037.8 ps
     - ``routed_shift_SS.rpt``, ``routed_shift_FF.rpt`` in
       ``build/flow-top/timing/``

Every clock gate is a ``cbc_clock_gate``, which wraps the kit's
``ICGx1_ASAP7_75t_R``, and every instance wires its test enable straight to
the ``scan_en`` port. While ``scan_en`` is high every gate is open, so every
flop shifts. While ``scan_en`` is low, in operation and in capture, each gate
follows its functional enable, and a capture cycle clocks only the registers
whose enables are set. There is no separate test-mode pin. The shift
constraints hold ``scan_en`` at 1 by case analysis and the functional ones at
0, so the chip must hold ``scan_en`` low in operation. The Liberty views are
written with ``scan_en`` free, so they keep its arcs: the top's SS view asks
for 1,433 ps of setup on ``scan_en``, which is met only as the multicycle path
of the shift constraints. The chip's timer should either time it so or hold it
at 0, as *Henna-CBC hand-off views* says.

The 16 SRAMs are on no chain, and the block has no memory self-test.


Timing
======

The views that the chip reads (Liberty by corner, netlist, parasitics,
abstract and constraints by mode) are listed in *Hand-off views*. They were
written from the routed layout of run 2026-12-21-release and assume the port
budgets below, which are those of ``constraints/henna_cbc_func.sdc``. Each
delay is outside the block and counts from the mean clock arrival at the
port registers. For an input it is the strip's launch and wire up to the pin,
and for an output it is the wire from the pin and the capturing register's
setup.

.. list-table:: South-edge budgets in ``func``
   :header-rows: 1
   :widths: 50 10 20 20

   * - Ports
     - Dir
     - Outside, max
     - Outside, min
   * - ``req_valid``, ``req_draw``, ``req_range``, ``req_slot``,
       ``req_tag``, ``rst_n``
     - in
     - 400 ps
     - 0 ps
   * - ``req_ready``, ``req_draw_done``, ``ret_valid``, ``ret_tag``,
       ``ret_data``
     - out
     - 400 ps
     - 0 ps
   * - ``fill_valid``, ``fill_config``, ``fill_id``, ``fill_data``
     - in
     - 450 ps
     - 0 ps
   * - ``fill_ready``
     - out
     - 450 ps
     - 0 ps
   * - ``pf_ready``
     - in
     - 500 ps
     - 0 ps
   * - ``pf_valid``, ``pf_addr``, ``pf_id``
     - out
     - 500 ps
     - 0 ps
   * - ``scan_en``, ``scan_in``
     - in
     - 500 ps
     - 0 ps
   * - ``scan_out``
     - out
     - 500 ps
     - 0 ps

In ``shift`` (``constraints/henna_cbc_shift.sdc``) every input and output
gets 4,000 ps outside at most and 0 ps at least. The
block was closed with a ``BUFx2_ASAP7_75t_R`` driving every data input, a
``BUFx4_ASAP7_75t_R`` driving ``clk`` and 4 fF on every output. Every output
is driven straight from a register and every input ends at a register, so no
path runs through the block from pin to pin, and none passes through an SRAM.

The partitions' own port budgets (500 ps outside on every port, in
``constraints/cbc_bank_func.sdc``) lie inside the block and do not concern the
chip.

A chip timer that reads the top's netlist and parasitics with the partition's
Liberty views in place of the partitions must add 2.0 ps to the hold
requirement at FF on every path from a partition output into a register of
the top. On these paths the partition's view is up to 1.64 ps optimistic
against flat timing, for the reasons that *Henna-CBC hand-off views* gives
under Checks. The least flat hold slack of these paths is 23.7 ps, so the
block meets that margin as built. The block's own views hold none of these
paths, since they run inside it from register to register.


Estimates
=========

The SRAM macro ``fakeram_256x128`` has only a typical timing and power view
from the kit. We time it at SS and FF with that view and a 10% derate on its
delays. The derate acts on the macro's delays, not on its checks, so the
partition's routed report times the SRAM setup at the view's 50 ps
(``build/flow-bank/timing/routed_func_SS.rpt``). The figures below rest on
that view and are estimates.

.. list-table:: Figures that rest on the SRAM's typical view
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - From
   * - partition's worst setup, a C4 path into the odd SRAM's write data
     - +68.4 ps at SS in sign-off, +56.9 ps in the flow's extraction
     - run 2026-12-21-release, sign-off of the partition and
       ``build/flow-bank/eco.rpt``
   * - SRAM read (C5)
     - 591 ps to spare after placement, not reported on its own after
       routing
     - run 2026-12-21-bank-place
   * - minimum period of each partition as the top sees it
     - +56.6 ps at SS
     - sign-off of run 2026-12-21-release
   * - SRAM power in the limits
     - 3.5 mW per active macro
     - ``signoff/cbc_bank.limits.toml``
   * - partition power
     - 15.92 mW at TT, 12.70 mW of it in its two SRAMs
     - sign-off of the partition, run 2026-12-21-release
   * - block power
     - 155.6 mW at TT, 127.4 mW of it in the eight partitions
     - sign-off of run 2026-12-21-release

The static drop, which the Power section gives, rests on this power and is an
estimate too. The south-edge timing does not depend on the SRAM view.


What was run and what was not
=============================

.. list-table:: Runs behind these notes
   :header-rows: 1
   :widths: 25 75

   * - Run
     - Result
   * - 2026-12-21-release
     - Both levels were built from a clean checkout by ``make signoff``,
       routed to GDS and their views written. The sign-off read +68.4 ps of
       setup at SS and +9.0 ps of hold at FF in the partition, and +50.4 ps,
       +8.2 ps and +4,674.8 ps of shift setup in the top. Flat timing across
       both levels gave +39.4 ps of setup at SS and +2.3 ps of hold at FF in
       ``func``, and +4,669.9 ps and +2.3 ps in ``shift``. The testbench, in
       the same sign-off, read 8 cycles of latency for every bank, 8.000
       reads and 31.787 fill bytes per cycle.

   * - 2026-12-23-r13-release
     - Release 1.3, one layout for both grades: ``make signoff-r13`` from a
       clean checkout built release 1.1 as the frozen start, the base at both
       levels and ECO 2, and the whole sign-off with the release bars passed
       at ``cbc_bank-base`` and ``cbc_bank_1100-base`` (+160.9 and +69.9 ps of
       setup, +9.7 ps of hold) and at the shipped top ``henna_cbc-eco2`` and
       ``henna_cbc_1100-eco2`` (+118.6 and +28.4 ps, +9.5 ps). Flat timing
       gave +58.7 ps at 1,000 ps and +13.2 ps at 909 ps of setup at SS and
       +9.5 ps of hold at FF. Scan shift of every chain, the reset check,
       ECO 2's proof and probe, the spare grid, pin order, floorplan, stacks,
       chains, targets at both periods and the views passed in the same run.

   * - 2026-12-22-1100-release
     - Release 1.2, the 1.1 GHz grade: ``make signoff-1100`` from a clean
       checkout built release 1.1 as the frozen start and both grade levels,
       and the whole sign-off of ``cbc_bank_1100`` and ``henna_cbc_1100``
       with the release bars ended in SIGNOFF PASS (30 and 31 checks): +66.8
       and +32.0 ps of setup at SS, +9.6 and +11.5 ps of hold at FF. Flat
       timing across both levels gave +12.3 ps of setup at SS and +10.6 ps of
       hold at FF in ``func``. Scan shift of every chain, the reset check, pin
       order, floorplan, stacks, chains and the target script passed in the
       same run.

   * - 2026-12-23-r14-release
     - Release 1.4: ``make signoff`` from a clean checkout of 08d63b6 rebuilt
       release 1.3's final DEFs as the frozen start, built release 1.4 at both
       levels, and ran the whole sign-off of ``cbc_bank``, ``cbc_bank_1100``,
       ``henna_cbc`` and ``henna_cbc_1100`` with the release bars and the
       project's checks at both periods: SIGNOFF PASS at all four
       configurations and all 22 steps passed. Setup at SS
       +141.9 / +50.9 ps in the partition and +77.4 / +25.7 ps at the top,
       hold at FF +7.5 and +15.5 ps; flat +68.9 / +23.4 ps of setup and
       +8.3 ps of hold.

Open item: the kit has no layout for the SRAM, as the GDS merge of run
2026-12-21-top-route notes.

In run 2026-12-21-release the whole sign-off of both levels, with the release
bars, ended in SIGNOFF PASS, with 30 checks passed at ``henna_cbc`` and 29 at
``cbc_bank``. Every project check of ``make signoff`` passed in the same run:
the routed timing reports, the testbench outside sign-off, the four-state
reset check (``make xcheck``), the scan shift of both levels, flat timing in
both modes, the stacked vias, pin order, floorplan and scan chains of the
routed top, and the target script. Three more items stay open. One mutant of the
sign-off's review draw (``--seed 2``) releases the partitions' reset three
edges early. Our own reset bench (``make xcheck``) catches it, but the
sign-off's bench does not, since that bench may look only at the ports. The
chip-level halo and the spacing to chip cells and wires along the block's
edges are not checked. No ATPG has been run, so there are no test patterns
and no fault coverage.
