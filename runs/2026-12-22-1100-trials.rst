1.1 GHz grade: first builds of both levels
==========================================

Builds of this session with ``make bank-1100`` and ``make top-1100`` (build/g1100), and
trials of the top with make variables on the command line in folders of their own
(build/g1100-A, -B, -C). Slacks are the flow's extraction (routed reports, which the
level above and the flat run read) unless named otherwise; "flat" is
``make flat-timing-1100``.

Partition
---------

The partition synthesized and built for 909 ps with release 1.1's flow unchanged
(``flow/cbc_bank/config_1100.mk`` only names the grade's constraints): routed setup at SS
+48.5 ps, hold at FF +9.7 ps, shift +9,139.5 / +9.7 ps; 895 SLVT of 38,506 instances in
the final DEF (2.3%, fillers counted). The class that failed at -34.1 ps on release 1.1
closes with 82 ps to spare against that reading, so no further fix was tried. Its own
sign-off was not run in this session.

Top
---

.. list-table::
   :header-rows: 1

   * - build
     - settings
     - routed setup SS
     - flat setup SS / hold FF
     - failing class, worst path
   * - v1
     - stock repair aims; scan pins 500 ps in ``func``
     - -7.0
     - -3.4 / -3.4
     - scan out: ``u_bank3/scan_out[0]`` to ``scan_out[6]`` (the partition's clock to
       output 364.6 ps, then 150 ps of repeaters across the band); flat hold: request in,
       ``req_slot[46]``
   * - v2
     - SETUP_SLACK_MARGIN 20, repair on extracted wires aiming at 10 ps setup and 10 ps hold
     - -33.2
     - not run
     - scan out only (3 endpoints); every other endpoint +9.8 or better
   * - v3
     - stock aims; scan pins' ``func`` budget half the period (454.5 ps), as the partition's
       ports have
     - -1.4
     - not run
     - top internal: ``gen_port[6].u_select.valid_q`` to ``u_pages.read_count_q[131]``
       (the return path's valid into the page tracker's read counts), -24.9 before the
       repair on extracted wires
   * - A
     - v3 with the repair on extracted wires aiming at 25 ps
     - -1.4
     - -1.4 / +10.9
     - as v3: that repair reached -1.4 and no further
   * - B
     - A with SETUP_SLACK_MARGIN 20
     - +14.6
     - +8.9 / +10.8
     - none in timing; hand-off view check fails (below)
   * - C
     - A with SETUP_SLACK_MARGIN 10
     - +0.3
     - -11.8 / +5.7
     - \-

B's settings went into ``flow/henna_cbc/config_1100.mk`` and ``flow/grade_1100.mk``. The
grade's own folder rebuilt with them reads flat +12.3 ps setup and +10.6 ps hold (shift
+4,692.0 / +10.6 ps).

The scan pins carry no data in ``func``; release 1.1 gave them half the period (500 ps)
each way, and the grade keeps that rule (454.5 ps). The func constraints now compute it
from the period, so release 1.1's value is unchanged.

Open after these builds
-----------------------

- The hand-off view check of the top (``scripts/compare_liberty.py``, partition outputs
  into the top's registers, hold at FF, tolerance 2.0 ps) fails in B and in the grade's
  own build: at ``u_bank5/ret_valid`` the partition's FF view gives an arrival 11.0 ps later
  than flat timing (364.6 against 353.6 ps, rising), so a chip that read the top through
  the views would be 11 ps optimistic on that hold path. Every other such pin is within
  -0.8 to +1.9 ps. The cause was not found in this session. ``make top-1100`` stops there,
  so the grade top's routed reports and picture of this session are from v3.
- No whole sign-off of either grade level was run, so the grade is not signed off.
