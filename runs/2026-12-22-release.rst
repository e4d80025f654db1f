Release 1.1: make signoff from a clean clone with the release bars
==================================================================

Release 1.1 is commit 40973a8: release 1.0 with ECO 1 (stray fill beats,
`2026-12-22-eco1 <2026-12-22-eco1.rst>`__). This run rebuilt, in a fresh clone
of that commit with ``build/`` linked to an empty folder and the lock folder
beside the clone, the partition and release 1.0's top from the RTL, then the
ECO from release 1.0's routed top, and ran the whole sign-off of the partition
and of the shipped top with the release bars, under which an open item fails,
and the project's own checks. 4 threads ran each layout step and 8 cores each
whole sign-off::

  git clone /work/main repo && ln -s <empty folder> repo/build && cd repo
  make signoff BANK_SIGNOFF_FLAGS=--release ECO_SIGNOFF_FLAGS=--release
  signoff run signoff/cbc_bank.toml -j 8 --release --out build/release-bank

The whole sign-off of each level in ``make signoff`` is itself a
``signoff run --release``. The partition's ran once more afterwards on the
same build. The shipped top's was not run a second time, for lack of time in
the session; its release run is the one inside ``make signoff``.

.. image:: 2026-12-22-release-top.png
   :width: 450

Verdicts
--------

::

  PASS signoff-bank (459 s)
  SIGNOFF PASS cbc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS eco-signoff-top (2308 s)
  SIGNOFF PASS henna_cbc-eco1: 31 passed; not applicable: antenna, rebuilt, faults
  PASS timing-bank-routed (5 s)
  PASS eco-sim (87 s)
      12 runs, 0 failed
  PASS eco-xcheck (0 s)
      XCHECK PASS: 3 runs
  PASS scan-shift-bank (33 s)
      SCAN SHIFT PASS: 2 chains
  PASS eco-scan-shift (731 s)
      SCAN SHIFT PASS: 16 chains
  PASS eco-flat-timing (21 s)
      FLAT TIMING PASS henna_cbc func SS: wns 38.3 tns 0.0 hold 14.9 ps
      FLAT TIMING PASS henna_cbc func FF: wns 238.9 tns 0.0 hold 2.4 ps
      FLAT TIMING PASS henna_cbc shift SS: wns 4669.9 tns 0.0 hold 14.9 ps
      FLAT TIMING PASS henna_cbc shift FF: wns 4821.4 tns 0.0 hold 2.4 ps
  PASS eco-check-final (19 s)
      bump map current: 154 pads
      power stacks: clean
      PIN ORDER PASS
      TOP FLOORPLAN PASS
      SCAN CHAINS PASS
  PASS eco-check-targets (6 s)
      TARGETS PASS: 0 failed
  10 passed, 0 failed
  real 61m8.102s

  signoff run signoff/cbc_bank.toml -j 8 --release --out build/release-bank    (7 min 0 s)
  SIGNOFF PASS cbc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.0's top was rebuilt on the way, as the ECO's start, and its final
DEF is byte for byte that of run 2026-12-21-release. The ECO's final DEF is
byte for byte that of the development build in 2026-12-22-eco1 and of the
rehearsal below. Release 1.0's top sign-off (``make signoff-top``) was not
part of this run.

Figures
-------

========================================= ==================== ====================
figure                                    ``cbc_bank``         ``henna_cbc`` (1.1)
========================================= ==================== ====================
setup at SS, func                         +68.4 ps             +49.1 ps
hold at FF, func                          +9.0 ps              +9.1 ps
setup at SS, shift                                             +4,674.8 ps
static drop, VDD and VSS (limit)          0.19%, 0.18% (0.5%)  1.18%, 1.63% (2.5%)
power, TT, sustained workload             15.9 mW              155.7 mW
synthesized cells (ceiling)               11,183 (22,400)      30,519 (62,000)
placed cells without fillers, with taps   16,550               67,879
die area (goal)                           10,143 um2           128,334 um2
DRC violations, router violations         0, 0                 0, 0
ECO: cells added, removed, resized, moved                      367, 0, 0, 0 (goals 600, 150, 0, 0)
ECO: nets rerouted                                             1,235 (goal 2,000)
========================================= ==================== ====================

The synthesized count of the top is that of the patched synthesis, which the
sign-off's equivalence check compares the layout with. The layout's own logic
is release 1.0's synthesis with the patch. The eight partitions and the top
hold 200,279 placed cells, 187,821 without the 12,458 taps, against the
statement of work's 186,000.

The frozen check, against release 1.0's final DEF::

  PASS  frozen       5 of 5 items passed
  pins pass 0 changes
  pin_order pass 0 changes
  outline pass 0 changes
  placement pass 0 changes
  clock_tree pass 0 changes

Rehearsal
---------

A first clean ``make signoff`` with the same flags ran on commit be7c1ae,
before the ECO's bench cases had landed, so that the new make rules were seen
to rebuild everything from an empty folder. All ten steps passed in 56 min
43 s, with SIGNOFF PASS at the partition (29 checks) and at the shipped top
(31 checks). Its final DEFs are those of this run.

Open
----

* One mutant of the sign-off's review draw (``--seed 2``), the partitions'
  reset released three edges early, survives there, because the sign-off's
  bench may look only at the ports. The project's own reset bench catches it.
* The sign-off's mutant draw put no mutant in the ECO's new lines; the nine
  made by hand there were caught outside the sign-off.
* The chip-level halo and the spacing along the block's edges are not
  checked, and no ATPG has been run.

Correction (run 2026-12-22-1100-start): the flat timing script of this run read the
constraints before the parasitics. Read in the right order, release 1.1's flat hold at FF
is +2.8 ps, not +2.4 ps; setup stays +38.3 ps and every item still passes.
