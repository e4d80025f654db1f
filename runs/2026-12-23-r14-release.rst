Release 1.4: release run
========================

Release 1.4 is commit 08d63b6, the second stepping of release 1.3. From a
clean clone of that commit, with ``build/`` linked to an empty folder, ``make
signoff`` rebuilt release 1.3's final DEFs from its commit as the frozen start
beside release 1.4's layout of both levels, then ran the whole sign-off of
``cbc_bank``, ``cbc_bank_1100``, ``henna_cbc`` and ``henna_cbc_1100`` with the
release bars in one lane and the project's own checks at both periods in the
other. It ran on 15 cores from 14:57 to 16:28 and ended with exit status 0:
SIGNOFF PASS at all four configurations and all 22 steps passed (release
builds 793 s, frozen start 748 s, partition sign-offs 1,148 s, top sign-offs
3,469 s, the checks lane 15 of 15). Every figure below is this run's; the
first run (next section) built the same DEFs and gave the same figures.

A second run of 08d63b6 had started at 12:41 on the earlier machine and was
cut off, with its build folder, when that machine was replaced; it left no
result, and this run is the one recorded.

An earlier release run
----------------------

A first run of the same target, from commit bfce9d5 (the same design, flow
and configurations), ran from 08:55 to 12:30 on the earlier machine. It built both
levels with the DEF hashes below and passed every sign-off check but one at
all four configurations: ``record`` failed, since ``runs/signoff.csv`` still
held release 1.1's figures under the names ``cbc_bank`` and ``henna_cbc``,
which release 1.4 now uses (for example ``power_mw: 12.439, recorded as
15.923``). The top's ``levels`` check failed with it, because it reads the
partition's verdict. Two of the project's steps failed too:

- ``check-power-probe``: the target script failed on the top's own power
  against the probe's goal, as it must, but the probe looked for "at most 1.0
  mW" where the script prints "at most 1 mW", and so reported a miss.
- ``stepping-mutants``: two of the seven hand-made mutants of the kept sums,
  the read-pending term taken from the deliveries and the read-pending term
  left out, survived the held bench (18 runs, 0 failed each). Both let a page
  be freed in the cycle in which a read of it is counted, which the held
  bench never drives. The gated-clock mutants were not reached.

The fixes, each in a commit of its own: the figures renewed by the sign-off's
``--record`` with ``--only placement,routing,power,slack`` on the first run's
build (d280821); the probe's goal written as the script prints it (08d63b6);
and a bench case of its own, ``sim/cases/page_release_tb.sv`` (``make
page-release-case``), on the page tracker alone, from the interface's rule
that a page is freed only when no read of it is waiting to be counted: a page
is ended in the cycle of a read of it and must stay allocated until the read
is delivered, for each of the eight ports, and once more with the read a
cycle earlier (16 cases). It passes on the RTL and fails on both survivors
(40 errors each); ``sums-mutants`` now runs it beside the held bench, and it
is in ``make ci`` and ``make signoff`` (38b5310). The held bench itself is
unchanged. The same commit gives the top's two sign-offs 12 cores in the
release run in place of 8.

Verdicts
--------

::

  SIGNOFF PASS cbc_bank: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS cbc_bank_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS henna_cbc: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS henna_cbc_1100: 31 passed; not applicable: antenna, rebuilt, faults

  PASS release-builds (793 s)
  PASS frozen-start (748 s)
  PASS signoff-bank (1148 s)
  PASS signoff-top (3469 s)
  PASS check-power-goals (4 s)
  PASS check-power-probe (1 s)
  PASS power-breakdown-r14 (11 s)
  PASS flat-timing-grades (69 s)
  PASS scan-shift (594 s)
  PASS gated-clock-sim (0 s)
  PASS gated-clock-probe-open (0 s)
  PASS gated-clock-probe-miss (1 s)
  PASS xcheck (0 s)
  PASS page-release-case (0 s)
  PASS check-top-final (21 s)
  PASS check-spares-grades (11 s)
  PASS check-targets-grades (294 s)
  PASS check-targets-spread-probe (9 s)
  PASS views (18 s)
  PASS review-draw (563 s)
  PASS review-survivor-xcheck (0 s)
  PASS stepping-mutants (2082 s)

The first run's verdicts, for comparison (commit bfce9d5)::

  SIGNOFF FAIL cbc_bank (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF FAIL cbc_bank_1100 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF FAIL henna_cbc (not signed off): 29 passed; failed: levels, record; not applicable: antenna, rebuilt, faults
  SIGNOFF FAIL henna_cbc_1100 (not signed off): 29 passed; failed: levels, record; not applicable: antenna, rebuilt, faults

An excerpt of the partition's sign-off at 909 ps (``cbc_bank_1100``)::

  PASS  slack        36 of 36 items passed, 72 s
  PASS  equiv        6 of 6 items passed, 79 s
  PASS  bench        15 of 15 items passed, 370 s
  PASS  drc          3 of 3 items passed, 515 s
          note: the deck ran on 36 of the die's 121 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 590 s
          note: survivor 23 (all): rtl/cbc_bank.sv:184: g_port[7].u_queue.head_index[5] stuck at 0 in 'head_index[p][SUB_BIT] == 1'(s)', in the logic of g_sram_clock[0].head_names
          note: survivor 108 (control): rtl/cbc_bank.sv:208: '(|head_names) | (|arrival_names) | fill_names' stuck at 1, in the logic of sram_clock_enable
  PASS  record       18 of 18 items passed, 0 s
  figures: ... power_mw=13.65 period_ns=0.909 setup_slack_ns=0.050887 hold_slack_ns=0.007532 timed_endpoints=18484 ...

.. list-table:: Sign-off figures (each configuration with its own grade's constraints)
   :header-rows: 1
   :widths: 22 13 12 14 13 13 13

   * - configuration
     - setup at SS
     - hold at FF
     - shift setup
     - power (TT)
     - drop VDD / VSS
     - leakage (TT)
   * - ``cbc_bank``
     - +141.9 ps
     - +7.5 ps
     - +9,141.9 ps
     - 12.44 mW
     - 0.23% / 0.19%
     - 0.274 mW
   * - ``cbc_bank_1100``
     - +50.9 ps
     - +7.5 ps
     - +9,141.9 ps
     - 13.65 mW
     - 0.25% / 0.21%
     - 0.274 mW
   * - ``henna_cbc``
     - +77.4 ps
     - +15.5 ps
     - +4,658.2 ps
     - 136.5 mW
     - 1.02% / 1.40%
     - 0.078 mW
   * - ``henna_cbc_1100``
     - +25.7 ps
     - +15.5 ps
     - +4,658.2 ps
     - 139.2 mW
     - 1.02% / 1.40%
     - 0.078 mW

The top's power counts each partition at 13.65 mW, the figure of
``cbc_bank_1100``, under both grades' limits, as in release 1.3. The top's
leakage is the table's own (the partitions' leakage is inside their
13.65 mW).

The sign-off's own items of note, at both grades:

- rtl: the top's RTL comparison proves all 12,370 of 12,370 registers' next
  states, 1,132 outputs and 2,048 macro inputs, with no compare point on
  random cycles (release 1.3 left 160 read-count points there). The
  partition's proves 4,358 registers and 278 macro inputs, the two gated
  SRAM clock pins among them.
- frozen: pins, pin order and outline show 0 changes against release 1.3's
  final DEFs at both levels, rebuilt from af4b85b in the same run. Every
  layer is new: at the top 13,320 cells added, 13,169 removed, 27,289
  resized and 79,486 nets rerouted against the shipped top; the release bars
  hold only pins, pin order and outline here.
- goals: 1 of 1 in the partition, 5 of 5 at the top.
- drc: "the deck ran on 264 of the die's 1320 windows" (36 of 121 in the
  partition), 0 violations in the windows drawn. No further seeds were run on
  release 1.4.
- mutants: in the partition 48 of 50 caught (29 of 30 in the draw over all
  lines, 19 of 20 over control); the two survivors are in the SRAM gates'
  enables (23: port 7's head sub-bank bit stuck at 0; 108: the request and
  fill terms stuck at 1). Neither changes data at the ports, which is all the
  sign-off's bench sees; the gated-clock simulation catches both, as the
  hand-made mutants ``head_bit_stuck`` and ``three_terms_stuck``. At the
  top, 50 of 51 caught and one judged equivalent by the sign-off.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - step
     - result
   * - ``frozen-start``
     - release 1.3's base partition and shipped top rebuilt from af4b85b, with
       the DEF hashes of its record (``5edb95f2da77``, ``a2fafc46e530``)
   * - ``flat-timing-grades``
     - 909 ps: setup +23.4 ps at SS, hold +8.3 ps at FF in ``func``, shift
       +4,648.9 / +8.3 ps; 1,000 ps: +68.9 / +8.3 ps, shift the same
   * - ``scan-shift``
     - both partition chains (2,180 flops each) and all 16 top chains (2,955
       or 2,956 flops, spare flops included) shift
   * - ``gated-clock-sim`` and its probes
     - 5,086 cycles (50 in shift): even macro 1,839 accesses and 3,973 edges,
       odd 1,926 and 4,068, 0 errors; the always-enabled gate fails ("clocked
       though nothing names it") and the gate that misses an access fails
   * - ``xcheck``
     - 3 of 3 seeds, no control output unknown after reset
   * - ``page-release-case``
     - 16 of 16 cases
   * - ``check-top-final``
     - pin order, floorplan and chains of the routed top (16 chains, 12,407
       scan flops)
   * - ``check-spares-grades``
     - partition 13 groups, 169 cells, 17.11 um at most; top 46 groups, 598
       cells, 21.54 um at most (limit 22.5 um); none in a halo, keep-out or
       fence; every spare flop on a chain and the clock tree; the probe (a
       group moved into an SRAM's halo) fails, as it must
   * - ``check-targets-grades``
     - every target at both periods; SLVT 0.0% of the partition's cells and
       2.3% of the top's; port register clocks within 39.4 ps at SS and
       21.3 ps at FF of the mean at 1,000 ps (limit 50 ps) and within the
       limit of 45.5 ps at 909 ps; the probe at 46 ps fails
   * - ``views``
     - 36 files in ``build/views.sha256``
   * - ``review-draw``
     - the sign-off's mutants check with ``--seed 2`` on ``henna_cbc_1100``:
       2 of 2 items passed
   * - ``review-survivor-xcheck``
     - the draw's survivor of releases 1.0 to 1.3 (the partitions' reset
       released early) fails the four-state reset bench at 3 of 3 seeds
   * - ``stepping-mutants``
     - 7 of 7 kept-sum mutants caught, by the held bench or the page
       release case; 7 of 8 enable mutants caught by the gated-clock
       simulation, and the arriving-request term left out passed it, as the
       target allowed at this commit, since its loss misses no access
       (see "After the release run")
   * - ``check-power-goals``, ``check-power-probe``
     - every goal met (table below); the goal check fails on the top's own
       power against a goal of 1 mW
   * - ``power-breakdown-r14``
     - the tables below


DEF hashes
----------

Both levels' final DEFs came out byte for byte as on the development build
and in the first release run.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - final DEF
     - sha256 (first 12)
   * - release 1.3 base partition, rebuilt (``build/releases/1.3/build/r13/flow-bank``)
     - 5edb95f2da77
   * - release 1.3 shipped top, rebuilt (``build/releases/1.3/build/r13/eco2``)
     - a2fafc46e530
   * - release 1.4 partition (``build/flow-bank/final.def``)
     - 1af35c9c63d7
   * - release 1.4 top (``build/flow-top/henna_cbc_final.def``)
     - 53203011751e

The layout picture of the routed top is ``runs/2026-12-23-r14-top.png``.

Power against the goals
-----------------------

.. table:: Release 1.4 against the power goals (mW), from ``make check-power-goals``

   ========================  ===========  ===========  ====
   figure                    release 1.3  release 1.4  goal
   ========================  ===========  ===========  ====
   partition, 1.0 GHz             16.127       12.439  14.5
   partition, 1.1 GHz             17.703       13.650  15.9
   top's own power, 1.0 GHz       30.655       27.31   27.6
   top's own power, 1.1 GHz       33.662       30.00   30.3
   ========================  ===========  ===========  ====

::

  PASS power cbc_bank at 1000 ps: 12.44 mW, the sign-off's power_mw, of which 5.44 mW in build/signoff/cbc_bank/power/instances.tsv and 7.00 mW added to the macros (at most 14.5 mW)
  PASS power cbc_bank_1100 at 909 ps: 13.65 mW, the sign-off's power_mw, of which 5.95 mW in build/signoff/cbc_bank_1100/power/instances.tsv and 7.70 mW added to the macros (at most 15.9 mW)
  PASS top own power henna_cbc at 1000 ps: 27.31 mW over the 210,415 instances outside u_bank0 to u_bank7 in build/signoff/henna_cbc/power/instances.tsv (at most 27.6 mW)
  PASS top own power henna_cbc_1100 at 909 ps: 30.00 mW over the 210,415 instances outside u_bank0 to u_bank7 in build/signoff/henna_cbc_1100/power/instances.tsv (at most 30.3 mW)

The partition's saving is the SRAM clock gates' (3.43 mW of its 3.69 mW at
1.0 GHz in the two SRAMs, 0.29 mW in clock tree buffers, run
2026-12-23-r14-gate). The top's is the recovery's (run 2026-12-23-r14-recovery):
2.02 mW in timing repair buffers, 0.44 mW in synthesized logic, 0.40 mW in
hold buffers and 0.30 mW in slew repair buffers; its leakage fell from 0.252
to 0.078 mW, with the SLVT cells from 9,217 to 1,509. The top's margins to its
goals are small: 0.29 mW at 1.0 GHz and 0.30 mW at 1.1 GHz.

Release 1.3 against release 1.4 by unit and cell class
-------------------------------------------------------

Made by ``make power-compare-r14`` (``scripts/power_compare.py``) from release
1.3's tables in ``runs/2026-12-23-r13-power.rst`` and release 1.4's
breakdown in ``build/power``; the tables are its output, unchanged. In
release 1.4 each SRAM unit counts two cells, the macro and its clock gate's
ICG, and ``g_sram_clock[*]`` are the gates' enable logic. Every figure is at
TT in the sign-off's workload, and the top counts each partition at the
1.1 GHz partition's figure under both limits.


.. table:: Partition, 1.0 GHz limits by unit (mW)

   =============================================  ======  =============  ======  ========  ======
   unit                                            count  cbc_bank-base   count  cbc_bank  change
   =============================================  ======  =============  ======  ========  ======
   u_sram_even (even SRAM)                             1          6.350       2     4.773  -1.577
   u_sram_odd (odd SRAM)                               1          6.349       2     4.505  -1.844
   clock tree buffers                                433          1.028     319     0.737  -0.291
   u_return_queue (return queue)                     705          0.425     705     0.427  +0.002
   synthesized logic with no hierarchical name     6,686          0.413   6,773     0.419  +0.006
   u_pending_write_buffer (pending-write buffer)   2,181          0.315   2,181     0.315  +0.000
   g_port[*].u_queue (8 request queues)            1,032          0.306   1,032     0.307  +0.001
   read pipeline (C5, C6)                            220          0.303     220     0.302  -0.001
   input registers (C3)                              253          0.253     253     0.251  -0.002
   hold buffers                                    3,030          0.141   3,003     0.145  +0.004
   port buffers                                      440          0.130     440     0.134  +0.004
   timing repair buffers (rebuffer)                  783          0.040     754     0.042  +0.002
   spare cells                                       169          0.033     169     0.033  +0.000
   credit outputs                                     10          0.015      10     0.015  +0.000
   gates remapped by timing repair (remap)            82          0.013      68     0.007  -0.006
   g_sram_clock[*]                                     -              -      10     0.013  +0.013
   u_arbiter (slot arbiter)                            8          0.012       8     0.012  +0.000
   tap, fill and decap cells                      24,581          0.000  24,513     0.000  +0.000
   total                                          40,615         16.127  40,462    12.439  -3.688
   =============================================  ======  =============  ======  ========  ======

.. table:: Partition, 1.0 GHz limits by cell class (mW)

   ===========================  ======  =============  ======  ========  ======
   cell class                    count  cbc_bank-base   count  cbc_bank  change
   ===========================  ======  =============  ======  ========  ======
   SRAMs                             2         12.699       2     9.266  -3.433
   registers (flops, latches)    4,324          1.596   4,334     1.609  +0.013
   clock buffers                   433          1.028     319     0.737  -0.291
   repeaters                     5,704          0.417   5,674     0.429  +0.012
   logic                         5,317          0.320   5,364     0.318  -0.002
   clock gates (ICG)                85          0.034      87     0.046  +0.012
   spare cells                     169          0.033     169     0.033  +0.000
   physical (tap, fill, decap)  24,581          0.000  24,513     0.000  +0.000
   total                        40,615         16.127  40,462    12.439  -3.688
   ===========================  ======  =============  ======  ========  ======


.. table:: Partition, 1.1 GHz limits by unit (mW)

   =============================================  ======  ==================  ======  =============  ======
   unit                                            count  cbc_bank_1100-base   count  cbc_bank_1100  change
   =============================================  ======  ==================  ======  =============  ======
   u_sram_even (even SRAM)                             1               6.969       2          5.236  -1.733
   u_sram_odd (odd SRAM)                               1               6.968       2          4.942  -2.026
   clock tree buffers                                433               1.130     319          0.810  -0.320
   u_return_queue (return queue)                     705               0.467     705          0.469  +0.002
   synthesized logic with no hierarchical name     6,686               0.453   6,773          0.461  +0.008
   u_pending_write_buffer (pending-write buffer)   2,181               0.345   2,181          0.345  +0.000
   g_port[*].u_queue (8 request queues)            1,032               0.336   1,032          0.337  +0.001
   read pipeline (C5, C6)                            220               0.333     220          0.332  -0.001
   input registers (C3)                              253               0.278     253          0.276  -0.002
   hold buffers                                    3,030               0.154   3,003          0.159  +0.005
   port buffers                                      440               0.143     440          0.148  +0.005
   timing repair buffers (rebuffer)                  783               0.044     754          0.046  +0.002
   spare cells                                       169               0.036     169          0.036  +0.000
   credit outputs                                     10               0.017      10          0.017  +0.000
   g_sram_clock[*]                                     -                   -      10          0.015  +0.015
   gates remapped by timing repair (remap)            82               0.015      68          0.008  -0.007
   u_arbiter (slot arbiter)                            8               0.014       8          0.014  +0.000
   tap, fill and decap cells                      24,581               0.000  24,513          0.000  +0.000
   total                                          40,615              17.703  40,462         13.650  -4.053
   =============================================  ======  ==================  ======  =============  ======

.. table:: Partition, 1.1 GHz limits by cell class (mW)

   ===========================  ======  ==================  ======  =============  ======
   cell class                    count  cbc_bank_1100-base   count  cbc_bank_1100  change
   ===========================  ======  ==================  ======  =============  ======
   SRAMs                             2              13.937       2         10.165  -3.772
   registers (flops, latches)    4,324               1.753   4,334          1.767  +0.014
   clock buffers                   433               1.130     319          0.810  -0.320
   repeaters                     5,704               0.458   5,674          0.472  +0.014
   logic                         5,317               0.351   5,364          0.349  -0.002
   clock gates (ICG)                85               0.038      87          0.051  +0.013
   spare cells                     169               0.036     169          0.036  +0.000
   physical (tap, fill, decap)  24,581               0.000  24,513          0.000  +0.000
   total                        40,615              17.703  40,462         13.650  -4.053
   ===========================  ======  ==================  ======  =============  ======


.. table:: Top, 1.0 GHz limits by unit (mW)

   ===========================================  =======  ==============  =======  =========  =======
   unit                                           count  henna_cbc-eco2    count  henna_cbc   change
   ===========================================  =======  ==============  =======  =========  =======
   partitions (cbc_bank)                              8         141.622        8    109.196  -32.426
   timing repair buffers (rebuffer)              10,401          11.387    9,851      9.365   -2.022
   clock tree buffers                             1,207           3.609    1,000      3.424   -0.185
   synthesized logic with no hierarchical name   17,787           3.312   17,935      2.868   -0.444
   hold buffers                                  21,522           2.557   22,080      2.159   -0.398
   gen_skid[*].u_skid (8 return skids)            5,664           2.184    5,664      2.184   +0.000
   slew repair buffers (load_slew)                  984           1.472      939      1.177   -0.295
   u_request (request path)                       1,040           1.344    1,040      1.333   -0.011
   gen_port[*].u_select (8 return selects)        1,104           1.280    1,104      1.263   -0.017
   u_fill_fifo (fill FIFO)                        1,624           0.753    1,624      0.764   +0.011
   u_fill_dispatch (fill dispatch)                1,160           0.729    1,160      0.748   +0.019
   u_pages (page tracker)                           514           0.675      514      0.672   -0.003
   u_credits (request credits)                      328           0.476      328      0.477   +0.001
   u_command_queue (command queue)                  723           0.165      723      0.170   +0.005
   gates remapped by timing repair (remap)          903           0.157    1,187      0.170   +0.013
   spare cells                                      598           0.117      598      0.116   -0.001
   u_return_arbiter (return arbiter)                 64           0.095       64      0.093   -0.002
   wire length repair buffers (max_length)          110           0.089       65      0.064   -0.025
   u_streamer (prefetch streamer)                    66           0.085       66      0.085   +0.000
   u_rename (rename table)                           64           0.078       64      0.078   +0.000
   port buffers                                     116           0.039      124      0.052   +0.013
   u_draws (draw table)                              24           0.028       24      0.028   +0.000
   scan lockup latches                               16           0.015       16      0.014   -0.001
   u_reset (reset control)                            6           0.008        6      0.008   +0.000
   tap, fill and decap cells                    135,650           0.000  144,239      0.000   +0.000
   total                                        201,683         172.277  210,423    136.508  -35.769
   ===========================================  =======  ==============  =======  =========  =======

.. table:: Top, 1.0 GHz limits by cell class (mW)

   ===========================  =======  ==============  =======  =========  =======
   cell class                     count  henna_cbc-eco2    count  henna_cbc   change
   ===========================  =======  ==============  =======  =========  =======
   partitions                         8         141.622        8    109.196  -32.426
   repeaters                     38,255          16.214   38,210     13.459   -2.755
   registers (flops, latches)    12,331           7.858   12,331      7.860   +0.002
   clock buffers                  1,207           3.609    1,000      3.424   -0.185
   logic                         13,568           2.799   13,971      2.397   -0.402
   spare cells                      598           0.117      598      0.116   -0.001
   clock gates (ICG)                 66           0.057       66      0.056   -0.001
   physical (tap, fill, decap)  135,650           0.000  144,239      0.000   +0.000
   total                        201,683         172.277  210,423    136.508  -35.769
   ===========================  =======  ==============  =======  =========  =======


.. table:: Top, 1.1 GHz limits by unit (mW)

   ===========================================  =======  ===================  =======  ==============  =======
   unit                                           count  henna_cbc_1100-eco2    count  henna_cbc_1100   change
   ===========================================  =======  ===================  =======  ==============  =======
   partitions (cbc_bank)                              8              141.622        8         109.196  -32.426
   timing repair buffers (rebuffer)              10,401               12.499    9,851          10.290   -2.209
   clock tree buffers                             1,207                3.966    1,000           3.762   -0.204
   synthesized logic with no hierarchical name   17,787                3.635   17,935           3.150   -0.485
   hold buffers                                  21,522                2.810   22,080           2.373   -0.437
   gen_skid[*].u_skid (8 return skids)            5,664                2.398    5,664           2.398   +0.000
   slew repair buffers (load_slew)                  984                1.617      939           1.294   -0.323
   u_request (request path)                       1,040                1.477    1,040           1.464   -0.013
   gen_port[*].u_select (8 return selects)        1,104                1.406    1,104           1.387   -0.019
   u_fill_fifo (fill FIFO)                        1,624                0.827    1,624           0.839   +0.012
   u_fill_dispatch (fill dispatch)                1,160                0.801    1,160           0.822   +0.021
   u_pages (page tracker)                           514                0.742      514           0.739   -0.003
   u_credits (request credits)                      328                0.523      328           0.524   +0.001
   u_command_queue (command queue)                  723                0.181      723           0.186   +0.005
   gates remapped by timing repair (remap)          903                0.172    1,187           0.186   +0.014
   spare cells                                      598                0.129      598           0.127   -0.002
   u_return_arbiter (return arbiter)                 64                0.104       64           0.102   -0.002
   wire length repair buffers (max_length)          110                0.097       65           0.070   -0.027
   u_streamer (prefetch streamer)                    66                0.094       66           0.093   -0.001
   u_rename (rename table)                           64                0.085       64           0.085   +0.000
   port buffers                                     116                0.043      124           0.057   +0.014
   u_draws (draw table)                              24                0.031       24           0.031   +0.000
   scan lockup latches                               16                0.017       16           0.015   -0.002
   u_reset (reset control)                            6                0.008        6           0.008   +0.000
   tap, fill and decap cells                    135,650                0.000  144,239           0.000   +0.000
   total                                        201,683              175.284  210,423         139.201  -36.083
   ===========================================  =======  ===================  =======  ==============  =======

.. table:: Top, 1.1 GHz limits by cell class (mW)

   ===========================  =======  ===================  =======  ==============  =======
   cell class                     count  henna_cbc_1100-eco2    count  henna_cbc_1100   change
   ===========================  =======  ===================  =======  ==============  =======
   partitions                         8              141.622        8         109.196  -32.426
   repeaters                     38,255               17.801   38,210          14.788   -3.013
   registers (flops, latches)    12,331                8.632   12,331           8.633   +0.001
   clock buffers                  1,207                3.966    1,000           3.762   -0.204
   logic                         13,568                3.071   13,971           2.632   -0.439
   spare cells                      598                0.129      598           0.127   -0.002
   clock gates (ICG)                 66                0.063       66           0.061   -0.002
   physical (tap, fill, decap)  135,650                0.000  144,239           0.000   +0.000
   total                        201,683              175.284  210,423         139.201  -36.083
   ===========================  =======  ===================  =======  ==============  =======


After the release run
---------------------

Commit 2c0accb, after this run, adds a check to the gated-clock simulation
from the plan's table of enable terms: outside ``shift``, any term that
names a sub-bank must give its macro an edge. With it, the arriving-request
term left out fails ("gated though a term of its enable names it"), and all
eight enable mutants are caught (``make gated-clock-mutants`` on the
development tree); ``make gated-clock-probe-term`` probes it and is in
``make ci`` and ``make signoff``. The design, the layout and the held bench
are unchanged, so this record's figures stand; the release run was not
repeated for it.

Continuous integration
----------------------

``.ci/run`` in a clean clone of 2c0accb (release 1.4 with the gated-clock
term check), with ``env -i``, a PATH of the system folders and an empty
HOME, on this machine after the release run had ended: exit status 0 in
461 s, the 14 flow steps and the 2 early sign-off steps passed. An earlier
measurement of 08d63b6 on the replaced machine, beside the release builds,
took 748 s with exit status 0.

What was not done
-----------------

- DRC ran on the sign-off's sample of windows only (264 of 1,320 at the top,
  36 of 121 in the partition); no further seeds were drawn on release 1.4.
- The power rests on the sign-off's one workload at TT and on the SRAM's
  typical-only model with the limits' addition; no other workload was run.
- The partition's hold at FF is +7.5 ps in its own sign-off and the flat
  hold +8.3 ps, against +9.7 and +9.5 ps in release 1.3.
- No metal fix has been tried on release 1.4.
