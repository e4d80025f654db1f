1.2 GHz bin, step two: the layout at 833 ps
===========================================

Run 2026-12-23-r15-layout. Four development builds of both levels at 833 ps
(``constraints/1200``), the partition at 4 threads and the top at 8, each
judged on its routed database by the flow's routed reports (the top with the
partition's views), the flat run across both levels and the target script.
The partition's figures are also its own sign-off's (``signoff run
signoff/cbc_bank_1200.toml``, whole, in the development build). The fixes
follow the causes found in step one (run 2026-12-23-r15-start), and each run
took the fixes that the one before justified. The fourth is the layout that
the release run builds.

The partition
-------------

Synthesis at 833 ps and the flow's own repair closed the partition in the
first build, with one change: the tree holds skew to 12 ps (was 25), since
13.8 ps of the 32.6 ps of clock against release 1.4's worst path was real
skew between two loaded branches (cause a). Nothing else of the partition
changed in the later runs.

.. list-table::
   :header-rows: 1

   * - partition at 833 ps
     - release 1.4's layout
     - release 1.5's layout
   * - setup at SS, own sign-off / flow's extraction
     - -25.1 / -35.6 ps
     - +59.0 / +47.5 ps
   * - hold at FF, own sign-off / flow's extraction
     - +7.5 / +8.3 ps
     - +8.4 / +8.9 ps
   * - clock skew (sign-off)
     - \-
     - 11.9 ps
   * - SLVT share
     - 0.0%
     - 0.4% (63 of 16,412 cells)
   * - power with the 1.2 GHz limits
     - 14.89 mW
     - 15.03 mW

The top, run by run
-------------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup at SS (views / flat)
     - hold at FF (views / flat)
     - what limited it
   * - 1
     - 833 ps constraints; hold repaired with the clock paths underated at an
       aim of 15 ps (cause c)
     - -10.5 / -23.9 ps
     - +6.3 / -12.4 ps
     - ``pf_ready`` into the prefetch address registers; flat outputs
       (``scan_out``, ``pf_addr``, ``ret_*``) and request inputs' hold
   * - 2
     - the flow's port margin (outputs 35 ps, inputs' hold 15 ps), a strip for
       the prefetch registers, no slow-corner hold pass
     - -20.2 / +15.2 ps
     - -5.5 / -9.5 ps
     - the input hold margin padded ``fill_valid`` ahead of the fill FIFO's
       clock gates; budgets' mean arrival +32.7 ps and port register spread
       49.5 ps, both over their limits
   * - 3
     - the tree aims at the partitions' mean register arrival; port margin 15
       ps on outputs only; hold buffers at capturing pins after the repair
     - -15.0 / -9.3 ps
     - +2.1 / +2.1 ps
     - ``fill_valid`` into the fill FIFO's clock gate enables
   * - 4
     - clock gates whose enable misses setup take SLVT
     - +5.8 / +14.0 ps
     - +2.1 / +2.1 ps
     - met

The second run showed what release 1.4's layout had hidden. The new
partition's view gives its latest sink (an SRAM clock behind its gate) 47 ps
after the mean of its registers at SS, and the top's tree balances each
partition's ``clk`` pin on that latest sink. The top's registers then came
33 ps later than release 1.4's, which moved the budgets' mean to 463.5 ps and
put the partitions' port registers 50 ps before the top's. The flow now
reads a copy of the partition's views (``scripts/cts_view.py``) whose
``max_clock_tree_path`` is lowered to the registers' mean arrival stated in
the partition's port budget file (by 47.2 ps at SS and 26.4 ps at FF). Only
the tree's aim changes: the same routed top timed with either copy gives the
same slack to the picosecond. That one change fixed cause b, the mean arrival
and the spread together:

.. list-table::
   :header-rows: 1

   * - figure (run)
     - release 1.4
     - run 2
     - run 4
     - limit
   * - budgets' mean arrival at SS / FF
     - 430.8 / 247.1 ps
     - 463.5 / 272.8 ps
     - 427.7 / 252.4 ps
     - within 10 ps of release 1.4
   * - port registers, top's / partitions' at SS (flat)
     - 456.7 / 427.3 ps
     - 492.5 / 442.4 ps
     - 454.8 / 453.6 ps
     - \-
   * - port register spread at SS / FF
     - 39.4 / 21.3 ps
     - 49.5 / 29.8 ps
     - 33.1 / 20.9 ps
     - 41.65 ps

The fill FIFO's six clock gates sit halfway down the tree, so their clock
arrives at 300 ps against the budgets' reference of 458 ps (late derate), and
the RVT gate asks 66 ps of setup on its enable. The repair leaves clock
gates alone, so the routed repair now swaps a gate whose enable keeps less
than 10 ps to SLVT (six gates), which took the top from -15.0 to +5.8 ps.

The hold repair's change (cause c) cut the top's hold buffers from 22,080 in
release 1.4 to 8,539, with 232 more placed at capturing pins by the routed
repair. The slow-corner hold pass of release 1.4 (an aim of 40 ps at SS)
padded 6,672 endpoints in run 1 and was left out from run 2 on; the
capturing-pin buffers cover the flat run's inputs instead, whose hold reads
about 13 ps tighter than through the views.

A change to the RTL was tried and not kept. The prefetch streamer's address
registers were written with both next values ready before ``pf_ready``, so
that it would only select between them. Synthesis rebuilt an enable
structure with ``pf_ready`` five gates deep, and its estimate's worst slack
fell from -103.5 ps (an output path) to -169.3 ps (``pf_ready`` into the
address registers), so the change was taken back before any layout. The path
met once the tree's aim moved (run 3).

What was not run
----------------

These are development builds; the release run builds the same layout from a
clean clone and signs it off. The top's own sign-off was not run on these
builds, apart from ``lock``, ``design`` and ``frozen`` on run 4 (all pass;
``levels`` failed there only because the partition's sign-off had not judged
its rebuilt GDS). Power and drop of the top were not read here.
