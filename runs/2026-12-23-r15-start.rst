1.2 GHz bin, step one: release 1.4 timed at 833 ps
==================================================

Run 2026-12-23-r15-start. No layout: release 1.4's routed databases of both
levels, as its release run built them from 08d63b6, are timed with the bin's
constraints (``constraints/1200``: 833 ps in ``func``, partition port budgets
half the period, everything else as release 1.4). As in the 1.1 GHz grade's
first step, each level is read by its own sign-off (``signoff run ... --only
timing``, sign-off's own extraction), by the flow's extraction that the level
above reads (the partition's routed report on its SPEF, the top's routed
report with the partitions by their views), and by the flat run across both
levels (``scripts/flat_timing.tcl``, both netlists with both SPEFs). Every
figure below is this run's.

Setup at SS
-----------

.. list-table::
   :header-rows: 1

   * - reading
     - partition
     - top
     - plan's estimate
   * - own sign-off
     - -25.1 ps (207 of 9,057 endpoints, 1,627 ps in all)
     - -50.3 ps (1,508 of 26,836 endpoints, 35.0 ns in all); the
       partition view's minimum period (868.9 ps) misses by 35.9 ps at each
       ``u_bankN/clk``
     - about -25 / -50 ps
   * - flow's extraction (routed report; the top with the partition's views)
     - -35.6 ps (306 endpoints)
     - -52.5 ps (1,904 endpoints)
     - about -36 ps for the partition
   * - flat, both levels
     - \-
     - -52.5 ps (4,299 endpoints, 93.1 ns in all)
     - about -53 ps

The partition's worst path is the same in both of its readings, from
``g_port[0].u_queue.read_pointer[3]`` to ``g_port[6].u_queue.write_pointer[3]``.
The top's sign-off ends its worst path at a fill input (``fill_data[109]``),
and the flow and the flat run end theirs inside ``u_request``. The view's
minimum period is about the partition's own worst path in the flow's
extraction (833 + 35.6 ps), so it fails the top's sign-off until the partition meets
833 ps.

Hold at FF does not move with the period, as expected: partition +7.5 ps
(sign-off) and +8.3 ps (flow), top +15.5 and +15.8 ps, flat +8.3 ps, the
same as release 1.4. ``shift`` holds everywhere (flat setup +4,648.9 ps at
SS, hold +8.3 ps at FF; both sign-offs pass it).

Failing endpoints by class
--------------------------

Classes are those of ``flow/scripts/timing_classes.tcl``, with the SRAM's
input pins counted apart. The flow column is the level's own routed report
(the partition's classes from its report, the top's from the report with the
views), and the flat column is the flat run. Delays are at SS with the 5%
derates, so a clock arrival is late at the launching register and early at
the capturing one.

.. list-table::
   :header-rows: 1

   * - class
     - flow: endpoints, worst
     - flat: endpoints, worst
     - worst path, and where its delay is
     - fix
   * - partition internal
     - 142, -35.6
     - 1,136, -35.6
     - ``g_port[0].u_queue.read_pointer[3]`` to
       ``g_port[6].u_queue.write_pointer[3]``: 15 stages, 603 of 779 ps in
       RVT cells, 8 ps of wire. The pointer drives 16 loads at 135 ps of
       slew (123 ps clock to output). The clock costs 32.6 ps (cause a).
     - LVT on the path, a stronger pointer register, then the tree
   * - SRAM inputs
     - 164, -30.7
     - 1,312, -30.7
     - ``u_pending_write_buffer.g_entry[3].index_q[5]`` through the match
       and the write-data select to ``u_sram_even.u_macro/wd_in[26]``:
       18 stages, 642 ps in RVT cells, of which 110 ps are three hold
       buffers on the common part of the path (two ahead of the last AO32,
       one after it)
     - LVT and SLVT ahead of the select, and the hold buffers moved onto
       the short branches
   * - partition to top, top to partition (views)
     - 0
     - 0
     - \-
     - none needed
   * - top internal
     - 1,706, -52.5
     - 1,727, -52.5
     - ``u_request.draw_q[11]`` to ``u_request.gen_bank[0].index_bank_q[53]``:
       10 stages, 471 of 673 ps in RVT cells, 97 ps of wire (40.7 ps on one
       net between two repeaters). The capturing register sits behind
       ``gen_bank[0].u_data_gate``, whose branch is early: 452.7 ps at launch
       against 386.4 ps at capture, 66.3 ps less 11.8 ps of CRPR.
     - LVT and SLVT, placement of the bank index registers, the gated branch
       in the tree
   * - fill in
     - 145, -38.3
     - 43, -16.4
     - ``fill_data[164]`` to ``u_fill_fifo.gen_entry[5].data_q[164]``:
       5 stages, all RVT, 171 ps of them four hold buffers, and an 85 ps
       slew buffer
     - the hold buffers (cause c)
   * - request in
     - 0
     - 0
     - \-
     - none needed
   * - prefetch in
     - 46, -45.8
     - 21, -23.6
     - ``pf_ready`` to ``u_streamer.pf_addr_q[5]``: 6 stages, four of them
       SLVT already, through which ``pf_ready`` reaches the address registers
     - placement of the streamer's registers towards the pin
   * - reset in
     - 4, -36.2
     - 3, -14.3
     - ``rst_n`` to ``u_reset.reset_q``: two RVT repeaters (113 ps) and two
       AO32 gates after the input buffer
     - LVT, and the reset register placed at the pin
   * - scan in (``func``)
     - 2, -7.4
     - 0
     - ``scan_in[9]`` to ``gen_skid[4]...data_q[111]/SI``
     - as fill in
   * - return out
     - 0
     - 17, -11.7
     - ``gen_port[2].u_select.valid_q`` to ``ret_valid[2]``: 11 stages, a
       repeated wire of SLVT buffers (220 ps) and 57 ps of wire
     - placement of the valid register towards its pin (cause b)
   * - request out
     - 0
     - 1, -6.3
     - ``u_credits.ready_q[2]`` to ``req_ready[2]``, with 79 ps of hold
       buffers
     - the hold buffers (cause c)
   * - fill out
     - 0
     - 1, -1.7
     - ``u_fill_fifo.ready_q`` to ``fill_ready``
     - as return out
   * - prefetch out
     - 1, -6.0
     - 37, -45.6
     - ``u_streamer.pf_addr_q[39]`` to ``pf_addr[39]``: 4 stages, 72 ps of
       wire (one BUFx2 drives 22 fF at 149 ps of slew into a 59 ps wire).
       The flat reference costs 39.7 ps more than the flow's (cause b).
     - a stronger driver, then cause b
   * - scan out (``func``)
     - 0
     - 1, -14.6
     - ``u_bank3/read_tag_c6[24]`` to ``scan_out[6]``: the partition's chain
       end runs to the south edge through seven SLVT repeaters (208 ps)
     - as prefetch out
   * - shift
     - 0
     - 0
     - \-
     - none needed

Release 1.4's power recovery raised thresholds where 30 ps remained at
909 ps, and most failing paths at 833 ps now run through RVT cells. The
partition has 9 SLVT cells, so LVT on the failing paths is the first lever at
both levels, before SLVT.

SRAM inputs
-----------

Setup at SS and hold at FF on the macros' input pins, in the partition's
routed report. The second figure of each pair subtracts the plan's 5 ps SRAM
derate.

.. list-table::
   :header-rows: 1

   * - macro
     - clock at SS / FF
     - setup at SS (worst pin)
     - hold at FF (worst pin)
   * - even
     - 242.6 / 134.7 ps
     - -30.7 / -35.7 ps (``wd_in[26]``); ``addr_in`` -27.7, ``ce_in`` -0.9
     - +27.4 / +22.4 ps (``wd_in[43]``)
   * - odd
     - 236.6 / 134.5 ps
     - -27.2 / -32.2 ps (``wd_in[119]``); ``addr_in`` -17.3, ``ce_in`` +11.4
     - +25.7 / +20.7 ps (``addr_in[2]``)

The macro clock moves at FF by about 0.56 of its move at SS (134.7 / 242.6
ps). Closing the even macro by its clock alone takes 35.7 ps at SS and about
19.8 ps of its hold at FF, which leaves +2.6 ps with the derate, and the odd
macro would keep +2.8 ps. That is no margin, so the inputs must close in the
logic ahead of the pins, as the plan says, and the clock stays where it is.

Clock arrivals
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - budgets' mean arrival, top with the views (release 1.4: 430.8 / 247.1)
     - 430.8 ps
     - 247.1 ps
   * - the same in the top's sign-off, and its port register spread
     - 432.4 ps, 23.2 ps (at most 41.65)
     - 249.4 ps, 14.9 ps
   * - budgets' mean arrival, flat
     - 408.8 ps
     - 233.8 ps
   * - port register clocks (target script, flat report): top's / partitions'
       port registers, spread from their mean
     - 456.7 / 427.3 ps, 39.4 ps (at most 41.65)
     - 261.8 / 243.7 ps, 21.3 ps
   * - late arrival, all registers: top's / partitions'
     - 460.6 / 429.5 ps
     - 263.4 / 244.6 ps

The spread passes at 833 ps by 2.25 ps, with nothing moved.

Cause a: the partition's worst path and its clock
-------------------------------------------------

The 32 ps at 909 ps is the same path as now: the read pointer of port 0's
request queue feeds port 6's write pointer (the queues see each other's
pointers), so the two registers sit in different parts of the partition. The
partition's tree splits at its root buffer into four branches, and the two
registers hang on different ones, five buffers deep each. Only the clock
pin and ``clkbuf_0_clk`` are common, so CRPR gives back 5.4 ps::

  launch   clkbuf_0_clk > clkbuf_leaf_0_clk (9 loads, 22.3 fF) > clkbuf_3_2__f_clk
           > clkbuf_leaf_8_clk > clkbuf_leaf_19_clk (28 sinks, 18.1 fF)   190.3 ps late
  capture  clkbuf_0_clk > clkbuf_leaf_3_clk (9 loads, 18.5 fF) > clkbuf_3_9__f_clk
           > clkbuf_leaf_14_clk > clkbuf_leaf_37_clk (26 sinks, 13.7 fF)  157.7 ps early
                                                        clock reconvergence pessimism  +5.4

Of the 32.6 ps, about 13.8 ps is real skew, because the launching branch is
more heavily loaded at two levels (``-max_skew 25`` allows it). About
13.4 ps is the 5% derate on the 141 and 127 ps below the split, and the rest is
the derate on the common root, which CRPR returns. No clock gate is on
either side, and the SRAMs' gates are on other branches. Sink clustering made
leaf-sized buffers at the second level (``clkbuf_leaf_0_clk`` drives
``clkbuf_3_2__f_clk``), which is how the branches became this deep and this
separate. The fix that costs least is the data path: LVT on its 603 ps of RVT
cells should give back more than the 35.6 ps. A tighter ``-max_skew`` (about 10 ps)
would take most of the 13.8 ps everywhere. A deeper common trunk, so that the
branches split later, would take back part of the derate, at some
insertion delay.

Cause b: output paths read tighter flat
---------------------------------------

The budgets count from the register at the mean clock arrival of all
rising-edge registers (sign-off's ``at_mean_arrival``). With the partitions
by their views, only the top's registers count. In the flat run the
partitions' 34,880 registers count too, and they clock 31.1 ps earlier than
the top's at SS (late means 429.5 and 460.6 ps), so the mean falls from 430.8
to 408.8 ps at SS and from 247.1 to 233.8 ps at FF. The flat reference is
also a register inside a partition (``u_bank1/g_port[6].u_queue.g_entry[3].tag_q[0]``
at SS), which has less of the tree in common with an output's launching register. On
``pf_addr[39]`` the required time falls by 39.7 ps: 22.2 ps from the earlier
reference and 17.5 ps of CRPR lost (11.8 ps instead of 29.3 ps). Input paths
gain by the same move, which is why fill in reads 21.9 ps better flat.

The top's tree puts each partition's ``clk`` pin at 228 to 246 ps (SS), so
that the pin plus the view's insertion delay meets the top's registers:
460.6 - 237.8 = 222.8 ps, which is the view's ``max_clock_tree_path`` at that
slew (217.6 to 223.5 ps), that is the partition's latest register. The
partition's own registers average 199.6 ps from its pin (186.3 to 213.0 ps),
so balancing on the latest one leaves them about 23 ps early, and about 31 ps
with the derates. Two fixes are open. One gives the top's tree builder the
partition's mean insertion rather than its maximum, which moves the
partitions' registers later by about 23 ps and keeps the top's own mean where
D1 holds it, but it costs partition-to-top hold and must be timed at FF
first. The other holds output paths to more margin in the flow, as release
1.4's recovery already does (100 ps). The port register spread (39.4 ps) is
the same gap seen from the port registers, and it must not grow.

Cause c: the top's 22,080 hold buffers
--------------------------------------

The top holds 22,080 hold buffers (``hold*``). The repair logs give where
they went in: 9,485 after the tree (12,747 endpoints under the aim, stopped
at the buffer limit), 11,412 after global routing (10,253 endpoints, stopped
at the limit), 645 and 79 in the routed repair at FF, and 459 in the routed
repair at SS with its 40 ps aim. By the worst hold path through each buffer
(FF, ``func``):

.. list-table::
   :header-rows: 1

   * - path through the buffer
     - buffers
   * - register to a scan input (``SI``) of the next flop in its chain
     - 15,576
   * - partition outputs to the return skids (5,136) and to ``u_credits`` (87)
     - 5,223
   * - fill inputs to the fill FIFO
     - 849
   * - request inputs to ``u_request``
     - 264
   * - register to register data, scan inputs, other
     - 168

They sit on 12,741 endpoints, with up to 8 on one. The cause is in how the
repair measures hold. Its log (clock step) states that it times hold with
the early and late derates and without CRPR, so every hold check carries
the derate on the whole common tree, about 10% of 250 ps at FF. Timed on the final top at FF
without CRPR, the worst hold is -14.4 ps and 11,318 endpoints are under the
20 ps aim (3,172 under 0). With CRPR, as sign-off times it, the worst hold is
+15.8 ps and only 277 endpoints are under 20 ps. On top of that the aim is
``HOLD_SLACK_MARGIN`` = 20 plus the 8 ps uncertainty. A scan hop has no logic
between the flops, and the chains were stitched by location before the tree,
so a hop can cross between branches (the sample hop
``u_fill_fifo.gen_entry[1].id_q[10]`` to ``u_pages.beat_count_q[108]/SI``
has 22 ps of skew against it and reads +47.1 ps with its one buffer). The
inputs get a minimum delay of 0 from the reference register, whose early
arrival (231 ps at FF) is 35 ps before the capturing register's late one, so
an input needs about 50 ps of delay, and ``req_slot[53]`` has 72 ps in five
buffers and reads +41.7 ps. The return data reaches the skids through the
partition's view with 77.9 ps to spare in the sample path, and its four
buffers are not needed by sign-off. Why the repair placed them is not
established here. Candidates are CRPR and which of the view's early and late
tables the repair reads.

The buffers cost setup where they sit on long paths: 171 ps on the worst
fill input and 79 ps on ``req_ready[2]``. Fix: repair hold on the extracted
tree with CRPR, or with a margin that subtracts it, and lower the top's aim
to the partition's 10 ps. Check the scan hops in ``shift`` alone, and
stitch the chains after the tree, or by leaf buffer, so that a hop stays on
one branch.

Recommended for the first 833 ps layout run, in order of cost
-------------------------------------------------------------

1. Settings only. Repair aims from the shortfalls above. LVT on failing
   paths before SLVT (the partition's paths are mostly RVT after recovery).
   Power recovery only where 30 ps remain at 833 ps. Hold repair with CRPR
   and the top's aim at 10 ps, and no 40 ps aim at SS, so the fill inputs
   and ``req_ready`` lose their hold buffers.
2. Partition tree: ``-max_skew`` near 10 ps and a deeper common trunk (cause a).
   Hold buffers on the SRAM inputs moved to the short branches ahead of the
   select. The SRAM clock stays where it is.
3. Placement of the streamer's, reset's and return valid registers towards
   their pins, and of ``u_request``'s bank index registers.
4. Top tree balanced on the partitions' mean insertion (cause b), only after a
   hold reading at FF, with the budgets' mean held within 10 ps of 430.8 and
   247.1 ps.

What was run
------------

From the checkout at commit ac6acc3 (constraints, sign-off configurations
and timing scripts as committed there), on copies of release 1.4's
``flow-bank`` and ``flow-top`` from its release build, in
``/var/cache/henna-g1``:

- ``signoff run signoff/cbc_bank_1200.toml --only timing -j 4 --out
  /var/cache/henna-g1/so-bank -D bank_build=/var/cache/henna-g1/flow-bank``,
  and ``signoff/henna_cbc_1200.toml`` the same way into ``so-top`` with
  ``-D top_build``, ``-D bank_views`` (the partition's views) and ``-D
  bank_report`` (the partition's run above). Both end SIGNOFF FAIL on
  ``slack`` alone, and parasitics, electrical, corners, exceptions,
  constrained, clocks and sdc pass.
- ``make flat-timing THREADS=4 SDC_DIR=constraints/1200
  CHECKS_BUILD=/var/cache/henna-g1/checks`` with ``BANK_FINAL_NETLIST``,
  ``BANK_FINAL_SPEF``, ``TOP_FINAL_NETLIST`` and ``TOP_FINAL_SPEF`` set to
  the copies' views: FAIL in ``func`` at SS (-52.5 ps), PASS in the other
  three.
- The routed reports' commands as ``make -n`` gives them (``SDC_DIR=constraints/1200``,
  at SS and FF), each followed in
  the same session by a scratch script (``scripts/extra.tcl`` in the build
  folder). It counts failing endpoints by class with the SRAM pins apart,
  reports the worst path of each class with its clocks expanded, and lists
  the macros' worst input slacks by pin group, the clock arrivals of each
  register group, and every hold buffer by the worst hold path through it. The
  flat reading wraps ``scripts/flat_timing.tcl`` so that its exit on a
  failure does not end the session. A second scratch script
  (``hold_detail.tcl``) reports one hold path through a buffer of each kind
  and counts the endpoints under 20 ps with CRPR on and off.
- The port register reading of ``scripts/check_targets.py`` on the flat
  reports at 833 ps. On release 1.4's own flat reports at 909 ps it reads the
  same 39.4 ps, since one layout has one spread.

Not run: the partition's views were not written again with the 833 ps
constraints (the top read release 1.4's, whose arcs do not depend on the
period). TT and the other sign-off checks were not run, and nothing was
changed in either layout, so every fix above is still a proposal.
