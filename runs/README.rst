Runs
====

One row for each run that decided something. Slacks are at the slow corner in
functional mode, with 30 ps setup uncertainty and 5% OCV (10% on the SRAMs).
Before the clock tree they rest on ideal clocks.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - `2026-12-21-bank-place <2026-12-21-bank-place.rst>`_
     - ``cbc_bank``
     - detailed placement
     - +192.6
     - 0
     - +15.8 (ideal clock)
     - 0.099 (global placement)
     - not routed
     - 5,356 (cells, taps, SRAMs) in a 98.55 um square core
   * - `2026-12-21-top-place <2026-12-21-top-place.rst>`_
     - ``henna_cbc``
     - global placement and one timing repair
     - -28.1
     - -28.1
     - +29.4 (ideal clock)
     - 741 tracks on 741 gcell edges (trial global route)
     - not routed
     - 88,053 (cells, taps, partitions) in a 437.67 x 293.22 um die
   * - `2026-12-21-bank-sram-tracks <2026-12-21-bank-sram-tracks.rst>`_
     - ``cbc_bank``
     - global routing, stopped at the SRAM pins
     - +79.5 (clock tree, estimated)
     - 0
     - +9.9 (FF, estimated)
     - not reached
     - not routed
     - 2,747 (cells) in a 98.55 um square core
   * - `2026-12-21-bank-route <2026-12-21-bank-route.rst>`_
     - ``cbc_bank``
     - GDS, views and whole sign-off (SIGNOFF PASS)
     - +68.4 (SS, sign-off)
     - 0
     - +9.0 (FF, sign-off)
     - 0 (global routing)
     - 0 (16,410 stock markers)
     - 2,778 (cells), 57.9% of the core with taps and SRAMs
   * - `2026-12-21-top-scan <2026-12-21-top-scan.rst>`_
     - ``henna_cbc``
     - global placement with 16 scan chains and one timing repair
     - +59.7
     - 0
     - +40.4 (ideal clock)
     - 686 tracks on 561 gcell edges (trial global route, WNS -22.6 on its wires)
     - not routed
     - 89,374 (cells, taps, partitions) in a 437.67 x 293.22 um die
   * - `2026-12-21-top-pins <2026-12-21-top-pins.rst>`_
     - ``henna_cbc``
     - global placement and one timing repair, pins on free tracks (trial global route)
     - +50.2
     - 0
     - +40.1 (ideal clock)
     - 2 tracks on 2 gcell edges (trial global route, WNS -31.3 on its wires)
     - not routed
     - 88,691 (cells, taps, partitions) in a 437.67 x 293.22 um die
   * - `2026-12-21-top-route <2026-12-21-top-route.rst>`_
     - ``henna_cbc``
     - GDS, views and whole sign-off (SIGNOFF FAIL: drc, levels, record; structure, equiv and rtl passed again after their settings were added)
     - +62.5 (SS, sign-off)
     - 0
     - +8.1 (FF, sign-off)
     - 666 tracks on 663 gcell edges over the held-back capacity, none short of tracks (global routing)
     - 0 router violations; 7,985 DRC markers in two rules, all in the grid's stacked vias (264 of 1,320 windows)
     - 90,891 (cells, taps, partitions), 71% of the die
   * - `2026-12-21-top-grid <2026-12-21-top-grid.rst>`_
     - ``henna_cbc``
     - GDS, views, own checks and whole sign-off with the grid's via landings narrowed
     - +40.3 (SS, sign-off; +30.9 flat)
     - 0
     - +12.5 (FF, sign-off; +5.9 flat)
     - as in 2026-12-21-top-route (global routing)
     - 0 router violations, 0 DRC violations (SIGNOFF FAIL on the static drop alone, listed as a fault of the check)
     - 120,455 cells in both levels
   * - `2026-12-21-top-drop <2026-12-21-top-drop.rst>`_
     - ``henna_cbc``
     - GDS with multi-cut stacks and staggered bump pads, drop check alone
     - +39.6 (SS, flow's extraction)
     - 0
     - -2.8 (FF, flow's extraction, before the ECO stage)
     - 593 tracks on 582 gcell edges (global routing)
     - 0 router violations; sign-off DRC not run
     - drop 1.18% VDD, 1.63% VSS (at most 2.5%)
   * - `2026-12-21-top-eco <2026-12-21-top-eco.rst>`_
     - ``henna_cbc``
     - ECO stage on the routed top of 2026-12-21-top-drop
     - +39.6 (SS, flow's extraction)
     - 0
     - +5.6 (FF, flow's extraction; -2.8 before); flat +2.3
     - as in 2026-12-21-top-drop
     - 0 router violations after the repair
     - 650 hold buffers added, 189 cells resized, 1,602 nets routed again
   * - `2026-12-21-closure <2026-12-21-closure.rst>`_
     - both
     - make signoff from a clean clone (SIGNOFF PASS at both levels; the target script found a file missing)
     - +68.4 partition, +50.4 top (SS, sign-off); +39.4 flat
     - 0
     - +9.0 partition, +8.2 top (FF, sign-off); +2.3 flat
     - as in the release
     - 0 router violations, 0 DRC violations at both levels
     - drop 1.18% VDD, 1.63% VSS at the top, 0.19% in the partition
   * - `2026-12-21-release <2026-12-21-release.rst>`_
     - both
     - release 1.0: make signoff from a clean clone with the release bars (SIGNOFF PASS at both levels, every script passed)
     - +68.4 partition, +50.4 top (SS, sign-off); +39.4 flat
     - 0
     - +9.0 partition, +8.2 top (FF, sign-off); +2.3 flat
     - 593 tracks on 582 gcell edges (global routing)
     - 0 router violations, 0 DRC violations at both levels
     - 199,912 placed cells in both levels, with taps
   * - `2026-12-22-eco1 <2026-12-22-eco1.rst>`_
     - ``henna_cbc``
     - ECO 1 on release 1.0's routed top: patch, incremental route, repair, GDS and whole sign-off on the development build (29 passed; levels failed on a stale partition run, then passed)
     - +49.1 (SS, sign-off); +38.3 flat
     - 0
     - +9.1 (FF, sign-off); +2.8 flat (+2.4 before the flat script read the parasitics first; run 2026-12-22-1100-start)
     - as in release 1.0
     - 0 router violations, 0 DRC violations
     - 367 cells added, none resized, moved or removed; 1,235 nets rerouted
   * - rehearsal (`2026-12-22-release <2026-12-22-release.rst>`_, section Rehearsal)
     - both
     - make signoff from a clean clone of be7c1ae with the release bars, before the ECO's bench cases landed (SIGNOFF PASS at both levels, every script passed)
     - as in 2026-12-22-eco1
     - 0
     - as in 2026-12-22-eco1
     - as in release 1.0
     - 0 router violations, 0 DRC violations
     - identical final DEFs to the development build
   * - `2026-12-22-release <2026-12-22-release.rst>`_
     - both
     - release 1.1: make signoff from a clean clone of 40973a8 with the release bars (SIGNOFF PASS at the partition and the shipped top, every script passed)
     - +68.4 partition, +49.1 top (SS, sign-off); +38.3 flat
     - 0
     - +9.0 partition, +9.1 top (FF, sign-off); +2.8 flat (+2.4 before the flat script read the parasitics first; run 2026-12-22-1100-start)
     - as in release 1.0
     - 0 router violations, 0 DRC violations at both levels
     - 200,279 placed cells in both levels, with taps; ECO 367 cells added, none resized, moved or removed
   * - `2026-12-22-1100-start <2026-12-22-1100-start.rst>`_
     - both
     - release 1.1's routed databases timed at 909 ps (no layout)
     - partition -22.6 (sign-off), -34.1 (flow); top -41.9 (sign-off), -52.7 (flow); flat -52.7
     - flat -7,820.4
     - +9.0 partition, +9.1 top (FF, sign-off); +2.8 flat
     - as in release 1.1
     - as in release 1.1
     - as in release 1.1
   * - `2026-12-22-1100-trials <2026-12-22-1100-trials.rst>`_
     - both, 1.1 GHz grade
     - routed; no whole sign-off
     - partition +48.5; top v1 -7.0, v3 -1.4, B +14.6 (flow); flat +12.3 (grade build)
     - 0 in B
     - partition +9.7, flat +10.6 (FF)
     - not recorded
     - 0 router violations
     - partition 38,506 instances with fillers; hand-off view check of the top fails (11.0 ps at one pin; two different paths compared, run 2026-12-22-1100-signoff)
   * - `2026-12-22-1100-signoff <2026-12-22-1100-signoff.rst>`_
     - both, 1.1 GHz grade
     - development build: whole sign-off without the release bars (SIGNOFF PASS at ``cbc_bank_1100``, 29 checks, and ``henna_cbc_1100``, 30 checks); every project script passed; view check fixed
     - +66.8 partition, +32.0 top (SS, sign-off); +12.3 flat
     - 0
     - +9.6 partition, +11.5 top (FF, sign-off); +10.6 flat
     - as in release 1.1 (frozen)
     - 0 DRC violations at both levels
     - synthesized 11,239 per partition and 31,193 at the top
   * - `2026-12-22-1100-release <2026-12-22-1100-release.rst>`_
     - both, 1.1 GHz grade
     - release 1.2: make signoff-1100 from a clean clone of 092b61e with the release bars (SIGNOFF PASS at ``cbc_bank_1100``, 30 checks, and ``henna_cbc_1100``, 31 checks; every project script passed); a first attempt from 9509a51 failed the partition's sign-off on missing patched sources
     - +66.8 partition, +32.0 top (SS, sign-off); +12.3 flat
     - 0
     - +9.6 partition, +11.5 top (FF, sign-off); +10.6 flat
     - as in release 1.1 (frozen: 0 changes in pins, pin order, outline)
     - 0 router violations, 0 DRC violations at both levels
     - placed 13,928 per partition and 60,674 at the top (sign-off's count); synthesized 11,239 and 31,193
   * - `2026-12-22-r13-equiv <2026-12-22-r13-equiv.rst>`_
     - ``henna_cbc``, synthesized
     - the top's RTL comparison on seven synthesized netlists: 160 read-count points undecided in every form of release 1.1's RTL, 0 with two kept port sums
     - read-count path before layout: -241.9 (release 1.2's synthesis) and +80.0 (constraints read)
     - not timed
     - not timed
     - not placed
     - not routed
     - synthesized 30,519 to 31,201 cells
   * - `2026-12-22-r13-base <2026-12-22-r13-base.rst>`_
     - both, release 1.3 base and ECO 2
     - spare grids tried, the base's whole sign-offs on the development build (``cbc_bank-base``, ``cbc_bank_1100-base``, ``henna_cbc_1100-base``: SIGNOFF PASS), ECO 2's two forms
     - partition +160.9 / +69.9 (1.0 / 1.1 GHz limits), base top +29.6 (SS, sign-off); base flat +18.6 at 909 ps; ECO 2 D-pin form -671.6, shared-select form +48.5 on its paths
     - 0 in the kept forms
     - +9.7 partition, +9.5 top (FF, sign-off)
     - as in release 1.1 (frozen)
     - 0 router violations; ECO 2 rerouted 37 nets
     - placed 16,032 per partition and 66,025 at the top, spare cells included (169 and 598)
   * - `2026-12-23-r13-release <2026-12-23-r13-release.rst>`_
     - both, release 1.3 at both grades
     - release 1.3: make signoff-r13 from a clean clone of af4b85b with the release bars (SIGNOFF PASS at ``cbc_bank-base`` and ``cbc_bank_1100-base``, 30 checks each, and ``henna_cbc-eco2`` and ``henna_cbc_1100-eco2``, 31 checks each; all 12 project checks passed)
     - partition +160.9 / +69.9, top +118.6 / +28.4 (1.0 / 1.1 GHz limits, SS, sign-off); flat +58.7 / +13.2
     - 0
     - +9.7 partition, +9.5 top (FF, sign-off); +9.5 flat
     - as in release 1.1 (frozen: 0 changes in pins, pin order, outline)
     - 0 router violations, 0 DRC violations at both levels; ECO 2 rerouted 37 nets on M1 to M5
     - placed 16,032 per partition and 66,025 at the top, spare cells included (169 and 598); synthesized 11,202 and 30,994
   * - `2026-12-23-r13-power <2026-12-23-r13-power.rst>`_
     - both, release 1.3's four sign-offs
     - power breakdown by unit, class and Vt, no layout: top's own 30.655 mW (1.0 GHz limits) and 33.662 mW (1.1 GHz limits), 53% in repeaters; partition 16.13 / 17.70 mW, 79% in its SRAMs
     - as in release 1.3
     - as in release 1.3
     - as in release 1.3
     - as in release 1.3
     - as in release 1.3
     - as in release 1.3
   * - `2026-12-23-r14-sums <2026-12-23-r14-sums.rst>`_
     - ``henna_cbc``, development build
     - read counts as two kept port sums, routed with no power recovery; top's RTL comparison with no point on random cycles at both grades
     - flat +26.5 at 909 ps (release 1.3: +13.2), +72.0 at 1,000 ps
     - 0
     - flat +20.8 (SS), +7.5 (FF); -5.4 (SS) in the first attempt
     - 0 (frozen against release 1.3: pins, pin order, outline unchanged)
     - 0 router violations
     - placed 64,667 at the top, spare cells apart
   * - `2026-12-23-r14-gate <2026-12-23-r14-gate.rst>`_
     - ``cbc_bank``, development build
     - SRAM clock gates (x4 LVT ICG, enable from registers), sign-off checks run one by one
     - +141.9 / +50.9 (1.0 / 1.1 GHz limits, SS, sign-off)
     - 0
     - +7.5 (FF, sign-off)
     - 0 (frozen against release 1.3 passed on main's build of the same DEF)
     - 0 router violations
     - power 12.44 / 13.65 mW against 16.13 / 17.70 mW
   * - `2026-12-23-r14-recovery <2026-12-23-r14-recovery.rst>`_
     - ``henna_cbc``, development build
     - five power-recovery trials; kept: buffers down on global routes (40 ps), thresholds up on extracted wires (30 ps), output paths at 100 ps
     - flat +23.4 at 909 ps, +68.9 at 1,000 ps
     - 0
     - flat +27.2 (SS), +8.3 (FF)
     - 0 (frozen against release 1.3 passed in the trial's own sign-off checks)
     - 0 router violations
     - top's own power 30.005 / 27.311 mW (1.1 / 1.0 GHz limits) against 33.662 / 30.655 mW
   * - `2026-12-23-r14-release <2026-12-23-r14-release.rst>`_
     - both, release run of release 1.4 (``make signoff``)
     - whole sign-off of ``cbc_bank``, ``cbc_bank_1100``, ``henna_cbc``, ``henna_cbc_1100`` with the release bars, and the project's checks at both periods
     - +141.9 / +50.9 partition, +77.4 / +25.7 top (1.0 / 1.1 GHz limits, SS, sign-off); flat +68.9 / +23.4
     - 0
     - +7.5 partition, +15.5 top (FF, sign-off); +8.3 flat
     - 0 (frozen against release 1.3: pins, pin order, outline unchanged)
     - 0 router violations, 0 DRC violations in the windows drawn at both levels
     - power 12.44 / 13.65 mW a partition, top's own 27.31 / 30.00 mW; placed 15,947 per partition; SIGNOFF PASS at all four configurations
   * - `2026-12-23-r15-start <2026-12-23-r15-start.rst>`_
     - both, release 1.4's layout timed at 833 ps
     - no layout: both sign-offs' timing, the flow's extraction, flat timing, classes of failing endpoints
     - -25.1 partition, -50.3 top (sign-off); flat -52.5
     - 1,627 partition, 35,000 top (sign-off)
     - +7.5 partition, +15.5 top (FF, sign-off); +8.3 flat
     - not routed anew
     - not run
     - release 1.4's
   * - `2026-12-23-r14-power <2026-12-23-r14-power.rst>`_
     - both, release 1.4's sign-off tables
     - no layout: power at three bins (1.2 GHz from the power check alone)
     - \-
     - \-
     - \-
     - \-
     - \-
     - block 126.8 / 139.2 / 151.8 mW at 1.0 / 1.1 / 1.2 GHz
   * - `2026-12-23-r15-layout <2026-12-23-r15-layout.rst>`_
     - both, four development builds at 833 ps
     - routed and extracted; partition sign-off, the top's routed reports, flat timing, targets
     - +59.0 partition (sign-off), +5.8 top (views), flat +14.0
     - 0
     - +8.4 partition (sign-off), +2.1 top and flat (FF)
     - 0 router violations
     - not run
     - top's hold buffers 8,539 (release 1.4: 22,080)
   * - `2026-12-23-r15-release <2026-12-23-r15-release.rst>`_
     - both, release run of release 1.5 (``make signoff``), tops run again after their record
     - whole sign-off of the six configurations with the release bars, and the project's checks at 833, 909 and 1,000 ps
     - +226.0 / +135.0 / +59.0 partition, +118.2 / +72.7 / +15.2 top (1.0 / 1.1 / 1.2 GHz limits); flat +97.5 / +52.0 / +14.0
     - 0
     - +8.4 partition, +1.4 top (FF, sign-off); +2.1 flat
     - 0 (frozen against release 1.4: pins, pin order, outline unchanged)
     - 0 router violations, 0 DRC violations in the windows drawn
     - block 126.9 / 139.3 / 151.9 mW; SIGNOFF PASS at five configurations, ``henna_cbc_1200`` FAIL on its record alone
   * - `2026-12-25-r15-release <2026-12-25-r15-release.rst>`_
     - both, release run of release 1.5 (``make signoff``) from a clean clone of 670b050
     - whole sign-off of the six configurations with the release bars, the project's checks at 833, 909 and 1,000 ps, and two further DRC draws at each level
     - +226.0 / +135.0 / +59.0 partition, +118.2 / +72.7 / +15.2 top (1.0 / 1.1 / 1.2 GHz limits); flat +97.5 / +52.0 / +14.0
     - 0
     - +8.4 partition, +1.4 top (FF, sign-off); +2.1 flat
     - 0 (frozen against release 1.4: pins, pin order, outline unchanged)
     - 0 router violations; 0 DRC violations in 60 of 121 partition windows and 450 of 1,320 top windows
     - block 126.9 / 139.3 / 151.9 mW; SIGNOFF PASS at all six configurations
