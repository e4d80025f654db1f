First make signoff from a clean clone
======================================

This run rebuilt both levels from the RTL in a fresh clone of commit 4819830,
with ``build/`` linked to an empty folder and 4 threads for every layout step
(``THREADS`` in the tools' make include), then ran the whole sign-off of each
level and the project's own checks::

  git clone /work/main repo && ln -s <empty folder> repo/build && cd repo
  make signoff BANK_SIGNOFF_FLAGS=--record TOP_SIGNOFF_FLAGS=--record

It took 73 min 42 s. The clone had no lock folder beside it, so the lock
check had nothing to compare and reported N/A. The sign-off figures were
written to ``runs/signoff.csv``, which the next commit took over.

Verdicts
--------

::

  PASS signoff-bank (744 s)
  SIGNOFF PASS cbc_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  PASS signoff-top (2842 s)
  SIGNOFF PASS henna_cbc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  PASS sim (48 s)
  PASS xcheck (0 s)
  PASS scan-shift-bank (33 s)
  PASS scan-shift-top (707 s)
  PASS flat-timing (23 s)
  PASS check-top-final (19 s)
  FAIL check-targets (6 s)
      FAIL partition utilization: no file build/flow-bank/floorplan.def
      TARGETS FAIL: 1 failed
  8 passed, 1 failed

Both levels signed off. The one failure was the target script, which reads
the partition's floorplan DEF for its starting utilization. That DEF is
written only by the partition's floorplan target, which nothing in the chain
of ``make signoff`` asked for, so in an earlier, stage-by-stage tree it had
always been there. The other eleven targets passed.

Fix
---

``check-targets`` now depends on the partition's floorplan DEF, which make
writes from the saved floorplan database without running any stage again.
In this same build the target script then passed (``TARGETS PASS: 0
failed``). ``make signoff`` also writes the routed timing reports of both
levels now, which the integration notes quote. The whole run was repeated
from a clean clone as
`2026-12-21-release <2026-12-21-release.rst>`__.

Before that, the partition's whole sign-off was run once more on this build
with the release bars, with the lock folder now beside the clone::

  signoff run signoff/cbc_bank.toml -j 8 --release
  SIGNOFF PASS cbc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
