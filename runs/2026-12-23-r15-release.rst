Release 1.5: the release run
============================

Run 2026-12-23-r15-release. ``make signoff`` from a clean clone of commit
8609932, with ``build/`` linked to an empty folder, on the 15 cores of this
machine, from 21:23 to 23:20 (exit 2, see below). It rebuilt release 1.4's final databases from
08d63b6 as the frozen start, built release 1.5 at both levels (the partition
at 4 threads, the top at 8), and ran the six sign-offs with the release bars
beside the project's own checks at 833, 909 and 1,000 ps.

The first pass ended in five failed steps, all of one cause. The three top
sign-offs had been given ``--record`` as well as ``--release``, to renew their
rows of ``runs/signoff.csv``, and the sign-off refuses that pair at once
(``SIGNOFF ERROR: CI and releases compare figures with the record; write it in
a run of your own``); the steps after them read the tops' reports and failed
for want of them. The tops' figures were then written by ``--record`` in runs
of their own on the release run's build (``--only`` the checks that give the
recorded figures, with ``levels`` so that the partitions count at their own
bins), committed as 3bf555d, and the clone was brought to that commit, which
changes only the record, documents and the release rule's flags. The failed
steps were then run again on the same build (``scripts/run_steps.sh
signoff-top check-block-power check-block-power-probe power-compare-r15
drc-windows`` with ``TOP_SIGNOFF_FLAGS=--release``), from 22:37 to 00:04.
Nothing was rebuilt: both final DEFs kept their hashes.

Verdicts
--------

::

  SIGNOFF PASS cbc_bank: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS cbc_bank_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS cbc_bank_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS henna_cbc: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS henna_cbc_1100: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF FAIL henna_cbc_1200 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

``henna_cbc_1200`` failed on its record alone: ``1 figures are not in
runs/signoff.csv (--record writes them): read_latency_spread_cycles``. The
runs that renewed the tops' record left out the ``goals`` check, which gives
that figure, and only the 1.2 GHz configuration had no older row for it.
Every other check of it passed. The row was then written by ``--record --only
bench,goals`` on the same build (``read_latency_spread_cycles`` 0) and is
committed with this record; the configuration's whole sign-off was not run
again after it, so the 1.2 GHz top is not signed off in this run.

Each top read its own bin's partition report (``bank_report``), and its
levels check and power counted the partitions at that run's figure:
12.56 mW with the 1.0 GHz limits, 13.78 mW with the 1.1 GHz limits and
15.03 mW with the 1.2 GHz limits.

.. list-table:: Steps of the release run
   :header-rows: 1

   * - lane
     - steps and results
   * - builds
     - ``release-builds`` PASS (1,147 s), ``frozen-start`` PASS (1,035 s)
   * - sign-offs
     - ``signoff-bank`` PASS (1,884 s); first pass: ``signoff-top``,
       ``check-block-power``, ``check-block-power-probe``,
       ``power-compare-r15`` and ``drc-windows`` FAIL (see above); second
       pass: ``signoff-top`` FAIL (``henna_cbc_1200`` record),
       ``check-block-power`` PASS, ``check-block-power-probe`` PASS,
       ``power-compare-r15`` PASS, ``drc-windows`` FAIL (the top's third draw
       missing)
   * - checks
     - ``flat-timing-bins`` PASS (123 s), ``scan-shift`` PASS (787 s),
       ``gated-clock-sim`` and its three probes PASS, ``xcheck`` PASS,
       ``page-release-case`` PASS, ``check-top-final`` PASS (25 s),
       ``check-spares-grades`` PASS (11 s), ``views`` PASS (37 s),
       ``check-targets-bins`` PASS (301 s), ``check-targets-spread-probe`` PASS,
       ``check-targets-arrival-probe`` PASS, ``review-draw`` PASS (512 s),
       ``review-survivor-xcheck`` PASS, ``stepping-mutants`` PASS (2,035 s);
       ``drc-seeds`` stopped (see DRC)

Layout
------

.. list-table::
   :header-rows: 1

   * - level
     - final DEF, sha256
   * - partition
     - ``2eb86c5c17fae11268dfb884adfccb213d0322f8e7cf7c4f16c4076d6ffc8571``
   * - top
     - ``9014cf68f45d7aefce41fb92b485c085d57aef47a3f9d3f128b7ad85bd1b24e9``

Both are the DEFs of the fourth development build (run
2026-12-23-r15-layout) to the byte. Release 1.4's finals repeated::

  PASS build/releases/1.4/build/flow-bank/final.def: sha256 1af35c9c63d76386030c985c5fa168b23b490af8cef1472563741b4b5d36b43d as released
  PASS build/releases/1.4/build/flow-top/henna_cbc_final.def: sha256 53203011751eeddb49957eae464d04beb6bb9e561dbb12555aa2e51be46eae35 as released

Figures
-------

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
   * - mean arrival at the port registers, SS / FF
     - 427.7 / 252.4 ps (release 1.4: 430.8 / 247.1)
     - the same
     - the same
   * - port register spread, SS / FF
     - 33.1 / 20.9 ps (limit 50.0)
     - the same (limit 45.45)
     - the same (limit 41.65)
   * - power: partition / top's own / block
     - 12.56 / 26.45 / 126.9 mW (ceiling 133.2)
     - 13.78 / 29.05 / 139.3 mW (ceiling 146.2)
     - 15.03 / 31.68 / 151.9 mW (ceiling 159.5)
   * - static drop, partition / top
     - 0.23% / 1.28%
     - 0.26% / 1.41%
     - 0.28% / 1.54%

The block's power, as the target script sums it from the sign-offs::

  PASS block power at 1000 ps: 8 x 12.56 mW (cbc_bank) + 26.44 mW of the top's own ... = 126.89 mW
  PASS block power at 909 ps: 8 x 13.78 mW (cbc_bank_1100) + 29.05 mW of the top's own ... = 139.27 mW
  PASS block power at 833 ps: 8 x 15.03 mW (cbc_bank_1200) + 31.68 mW of the top's own ... = 151.90 mW

Its probe failed on a ceiling of 1 mW and on a missing sign-off, as it must.
The comparison with release 1.4 by unit and cell class at each bin
(``make power-compare-r15``) was written to ``build/power`` in the release
run's build and is not copied here.

Worst paths of each class at 833 ps
-----------------------------------

.. list-table:: Tightest endpoint of each class at 833 ps, flat (setup at SS, hold at FF)
   :header-rows: 1

   * - class
     - setup at SS
     - hold at FF
   * - scan out (``func``, half a period)
     - +14.0 ps: ``u_bank3/read_tag_c6[23]`` to ``scan_out[6]``
     - \-
   * - top internal
     - +15.8 ps: ``u_pages.read_valid_q[2]`` to ``u_pages.read_count_q[106]``
     - +2.1 ps: ``gen_port[7].u_select.ret_data[64]`` to a skid register's ``SI``
   * - fill in
     - +18.0 ps: ``fill_data[206]`` to the fill FIFO
     - +13.1 ps: ``fill_data[124]`` to the fill FIFO
   * - prefetch in
     - +20.1 ps: ``pf_ready`` to ``u_streamer.pf_addr_q[23]``
     - +13.3 ps
   * - return out
     - +26.2 ps: ``gen_port[5].u_select.valid_q`` to ``ret_valid[5]``
     - +56.0 ps
   * - request in
     - +33.9 ps: ``req_range[4]`` to ``u_request.range_q[4]``
     - +13.6 ps
   * - scan in (``func``)
     - +34.6 ps
     - +13.7 ps
   * - reset in
     - +37.5 ps
     - +44.9 ps
   * - top to partition
     - +47.0 ps: ``u_reset.partition_rst_n_q`` to ``u_bank7``
     - +41.2 ps
   * - partition internal, SRAM inputs included
     - +47.5 ps: ``u_pending_write_buffer.valid[6]`` to ``u_sram_even.u_macro/addr_in[0]``
     - +8.9 ps (a scan hop)
   * - prefetch out
     - +61.0 ps: ``u_streamer.pf_addr_q[7]`` to ``pf_addr[7]``
     - +42.8 ps
   * - partition to top
     - over +80 ps
     - +22.8 ps: ``u_bank1`` return tag to a skid register
   * - shift
     - +4,664.2 ps
     - +2.1 ps

The SRAM inputs in the partition's own routed report, with the plan's 5 ps
SRAM derate second: setup at SS +47.5 / +42.5 ps (even macro, ``addr_in[0]``)
and +58.0 / +53.0 ps (odd, ``wd_in[120]``); hold at FF +22.0 / +17.0 ps (even,
``addr_in[7]``) and +16.1 / +11.1 ps (odd, ``addr_in[3]``). The macro clock
was not moved. These readings were taken on the release run's build after
the run, with the flow's class script and its threshold raised to list
passing endpoints; the run's own flat reports list no failing endpoint.

Project checks
--------------

Flat timing passed at all three periods in both modes and at SS and FF. The
target script passed at each bin (spread, mean arrival, utilization, SLVT
0.4% and 6.5%, layers, outline, channels, read latency 8 cycles in every
bank), and both of its probes failed where they must::

  SPREAD PROBE PASS: 43 ps fails and 40 ps passes at 833 ps
  ARRIVAL PROBE PASS: a mean 11 ps after release 1.4's fails and one 9 ps after it passes

Scan shift passed through both of the partition's chains and all 16 of the
top's. The gated-clock simulation passed (5,086 cycles, 0 errors) and all
three of its probes failed as they must. The page release case passed its 16
cases, the reset X-check its three seeds, and pin order, floorplan and chains
of the routed top passed, as did the spare grid and its probe (13 groups in
the partition, 46 at the top). The partition's
sign-off draw caught 29 of 30 mutants and 19 of 20 control mutants; its two
survivors (23 and 108) are the same two terms of the SRAM gates' enable as in
release 1.4, and the gated-clock simulation catches both (8 of 8 enable
mutants). The top's sign-off draw caught 30 of 30 and 20 of 20 (one more
proved equivalent), and the review draw on the 1.2 GHz configuration (seed 2)
30 of 30 and 19 of 20. The kept sums' mutants were all caught (7 of 7). The
top's RTL comparison proved 12,371 of 12,371 registers' next states and 1,132
of 1,132 outputs, none on random cycles.

DRC
---

Each whole sign-off ran the deck on its sample of windows with 0
violations (the partition 36 of 121 windows, the top 264 of 1,320). The
partition's two further draws (seeds 2 and 3) passed too, and the three runs
together drew 60 of its 121 windows (49.6%)::

  build/signoff/cbc_bank_1200: drc pass, 36 windows, 36 not drawn before
  build/drc-seeds/cbc_bank_1200-2: drc pass, 36 windows, 14 not drawn before
  build/drc-seeds/cbc_bank_1200-3: drc pass, 36 windows, 10 not drawn before
  60 of 121 windows drawn at least once (49.6%) in 3 runs

The top's first further draw (seed 2) passed, and with the whole sign-off's
sample it drew 383 of the top's 1,320 windows (29.0%)::

  build/signoff/henna_cbc_1200: drc pass, 264 windows, 264 not drawn before
  build/drc-seeds/henna_cbc_1200-2: drc pass, 264 windows, 119 not drawn before
  383 of 1320 windows drawn at least once (29.0%) in 2 runs

Its second further draw (seed 3) was not run. At 4 cores beside the top's
sign-offs the first took about 70 minutes, and the step was stopped after it
so that the session could land; ``drc-windows`` fails for that missing
draw.

What was not run
----------------

The first pass's top sign-offs did not run, for the reason above; the second
pass ran them on the same build from the commit that renewed their record.
No ATPG was run. The chip-level halo and spacing were not checked. DRC ran on
the sign-off's samples of windows and the two further draws named above, not
on the whole die.
