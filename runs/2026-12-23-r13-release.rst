Release 1.3: release run
========================

Release 1.3 is commit af4b85b. From a clean clone of that commit, with
``build/`` linked to an empty folder, ``make signoff-r13
R13_SIGNOFF_FLAGS=--release`` built release 1.1 as the frozen start beside the
base at both levels and ECO 2 on the base top, then ran the whole sign-off of
the base partition and of the shipped top with both grades' limits and the
release bars in one lane, and the project's own checks at both periods in the
other. It ran from 03:10:51 to 05:22:44 (2 h 12 min) on 15 cores, and every one of its 18 steps passed (4 builds in two lanes, then 2 sign-off steps beside 12 checks).

Verdicts
--------

::

  SIGNOFF PASS cbc_bank-base: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS cbc_bank_1100-base: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS henna_cbc-eco2: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS henna_cbc_1100-eco2: 31 passed; not applicable: antenna, rebuilt, faults

.. list-table:: Sign-off figures (each configuration with its own grade's constraints)
   :header-rows: 1
   :widths: 26 14 14 14 16 16

   * - configuration
     - setup at SS
     - hold at FF
     - shift setup
     - power (TT)
     - drop VDD / VSS
   * - ``cbc_bank-base``
     - +160.9 ps
     - +9.7 ps
     - +9,160.9 ps
     - 16.13 mW
     - 0.19% / 0.19%
   * - ``cbc_bank_1100-base``
     - +69.9 ps
     - +9.7 ps
     - +9,160.9 ps
     - 17.70 mW
     - 0.21% / 0.21%
   * - ``henna_cbc-eco2``
     - +118.6 ps
     - +9.5 ps
     - +4,664.8 ps
     - 172.3 mW
     - 1.32% / 1.81%
   * - ``henna_cbc_1100-eco2``
     - +28.4 ps
     - +9.5 ps
     - +4,664.8 ps
     - 175.3 mW
     - 1.32% / 1.81%

The project's own checks, in the same run:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - step
     - result
   * - ``eco2-equiv-netlist``, ``eco2-equiv-probe``
     - the 17-gate patch on the base's synthesized netlist proved against the
       resynthesized ECO 2 RTL (equiv 6 of 6); the patch without the active
       term fails on the 16 ``u_draws.mask_q`` registers, as it must
   * - ``frozen-top-base``
     - the base top against release 1.1's final top: frozen 3 of 3 (pins, pin
       order, outline)
   * - ``flat-timing-r13``
     - 1,000 ps: setup +58.7 ps at SS, hold +9.5 ps at FF in ``func``, shift
       +4,655.7 / +9.5 ps; 909 ps: +13.2 / +9.5 ps, shift +4,655.7 / +9.5 ps
   * - ``scan-shift-r13``
     - both partition chains (2,175 flops each) and all 16 top chains (2,950
       or 2,951 flops, spare flops included) shift
   * - ``eco2-xcheck``
     - ECO 2's RTL: 3 of 3 seeds, no control output unknown after reset
   * - ``eco2-sim-release11``
     - both cases fail on release 1.1's RTL, by page release and by data
       (``duplicate_next_draw``: "prefetch of tag 0 range 1 uses page 2, still
       live for tag 1")
   * - ``check-final-r13``
     - stacked vias, pin order, floorplan and chains of the shipped top pass
   * - ``check-spares-r13``
     - partition 13 groups, 169 cells, 17.34 um at most; top 46 groups, 598
       cells, 21.43 um at most (limit 22.5 um); none in a halo, keep-out or
       fence; every spare flop on a chain and the clock tree; the probe (a
       group moved into an SRAM's halo) fails, as it must
   * - ``check-targets-r13``
     - every target at both periods; port register clocks within 36.0 ps at
       SS and 22.0 ps at FF of the mean (limits 50 and 45.5 ps)
   * - ``views-r13``
     - 36 files in ``build/r13/views.sha256``
   * - ``eco2-mutants``
     - nine hand-made mutants of ECO 2's lines, each caught by ECO 2's bench cases (2,310 s)

ECO 2
-----

The layout step reported, against the base top::

  eco2_layout: 17 patch gates on 17 spare gates of 460 free, 9 pins moved, 37 nets with changed pins
  eco2_splice_def: 37 nets spliced, 0 vias added; against the base: 0 cells added, 0 removed, 0 resized, 0 moved, 37 nets rerouted on M1,M2,M3,M4,M5, 17 spare gates used
  eco2_masks: layers changed: 19/0 M1 drawing, 20/0 M2 drawing, 21/0 V1 drawing, 25/0 V2 drawing, 30/0 M3 drawing, 35/0 V3 drawing, 40/0 M4 drawing, 45/0 V4 drawing, 50/0 M5 drawing

Every goal set before the first run is met, and the sign-off's own frozen
table (pins, pin order, outline, placement, clock tree, base layers, V5 to
M9) and goals agree at both grades: 0 cells added, removed, resized or moved,
37 nets rerouted (at most 100), 17 spare gates for the proved patch's 17. The
masks that change are M1 to M5 and V1 to V4; V5 to M9, the front-end layers
and the fill are as in the base. The gates sit in three groups of the band
(``spare_g06``, ``spare_g22``, ``spare_g23``), shown in red in
``runs/2026-12-23-r13-spares.png``.

DEF hashes
----------

Release 1.1's final DEFs came out byte for byte as in earlier builds of
release 1.1, and the base's and ECO 2's as on the development build, whose
GDS of the shipped top also equals this run's layer by layer (klayout XOR,
``scripts/eco2_masks.py``, no layer changed).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - final DEF
     - sha256 (first 12)
   * - release 1.1 partition (``build/flow-bank``)
     - f7a78383cb33
   * - release 1.0 top (``build/flow-top``)
     - ce54b9f497f1
   * - release 1.1 top (``build/eco``)
     - 3d8ec54d8a74
   * - base partition (``build/r13/flow-bank``)
     - 5edb95f2da77
   * - base top (``build/r13/flow-top``)
     - 0f5176c09e69
   * - shipped top, base with ECO 2 (``build/r13/eco2``)
     - a2fafc46e530

Further DRC draws
-----------------

The sign-off's DRC runs on a sample of the die's windows. We ran its drc check
again with further seeds (``make drc-seeds-r13``) on the development build,
whose final DEFs are byte for byte those of this run, and counted the windows
over the runs (``make drc-windows-r13``):

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - level
     - runs (each passed)
     - windows drawn at least once
   * - ``cbc_bank``
     - the whole sign-off's draw and seeds 2 to 5
     - 64 of 121 (52.9%)
   * - ``henna_cbc``
     - the whole sign-off's draw and seeds 2 to 4
     - 489 of 1,320 (37.0%)

Each draw takes 36 of the partition's windows and 264 of the top's, and
later seeds add fewer new ones (the top's seeds 2 to 4 added 110, 65 and 50),
so the draws favour some windows. A top seed took about 50 minutes on three
to four cores; more were not run in the time. The rest of the windows were
never checked by the deck.

Continuous integration
----------------------

``.ci/run`` in a clean clone of af4b85b, with ``env -i`` and an empty HOME,
passed all 18 steps in 694 s (11 min 34 s), six sign-off steps in one lane and
twelve flow steps in the other. Its first minutes ran beside the last
sign-off of this run.

Sign-off notes
--------------

These notes of the sign-off stand as weaker checks, at both grades' tops:

- rtl: "not a full proof: 160 of 40183 compare points rest on 20000 random
  cycles (u_pages.read_count_q[100], ...)". The cause is the RTL's form of
  the read-count update (``runs/2026-12-22-r13-equiv.rst``); the equiv check
  of the final netlist against ECO 2's synthesis has no open point.
- drc: "the deck ran on 264 of the die's 1320 windows" (36 of 121 in the
  partition); see Further DRC draws.
- power: the top counts each partition at the power of the partition run that
  judged its GDS, the 1.1 GHz one (17.70 mW), also at the 1.0 GHz limits.

The review draw of mutants (``--seed 2``) was not rerun on release 1.3's
configurations.
