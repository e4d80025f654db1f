Release 1.0: make signoff from a clean clone with the release bars
==================================================================

Release 1.0 is commit c509c18. This run rebuilt both levels from the RTL in a
fresh clone of that commit, with ``build/`` linked to an empty folder, 4
threads for every layout step and 8 cores for each whole sign-off, and the
lock folder beside the clone. The whole sign-off of each level ran with the
release bars, under which an open item fails, and compared its figures with
``runs/signoff.csv`` as recorded by
`2026-12-21-closure <2026-12-21-closure.rst>`__::

  git clone /work/main repo && ln -s <empty folder> repo/build && cd repo
  make signoff BANK_SIGNOFF_FLAGS=--release TOP_SIGNOFF_FLAGS=--release
  make views
  make picture-bank picture-top-routed
  signoff run signoff/cbc_bank.toml -j 8 --release
  signoff run signoff/henna_cbc.toml -j 8 --release

``make signoff`` took 59 min 40 s and ended with exit 0. ``make views`` then
found every view built and wrote the checksums of its 28 files.

.. image:: 2026-12-21-release-top.png
   :width: 450

.. image:: 2026-12-21-release-bank.png
   :width: 250

Verdicts
--------

::

  PASS signoff-bank (514 s)
  SIGNOFF PASS cbc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS signoff-top (2241 s)
  SIGNOFF PASS henna_cbc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  PASS timing-bank-routed (4 s)
  PASS timing-top-routed (9 s)
  PASS sim (47 s)
      12 runs, 0 failed
  PASS xcheck (1 s)
      XCHECK PASS: 3 runs
  PASS scan-shift-bank (33 s)
      SCAN SHIFT PASS: 2 chains
  PASS scan-shift-top (686 s)
      SCAN SHIFT PASS: 16 chains
  PASS flat-timing (22 s)
      FLAT TIMING PASS henna_cbc func SS: wns 39.4 tns 0.0 hold 14.9 ps
      FLAT TIMING PASS henna_cbc func FF: wns 238.8 tns 0.0 hold 2.3 ps
      FLAT TIMING PASS henna_cbc shift SS: wns 4669.9 tns 0.0 hold 14.9 ps
      FLAT TIMING PASS henna_cbc shift FF: wns 4821.4 tns 0.0 hold 2.3 ps
  PASS check-top-final (18 s)
      bump map current: 154 pads
      power stacks: clean
      PIN ORDER PASS
      TOP FLOORPLAN PASS
      SCAN CHAINS PASS
  PASS check-targets (5 s)
      TARGETS PASS: 0 failed
  11 passed, 0 failed

After ``make signoff``, the release bars were applied once more to each level
on the same build, one whole sign-off at a time::

  signoff run signoff/cbc_bank.toml -j 8 --release     (7 min 0 s)
  SIGNOFF PASS cbc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  signoff run signoff/henna_cbc.toml -j 8 --release    (32 min 17 s)
  SIGNOFF PASS henna_cbc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures
-------

========================================= ==================== ====================
figure                                    ``cbc_bank``         ``henna_cbc``
========================================= ==================== ====================
setup at SS, func                         +68.4 ps             +50.4 ps
hold at FF, func                          +9.0 ps              +8.2 ps
static drop, VDD and VSS (limit)          0.19%, 0.18% (0.5%)  1.18%, 1.63% (2.5%)
power, TT, sustained workload             15.9 mW              155.6 mW
synthesized cells (ceiling)               11,183 (22,400)      31,015 (62,000)
placed cells without fillers, with taps   16,550               67,512
die area (goal)                           10,143 um2           128,334 um2
DRC violations, router violations         0, 0                 0, 0
========================================= ==================== ====================

The size check counts 11,180 cells for the partition with buffers and ties
aside; the 11,183 above is the synthesis figure of the sign-off. The eight
partitions and the top hold 199,912 placed cells, 187,454 without their
12,458 taps, against the statement of work's 186,000.

Differences from the closing run
--------------------------------

The final DEFs of both levels and the top's routed timing reports are byte
for byte those of 2026-12-21-closure, and every sign-off figure is the same.
The differences are the release bars, the lock check, which now had the lock
folder to compare with and passed, the record check, which compared the
figures instead of writing them, the partition's floorplan DEF, which make now
writes for the target script, and the routed timing reports, which
``make signoff`` now writes. The run was 14 minutes shorter, mostly in the
top's sign-off, which had the machine to itself this time.

Open
----

* One mutant of the sign-off's review draw (``--seed 2``), the partitions'
  reset released three edges early, survives there, because the sign-off's
  bench may look only at the ports. The project's own reset bench catches it.
* The chip-level halo and the spacing along the block's edges are not
  checked, and no ATPG has been run.
