1.1 GHz grade, step one: release 1.1 timed at 909 ps
=====================================================

Run 2026-12-22-1100-start, ``make timing-release11-at-1100`` on commit 3913e05 with
release 1.1's build (``make final-bank eco-top``) in place. No layout: release 1.1's
routed partition and shipped top are timed with the grade's constraints
(``constraints/1100``: 909 ps in ``func``, partition port budgets half the period,
everything else as release 1.1). Each level is read three ways, as design review row G1
asks: its own sign-off (``signoff run ... --only timing`` with ``-D bank_build`` or
``-D top_build``; sign-off's own extraction), the flow's extraction that its views and
the level above read (``flow/scripts/report_stage.tcl``, ``flow/henna_cbc/report_routed.tcl``
with the partitions by their views), and the flat run across both levels
(``scripts/flat_timing.tcl``, both netlists with their SPEFs). Failing endpoints are
classed by ``flow/scripts/timing_classes.tcl``: where each failing path starts and ends.
The build is in ``build/g1100/release11-at-909``.

Setup at SS (ps)
----------------

.. list-table::
   :header-rows: 1

   * - reading
     - partition
     - top
   * - own sign-off
     - -22.6 (25 of 9,009 endpoints, 283 ps in all)
     - -41.9 (52 of 26,744 endpoints, 848 ps in all); the partition view's min_period
       misses by 34.4 ps at each ``u_bankN/clk``
   * - flow's extraction (views, routed report)
     - -34.1 (55 endpoints)
     - -52.7 (84 endpoints)
   * - flat, both levels
     - \-
     - -52.7 (514 endpoints)

Hold at FF holds everywhere: partition +9.0 (sign-off) and +9.5 (flow), top +9.1 and
+5.7, flat +2.8. Shift (10 ns) holds at both corners in every reading: setup +9,056.9 ps
in the partition and +4,669.5 ps flat, hold as in ``func``.

Classes (flat run, setup at SS)
-------------------------------

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - worst (ps)
     - worst path
     - fix
   * - partition internal
     - 440 (55 in each of 8)
     - -34.1
     - ``u_pending_write_buffer.g_entry[6].index_q[5]`` to ``u_sram_odd.u_macro/wd_in[106]``
       (entry index, match, write-data select, two hold buffers into the SRAM)
     - a new implementation of the partition synthesized and repaired for 909 ps;
       the gain must come ahead of the two hold buffers
   * - top internal
     - 60
     - -52.7
     - ``u_streamer.pf_addr_q[1]`` to ``u_streamer.pf_addr_q[42]``, the prefetch
       address's 43-bit increment, mapped for 1,000 ps as a chain of OR and AND gates
       already in SLVT
     - the top synthesized for 909 ps, so that the increment is mapped for the period
   * - fill in
     - 8
     - -24.8
     - ``fill_id[8]`` to ``u_fill_fifo.gen_entry[0].id_q[8]``
     - placement of the fill FIFO's input registers towards the pins, by the
       repair at the new period
   * - prefetch in
     - 3
     - -12.0
     - ``pf_ready`` to ``u_streamer.pf_addr_q[8]``
     - as fill in
   * - prefetch out
     - 1
     - -0.8
     - ``u_streamer.pf_id_q[8]`` to ``pf_id[8]``
     - as fill in
   * - scan out (in ``func``)
     - 2
     - -19.2
     - ``u_bank2`` chain end to ``scan_out[5]``
     - see the trials: the scan pins' ``func`` budget follows the period
   * - partition to top, top to partition, request in, return out, shift
     - 0
     - \-
     - \-
     - none needed

The top's own routed report with the partitions by their views reads the same top
classes (60 top internal, 14 fill in at -35.4, 8 prefetch in at -22.5, 2 scan out at
-9.1), and sign-off reads the partition 11.5 ps and the top 10.8 ps better than the
flow's extraction, as G1 says. The partition view's min_period (943.4 ps) fails the top's
sign-off at every partition clock pin until the partition itself meets 909 ps.

Finding on release 1.1: the flat run's order
--------------------------------------------

``scripts/flat_timing.tcl`` read the constraints before the parasitics, so that the port
budgets counted from a register picked on unextracted clocks. It now reads the
parasitics, then the constraints, then the parasitics again (a load set after them counts
only then); the routed reports of both levels do the same. On release 1.1's top at
1.0 GHz (build of this session, ``make eco-flat-timing``), old and new order read:

.. list-table::
   :header-rows: 1

   * - item
     - old order
     - new order
   * - worst setup, func SS (an internal path)
     - +38.3
     - +38.3
   * - worst hold, func FF (``req_slot[60]`` into ``u_request.slot_q[60]``)
     - +2.4
     - +2.8
   * - worst setup from an input, func SS (``fill_id[8]``)
     - +53.3
     - +66.2
   * - worst setup into an output, func SS (``scan_out[5]``)
     - +91.6
     - +71.8
   * - worst hold from an input, func SS
     - +37.5
     - +23.2

The budgets now count from ``u_bank6/u_pending_write_buffer.g_entry[8].data_q[91]`` at SS
and ``u_bank1/read_data_c6[57]`` at FF (printed in each report). Release 1.1's flat
figures are therefore +38.3 ps setup and +2.8 ps hold (was +2.4); every pass stands. The
differences measured here are not the 6.5 and 3.3 ps recorded earlier from another
comparison; these are the ones this run measured.
