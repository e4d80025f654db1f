Release 1.5: the release run of 670b050
=======================================

Run 2026-12-25-r15-release. ``make signoff`` from a clean clone of commit
670b050, with ``build/`` linked to an empty folder, on the 15 cores of this
machine, from 10:00 to 16:02 (exit 0). It rebuilt release 1.4's final databases from
08d63b6 as the frozen start, built release 1.5 at both levels (the partition
at 4 threads, the top at 8), and ran the six sign-offs with the release bars
in one lane beside the project's own checks at 833, 909 and 1,000 ps in the
other. In the sign-off lane the two further DRC draws of each level ran after
the sign-offs and before ``drc-windows``, which reads both. Nothing was run
again by hand and no step was rerun.

This machine's cores run at 2.0 GHz, and every step took about twice as long
as in run 2026-12-23-r15-release (``signoff-bank`` 4,151 s against 1,884 s,
``scan-shift`` 1,808 s against 787 s).

Verdicts
--------

::

  SIGNOFF PASS cbc_bank: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS cbc_bank_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS cbc_bank_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS henna_cbc: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS henna_cbc_1100: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS henna_cbc_1200: 31 passed; not applicable: antenna, rebuilt, faults

Each top read its own bin's partition report (``bank_report``). No row of
``runs/signoff.csv`` was written or changed: a release run compares its
figures with the record and writes none.

.. list-table:: Steps of the release run
   :header-rows: 1

   * - lane
     - steps and results
   * - builds
     - ``release-builds`` PASS (2,320 s), ``frozen-start`` PASS (2,089 s)
   * - sign-offs
     - ``signoff-bank`` PASS (4,151 s), ``signoff-top`` PASS (9,485 s),
       ``check-block-power`` PASS (8 s), ``check-block-power-probe`` PASS
       (3 s), ``power-compare-r15`` PASS (27 s), ``drc-seeds`` PASS (5,553 s),
       ``drc-windows`` PASS (164 s); 7 passed, 0 failed
   * - checks
     - ``flat-timing-bins`` PASS (238 s), ``scan-shift`` PASS (1,808 s),
       ``gated-clock-sim`` and its three probes PASS, ``xcheck`` PASS,
       ``page-release-case`` PASS, ``check-top-final`` PASS (50 s),
       ``check-spares-grades`` PASS (19 s), ``views`` PASS (77 s),
       ``check-targets-bins`` PASS (760 s), ``check-targets-spread-probe``
       PASS, ``check-targets-arrival-probe`` PASS, ``review-draw`` PASS
       (783 s), ``review-survivor-xcheck`` PASS, ``stepping-mutants`` PASS
       (4,441 s); 17 passed, 0 failed

Layout
------

The final DEFs are those of run 2026-12-23-r15-release to the byte, and
release 1.4's finals repeated as released:

.. list-table::
   :header-rows: 1

   * - level
     - final DEF, sha256
   * - partition
     - ``2eb86c5c17fae11268dfb884adfccb213d0322f8e7cf7c4f16c4076d6ffc8571``
   * - top
     - ``9014cf68f45d7aefce41fb92b485c085d57aef47a3f9d3f128b7ad85bd1b24e9``

Figures
-------

Read from the six sign-offs' reports and the flat timing of this run; each
equals the figure of run 2026-12-23-r15-release to the last digit given.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 GHz limits
     - 1.1 GHz limits
     - 1.2 GHz limits
   * - setup at SS: partition / top (sign-off) / flat
     - +226.0 / +118.2 / +97.5 ps
     - +135.0 / +72.7 / +52.0 ps
     - +59.0 / +15.2 / +14.0 ps
   * - hold at FF: partition / top (sign-off) / flat
     - +8.4 / +1.4 / +2.1 ps
     - the same
     - the same
   * - scan shift at 100 MHz, setup / hold (flat)
     - +4,664.2 / +2.1 ps
     - the same
     - the same
   * - power: partition / block
     - 12.56 / 126.9 mW (ceiling 133.2)
     - 13.78 / 139.3 mW (ceiling 146.2)
     - 15.03 / 151.9 mW (ceiling 159.5)
   * - static drop, partition / top
     - 0.23% / 1.28%
     - 0.26% / 1.41%
     - 0.28% / 1.54%
   * - sign-off mutant draw, caught: partition / top
     - 29 of 30 / 30 of 30 (control 19 of 20 / 20 of 20)
     - the same
     - the same

The partition's two survivors are 23 and 108, the two terms of the SRAM
gates' enable, as in run 2026-12-23-r15-release; the gated-clock simulation
catches both. Scan shift passed through both of the partition's chains and all 16 of the
top's (chains of 2,955 and 2,956 flops). The review draw on the 1.2 GHz
configuration (seed 2) passed with one control survivor, 108 in the reset
control, which releases the partitions' reset early; the project's reset
bench fails on it at all three seeds, so ``review-survivor-xcheck`` passed. The gated-clock simulation caught 8 of 8 enable mutants.

DRC
---

Each whole sign-off ran the deck on its sample of windows with 0 violations
(the partition 36 of 121 windows, the top 264 of 1,320). The further draws
(seeds 2 and 3, at 12 cores) passed at both levels, and ``drc-windows``
counted the windows that the whole sign-off of the 1.2 GHz configuration and
the two draws drew together::

  build/signoff/cbc_bank_1200: drc pass, 36 windows, 36 not drawn before
  build/drc-seeds/cbc_bank_1200-2: drc pass, 36 windows, 14 not drawn before
  build/drc-seeds/cbc_bank_1200-3: drc pass, 36 windows, 10 not drawn before
  60 of 121 windows drawn at least once (49.6%) in 3 runs
  DRC WINDOWS PASS: every run passed drc
  build/signoff/henna_cbc_1200: drc pass, 264 windows, 264 not drawn before
  build/drc-seeds/henna_cbc_1200-2: drc pass, 264 windows, 119 not drawn before
  build/drc-seeds/henna_cbc_1200-3: drc pass, 264 windows, 67 not drawn before
  450 of 1320 windows drawn at least once (34.1%) in 3 runs
  DRC WINDOWS PASS: every run passed drc

The windows never drawn, 61 of the partition's and 870 of the top's, were
not checked by the deck in any run.

What was not run
----------------

No ATPG was run. The chip-level halo and spacing were not checked. DRC ran
on the sign-offs' samples of windows and the further draws named above, not
on the whole die.
