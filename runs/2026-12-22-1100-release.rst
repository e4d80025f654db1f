Release 1.2: make signoff-1100 from a clean clone with the release bars
=======================================================================

Release 1.2 is commit 092b61e: the 1.1 GHz grade (909 ps) of release 1.1. This run, in a
fresh clone of that commit with ``build/`` linked to an empty folder, built release 1.1's
partition, release 1.0's top and the ECO top (the frozen start of both grade levels), built
the grade's partition and top from release 1.1's RTL, ran the whole sign-off of
``cbc_bank_1100`` and ``henna_cbc_1100`` with the release bars (``--release``: nothing may
be open), then the project's own checks on the grade. 4 threads ran each layout step and 8
cores each whole sign-off::

  git clone /work/main repo && ln -s <empty folder> repo/build && cd repo
  make signoff-1100 GRADE_SIGNOFF_FLAGS=--release

It started at 19:31:08 and ended at 20:52:43 (81 min 35 s).

.. image:: 2026-12-22-1100-top.png
   :width: 450

The picture is the grade top's routed layout from this run (``make picture-1100``).

A first attempt from a clean clone of 9509a51, started 19:15, failed its first step: the
partition's sign-off read the patched sources in ``build/eco/src``, which no earlier step
of that run had written, and its design, bench, coverage, mutants, gatesim, rtl, macros,
power, drop and record checks failed on the missing files. It was stopped, and commit
092b61e makes the partition's sign-off (and its early sign-off) write the patched sources
first.

Verdicts
--------

::

  PASS signoff-bank-1100 (759 s)
  SIGNOFF PASS cbc_bank_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS signoff-top-1100 (2912 s)
  SIGNOFF PASS henna_cbc_1100: 31 passed; not applicable: antenna, rebuilt, faults
  PASS flat-timing-1100 (32 s)
      FLAT TIMING PASS henna_cbc func SS: wns 12.3 tns 0.0 hold 28.6 ps
      FLAT TIMING PASS henna_cbc func FF: wns 174.0 tns 0.0 hold 10.6 ps
      FLAT TIMING PASS henna_cbc shift SS: wns 4692.0 tns 0.0 hold 28.6 ps
      FLAT TIMING PASS henna_cbc shift FF: wns 4835.5 tns 0.0 hold 10.6 ps
  PASS scan-shift-1100 (1047 s)
      SCAN SHIFT PASS: 2 chains   (partition, 2,162 flops each)
      SCAN SHIFT PASS: 16 chains  (top, 2,931 or 2,932 flops each)
  PASS eco-xcheck (0 s)
      XCHECK PASS: 3 runs
  PASS check-final-1100 (19 s)
      PIN ORDER PASS
      TOP FLOORPLAN PASS
      SCAN CHAINS PASS
  PASS check-targets-1100 (119 s)
      TARGETS PASS: 0 failed
  PASS check-targets-spread-probe-1100 (7 s)
      FAIL port register clocks: ... every one within 46.0 ps of the mean 439.3 ps
        (at most 45.5, 5% of the period 909.0 ps) in build/g1100/checks/spread_probe.rpt
      TARGETS FAIL: 1 failed
      SPREAD PROBE PASS: the target script failed on a spread of 46 ps at the grade's period
  8 passed, 0 failed

``eco-xcheck`` took 0 s of its own because the patched reset bench had been compiled by the
sign-off steps before it; its three seeds ran.

Final DEFs (sha256, first 12 digits): release 1.1's partition f7a78383cb33, release 1.0's top
ce54b9f497f1 and the ECO top 3d8ec54d8a74, byte for byte those of a build of 40973a8
(release 1.1's commit) made on this machine before; the DEFs of run 2026-12-22-release
itself were not kept, so the comparison is with that rebuild. The grade's partition f8a324a80064 and top
a7e21be1b2a2, byte for byte those of the development build made earlier in this session.

Figures
-------

========================================= ======================= =======================
figure                                    ``cbc_bank_1100``       ``henna_cbc_1100``
========================================= ======================= =======================
period in ``func``                        909 ps                  909 ps
setup at SS, func                         +66.8 ps                +32.0 ps
hold at FF, func                          +9.6 ps                 +11.5 ps
setup at SS, shift                        +9,157.8 ps             +4,699.6 ps
static drop, VDD and VSS (limit)          0.20%, 0.20% (0.5%)     1.28%, 1.76% (2.5%)
power, TT, sustained workload             17.16 mW (SRAMs 13.94)  170.08 mW
synthesized cells (ceiling)               11,239 (22,400)         31,193 (62,000)
placed cells (sign-off's count)           13,928                  60,674
SLVT (target script)                      456, 3.3%               8,425, 13.9%
clock spread at port registers (flat)     -                       26.7 ps SS, 17.4 ps FF (45.5)
frozen against release 1.1                pins, pin order,        pins, pin order,
                                          outline: 0 changes      outline: 0 changes
DRC violations / router violations        0 / 0                   0 / 0
bench: latency, reads, fill bytes         8 / 8, 8.000, 31.787    8 / 8, 8.000, 31.787
========================================= ======================= =======================

Notes of the sign-off, as printed
---------------------------------

These are weaker than a full check and stand as the sign-off gives them::

  henna_cbc_1100 equiv: not a full proof: 160 of 40125 compare points rest on 20000 random
    cycles (u_pages.read_count_q[100], u_pages.read_count_q[101], u_pages.read_count_q[102]
    and 157 more)
  henna_cbc_1100 drc: the deck ran on 264 of the die's 1320 windows; --seed draws others
  cbc_bank_1100 drc: the deck ran on 36 of the die's 121 windows; --seed draws others
  henna_cbc_1100 power: activity comes from a run without cell delays, so glitch power is left out
  henna_cbc_1100 lvs: asap7 has no LVS deck: the GDS's metal and vias were traced to the
    cells' pins, and no device was extracted
  henna_cbc_1100 slack: timed by the project's Liberty views as given, not flat: cbc_bank

Flat timing across both levels, above, is the project's own check of the last note.

Not part of this run
--------------------

- The grade's hand-off views beyond the top's stage rules (``make views-1100``) were built
  on the development build, whose final DEFs are the same, not in this clone.
- Release 1.1's own sign-off (``make signoff``) is not part of ``make signoff-1100``. It was
  run separately, below.

Release 1.1 from main
---------------------

``make signoff BANK_SIGNOFF_FLAGS=--release ECO_SIGNOFF_FLAGS=--release`` on the
development tree, whose make rules, scripts and sources were those of 092b61e (only
documents differed), from 20:37:14 to 21:39:58, with the release 1.1 layouts already built
there (final DEFs f7a78383cb33, ce54b9f497f1, 3d8ec54d8a74, as above)::

  PASS signoff-bank (483 s)
  SIGNOFF PASS cbc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS eco-signoff-top
  SIGNOFF PASS henna_cbc-eco1: 31 passed; not applicable: antenna, rebuilt, faults
  PASS eco-flat-timing (37 s)
      FLAT TIMING PASS henna_cbc func SS: wns 38.3 tns 0.0 hold 14.9 ps
      FLAT TIMING PASS henna_cbc func FF: wns 239.3 tns 0.0 hold 2.8 ps
  PASS eco-scan-shift (797 s), eco-check-final, eco-check-targets, eco-sim, eco-xcheck,
       scan-shift-bank, timing-bank-routed
  10 passed, 0 failed

Release 1.1's top sign-off prints the same two notes as the grade's (equivalence not a full
proof on 160 of 40,125 compare points; DRC on 264 of 1,320 windows).

Review draw
-----------

After the run, ``signoff run signoff/henna_cbc_1100.toml -j 4 --only mutants --seed 2`` on
the development build (same final DEFs; the mutants check reads the sources and bench) gave
``PASS mutants 2 of 2`` with one survivor, as on release 1.1::

  survivor 109 (control): .../eco/src/rtl/cbc_reset_control.sv:35:
    'release_count_q == COUNT_W'(PARTITION_RELEASE - 1)' inverted in
    'partition_rst_n_q <= 1'b1;', in the logic of u_reset.partition_rst_n_q

The sign-off's bench may look only at the ports, and no port shows the partitions' reset
released early; the project's reset bench (``make eco-xcheck``) checks the release edge.
The bench is locked for this release, so the survivor stays listed.
