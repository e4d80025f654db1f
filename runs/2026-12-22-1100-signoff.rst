1.1 GHz grade: whole sign-off of both levels on the development build, and the view check
=========================================================================================

Whole sign-off of ``cbc_bank_1100`` and ``henna_cbc_1100`` on the grade's development
build (``build/g1100``, made with ``make bank-1100`` and ``make top-1100`` from commit
2f8f6ed with B's settings of run 2026-12-22-1100-trials), without the release bars and with
``--record`` (the figures are in ``runs/signoff.csv``), and the project's own checks on the
same build. This is not the release run: the build was made step by step in one folder and
the sign-off ran without ``--release``.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup SS (ps)
     - hold FF (ps)
     - power (mW)
     - other figures
   * - ``cbc_bank_1100``
     - SIGNOFF PASS, 29 checks
     - +66.8
     - +9.6
     - 17.16
     - 11,239 cells after synthesis; 456 SLVT of 13,928 cells (3.3%)
   * - ``henna_cbc_1100``
     - SIGNOFF PASS, 30 checks
     - +32.0
     - +11.5
     - 170.1 (each partition 17.16)
     - 31,193 cells after synthesis; static drop VDD 1.276%, VSS 1.756%; frozen pins,
       pin order and outline against release 1.1: 0 changes; read latency 8 cycles at
       every bank, 8 reads and 31.787 bytes of fill per cycle

The top's whole run took about 38 minutes at ``-j 8`` (log
``build/g1100/flow-top/signoff.log``, not kept).

Project checks on the same build
--------------------------------

All passed: ``make scan-shift-1100`` (both chains of the partition and the 16 of the top),
``make eco-xcheck`` (three seeds), ``make check-final-1100`` (stacked vias, pin order,
floorplan, chains), ``make check-targets-1100`` (top SLVT 13.9% of its cells; clock spread
at the port registers 26.7 ps at SS and 17.4 ps at FF, limit 45.5 ps) and ``make
check-targets-spread-probe-1100`` (the target script fails on a spread of 46 ps, as it
must). Flat timing across both levels at 909 ps: +12.3 ps setup at SS, +10.6 ps hold at FF
in ``func``.

The hand-off view check of the top
----------------------------------

``make top-1100`` stopped in the view check (``scripts/compare_liberty.py``, partition
outputs into the top's registers, hold at FF, tolerance 2.0 ps): at ``u_bank5/ret_valid``
the view session read 364.6 ps and the flat session 353.6 ps, 11.0 ps apart.

Cause: each session asked for the worst hold path through the pin and edge into the
register, and the worst path is chosen by slack, not by arrival. The register
``gen_skid[5].u_skid.count_q[0]`` has different hold times for a rising and a falling
``D``, and the two paths from a rising ``ret_valid`` (through an inverter to a falling
``D``, 364.6 ps, and through an AND2 to a rising ``D``, 353.6 ps) have nearly the same
hold slack. A fraction of a picosecond tipped the view session to the falling ``D`` and
the flat session to the rising one, so the check compared two different paths.

Fix (commit 9509a51): both sessions now time each pin, edge and register once for each
edge at the register's input, and the script compares like with like. On the grade's
rebuild the four paths of that pin read 353.83 / 353.56, 364.56 / 364.32, 366.53 / 366.16
and 353.43 / 353.01 ps (view / flat), at most 0.42 ps apart. Over all 1,464 pins and 2,944
paths the view reads from 0.79 ps earlier to 1.90 ps later than flat
(``u_bank1/ret_tag[24]``, rising), within the 2.0 ps that the integration notes ask the
chip to carry. ``make top-1100`` now passes.

The same commit makes the top's copy of the partition views depend on the views, so that a
build from an empty folder writes the views before it copies them; without it, ``make
final-bank eco-top`` from an empty folder stopped at the missing ``cbc_bank.lef``.
