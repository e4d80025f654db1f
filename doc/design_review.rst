=========================
Henna-CBC design review
=========================

Before design work began, the plan was given with the requirements to
reviewers who had no part in it. They worked concrete cases through it,
recomputed its budgets and reported only faults that they could show with a
failing case. The plan was fixed, and the changed plan was reviewed again in
the same way, which found cases S1 to S4.

Each row names the bench runs (``+test=NAME``), models or run records that
cover the case, with their result. Every bench run named here passes in
Verilator and in the simulator. The models are those of
`Model checking <model_checking.rst>`__, section Results, where the model of
the design as specified finds no error and each variant that puts the fault
back stops with its counterexample.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by, result
   * - R1
     - The return skid had two entries behind a registered ready, so two
       entries were already on their way when it filled. Port 0 alternating
       between a late return from bank 1 and a stream from bank 2 put a third
       entry into bank 2's skid and lost it, with up to eight collector tags,
       and the page's read count never reached zero.
     - high
     - Four skid entries per bank and four ``ret_credit`` credits held by the
       partition, over a four-cycle loop. The four-entry return queue absorbs
       the reads in C4 to C6 while the credits are out.
     - ``+test=skid_overflow`` passes with no skid overflow seen at the
       ports. ``+test=workload`` passes with 8.000 reads per cycle.
   * - R2
     - A read matched pending-write entry 5 in C4. In C5 the sub-bank was
       idle, entry 5 drained and a new fill took it, so C6 forwarded another
       slot's data or an empty entry.
     - high
     - The matched entry's data is registered in C5 beside the SRAM data, and
       C6 only selects.
     - ``model/pending_write.m`` finds no error, and its variant 1 (data
       taken in C6) gives the counterexample. ``+test=pending_reuse``
       passes.
   * - R3
     - Draw readiness was a level per tag. With draw-end A and draw-begin E
       of one tag waiting behind a low ``fill_ready``, the collector saw A's
       level still high and E's reads used A's pages.
     - high
     - ``req_draw_done`` is a one-cycle pulse per draw, and a draw launches
       only after the pulse that follows its own draw-begin.
     - ``+test=draw_reuse`` and ``+test=random`` with seeds 1 and 2 pass.
       ``model/page_lifetime.m`` finds no error, and its variant 1 (done as
       a level) gives the counterexample.
   * - R4
     - A page was freed at draw-end once its reads drained, while its
       prefetches were outstanding. It was given to a new draw, the old beats
       (same ``fill_id``) landed in it and counted for the new draw, whose
       done pulse came early with the old constants.
     - high
     - A page is freed only when it is ending, its reads have drained and
       every prefetch sent for it has returned. The L1 side of the fill
       interface is reset with the block.
     - ``+test=draw_reuse`` and ``+test=random`` with seeds 1 and 2 pass.
       ``model/page_lifetime.m`` finds no error, and its variant 2 (draw-end
       in mid-fill) gives the counterexample. While a draw-end follows its
       done pulse, freeing without the prefetch count finds no error
       (variant 4), so the count stays as a second guard.
   * - R5
     - ``req_ready`` and ``fill_ready`` were registered, so they stayed high
       for a cycle after ``rst_n`` fell, and a request, beat or draw-begin was
       taken into a register that was then cleared. ``pf_valid`` also stayed
       high into reset.
     - medium
     - The readies and valids are forced low from the first edge that samples
       ``rst_n`` low, and the readies stay low until the partitions' reset
       has released.
     - ``+test=reset`` passes, with the valids held high through reset and
       an access in the first cycle after the readies return.
   * - R6
     - ``fill_ready`` came from each bank's buffer level through a five-beat
       loop, and out-of-order beats can all hit one bank pair, so about half
       of the 12 entries had to be held in reserve. Sustained fill dropped
       under read-heavy draws.
     - high
     - A six-entry fill FIFO at the top drives ``fill_ready``. The top keeps
       one pending-write credit per entry for each bank, returned by
       ``fill_credit`` on an SRAM write or a drain, so every entry can hold
       blocked fills.
     - ``+test=fill_pressure`` passes, taking 62 beats (4 x 14 in the
       buffers and 6 in the fill FIFO) before ``fill_ready`` falls, with no
       loss. ``+test=workload`` passes with 31.787 fill bytes per cycle.
   * - R7
     - ``req_credit`` came back per queue entry freed, but a read that
       bypasses an empty queue frees none. Eight uncontended reads of bank 0
       took all eight credits, and port 0 stopped for good.
     - high
     - ``req_credit`` pulses for every read of the port that leaves C4,
       queued or bypassed, and ``req_ready`` needs two credits at every bank.
     - ``+test=credits`` passes, and every port's readiness returns when
       the bench is idle.
   * - R8
     - The partition needs 84 um of SRAM, a 2 um halo and a 15 um strip,
       101 um in all, but the plan revisited the floorplan only under 95 um.
       An 8-entry buffer gives a square of 96.5 to 98 um that would have been
       frozen with too thin a strip. The SRAMs' address pins also lay 80 um
       from the arbiter.
     - medium
     - The floorplan is revisited under 101 um, with the request queues moved
       into the column as the fallback, settled before freeze. The SRAMs are
       placed in R180 (even) and MX (odd), so that their address and clock
       pins face the arbiter.
     - Run record
       `2026-12-21-bank-place <../runs/2026-12-21-bank-place.rst>`__ passes:
       first synthesis of 11,185 cells at depth 14, a 98.55 um core at 54.0%,
       a 12.5 um strip with the queues and the arbiter spread into the
       column, and C4 at +192.6 ps after placement. The routed C4 path signs
       off at +68.4 ps in
       `2026-12-21-bank-route <../runs/2026-12-21-bank-route.rst>`__
       (estimates, through the SRAM).
   * - S1
     - After page reuse, an old pending write of page 9 still waited in
       bank 4's buffer for the odd sub-bank. A beat of the new draw for the
       same index found the sub-bank idle and was written straight to the
       SRAM. The old entry then drained over it, and reads of the new draw
       returned the old draw's constant.
     - high
     - Fill ordering: a fill is written straight to its sub-bank only when
       the sub-bank has no read and the buffer holds no entry for that
       sub-bank. Otherwise it enters the buffer, so each sub-bank is written
       in arrival order.
     - ``+test=pending_reuse`` passes. ``model/pending_write.m`` finds no
       error, and its variant 2 (direct write past an older entry) gives the
       counterexample.
   * - S2
     - A draw-end that arrived before its draw was filled acted on the pages
       that the rename table held for the tag. While the draw-begin still
       waited in the command queue, those were the previous draw's pages, by
       then given to another draw, whose pages were freed under it.
     - high
     - The scheduler sends a draw-end only after that draw's done pulse, and
       a draw-end never stops the streamer.
     - ``+test=draw_reuse`` passes. ``model/page_lifetime.m`` finds no
       error, and its variant 3 gives the counterexample, whose shortest
       form is a draw-end that overtakes the start of its own draw.
   * - S3
     - ``fill_credit`` was one bit. A direct fill into one sub-bank and a
       drain into the other in the same cycle sent one pulse for two writes,
       so the top lost a pending-write credit each time, and the bank pair
       took no more fills once they were gone.
     - high
     - ``fill_credit`` has one bit per sub-bank, and the top adds both.
     - ``+test=fill_pressure`` and ``+test=workload`` pass.
       ``model/pending_write.m`` finds no error, and its variant 3 (one
       credit for two writes) gives the counterexample.
   * - S4
     - With ``rst_n`` low for one cycle, the top left reset before the
       partitions' registered reset had reached them. Credits and return
       entries that the partitions sent in between entered the top's fresh
       counters and skids, which then held more credits than entries, or a
       return for no read.
     - high
     - The top holds its internal reset from the first edge that samples
       ``rst_n`` low until a stretch counter expires, at least 8 cycles after
       ``rst_n`` is sampled high, so the partitions have been reset and their
       old outputs have passed first.
     - ``+test=reset`` passes, including a one-cycle reset.

The other bench runs, ``+test=latency`` (8 cycles for every bank from every
port), ``+test=merge`` and ``+test=backpressure``, cover normal operation and
pass too.

Two faults of the plan's floorplan were found later by the layout runs, and
the plan has been changed for both.

.. list-table:: Faults found in the layout runs
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by, result
   * - F1
     - The plan placed both SRAMs flush with the partition's north edge. At
       y = 99.63 um every SRAM pin stood 6 nm above an M4 track, and global
       routing stopped with no access point for 534 SRAM pins.
     - high
     - Each SRAM is lowered onto the M4 track grid (y = 15.624 um), and the
       floorplan check takes a macro within one M4 pitch of the edge as
       flush.
     - `2026-12-21-bank-sram-tracks <../runs/2026-12-21-bank-sram-tracks.rst>`__
       shows 0 pins without access, and
       `2026-12-21-bank-route <../runs/2026-12-21-bank-route.rst>`__ routes
       with 0 violations and passes sign-off.
   * - F2
     - The plan let the channels carry buffers. Timing repair put 3,135
       buffers there on the nets of pins under the south row, which can only
       reach their pins over a partition, and a trial global route
       overflowed on 86,812 gcell edges.
     - medium
     - The channels hold no rows and carry only wires, and the top's core
       stops one row short of its north and south edges.
     - In `2026-12-21-top-place <../runs/2026-12-21-top-place.rst>`__ the
       trial route fell from 86,812 overflowing gcell edges to 741 tracks at
       most. The trial route in
       `2026-12-21-top-scan <../runs/2026-12-21-top-scan.rst>`__ ends with
       686 tracks over on 561 edges, almost all within 5 um of the south
       edge. This stays open until the top is routed.

The reviewers also recomputed these budgets and found that they hold: the
1,573 top pins on the south edge (about 6,250 M7 tracks under the south row),
the 436 x 291 um outline at 1.50 to 1 (437.67 x 293.22 um at 1.49 as built),
C5 at about 330 ps, the south-edge port budgets with about 110 um of M7 from
pin to register, eight request credits against a five-cycle loop, and about
1.3% of top IR drop with a 40 um bump grid.

Review of the power feed
------------------------

After the first full pass the top read 3.36% of static drop against 2.0%. The
plan's power paragraph was changed (a feed over each bump pad's footprint,
multi-cut stacks) and given with the requirements to one reviewer who had no
part in it. Its findings were fixed in the plan, and the layout follows it.

.. list-table:: Review of the power feed
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by, result
   * - P1
     - Bump sources widened to 16 um pads in the same rows (VDD at
       x = 6.7 + 40k, VSS at 21.7 + 40k) overlapped by 1 um at all 77 pairs,
       and a pad centred on its own strap reached only that strap while
       covering two of the other net.
     - high
     - The rails are staggered by 20 um in x and y. Each pad sits above M9
       over a strap of the other net and joins by V9 only the two straps of
       its own net 5 um either side, and the drop check feeds it on those
       straps over the pad's footprint.
     - Bump map in `Henna-CBC integration notes <integration.rst>`__,
       section Power. The drop check at that feed reads 1.18% on VDD and
       1.63% on VSS in
       `2026-12-21-top-drop <../runs/2026-12-21-top-drop.rst>`__.
   * - P2
     - An estimate of the components (stacks 0.1 mV, spreading 1.8 to
       3.5 mV, partition grid 1.3 mV) explained only 11 to 14 mV of the
       measured 23.6 mV.
     - high
     - The drop is budgeted by component from the check's current table. The
       missing part was the stacks' single V7 cut (9.3 mV in the best-fed
       stack) and the single feed point of each bump. The stacks now have 80
       cuts on V6 and V7 and 28 on V8. The M8 to M9 crossings already had 196
       cuts each.
     - The table of components before and after is in
       `Henna-CBC plan <plan.rst>`__, section Power grid, and in
       `2026-12-21-top-drop <../runs/2026-12-21-top-drop.rst>`__.
   * - P3
     - "No finer than one bump per 40 x 40 um" bounded the chip's bump
       density the wrong way.
     - high
     - The chip must put at least one VDD and one VSS bump in every
       40 x 40 um tile, and the block is signed off at exactly that grid.
     - Integration notes, section Power, and the sign-off's drop check at
       77 bumps a rail.
   * - P4
     - The partition read 0.19% against 1.0% while the top missed 2.0%, so
       0.8% of the 3% stood unused.
     - medium
     - The split is 0.5% for the partition and 2.5% for the top, and the
       locked limits follow.
     - Whole sign-off of both levels.
   * - P5
     - The corrected planned sizes were synthesized counts set against the
       statement of work's 186,000 placed cells without saying so, and the
       top's 32,000 had no source beside its 31,015.
     - low
     - Planned sizes of 11,200 and 31,000, and the placed count of each
       level and in total beside 186,000 in the README.
     - Plan, section Cell counts and planned sizes, and the README's cells
       row.
   * - P6
     - With M9 straps alternating strictly every 5 um, stepping the VSS pads
       20 um in x from the VDD pads put both rails' pads over straps of the
       same net, so one rail's pads would each reach only one strap of their
       own. This case was found while drawing the grid.
     - medium
     - The M9 pattern repeats every 40 um (VDD, VSS, VDD, VSS, VSS, VDD, VSS,
       VDD), so that every pad of both rails lies over a strap of the other
       net between two of its own.
     - ``scripts/bump_map.py`` writes the pads and the feed points, and the
       drop check finds every feed point on a strap of its net.

Review of ECO 1
---------------

The plan's section on ECO 1 (stray fill beats) was reviewed in the same way,
with the interface and the RTL of release 1.0. The findings and their fixes:

.. list-table:: Findings on ECO 1
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - Page 5 has only beat 127 outstanding (count 1). L1 returns it and a
       copy in the next cycle. When the copy reaches the head, the first
       beat's decrement still waits in the tracker's input register, so the
       registered count reads 1 and the copy is dispatched: it writes banks 6
       and 7, the count wraps to 255 and page 5 is never freed.
     - high
     - Outstanding is the count plus a prefetch of the page still waiting to
       be counted, less a dispatched beat of the page still waiting to be
       counted, all from registers that exist (Interface, section Stray fill
       beats).
     - Bench run ``+test=stray_copy``; the page-lifetime model's variant 6
       (test on the registered count alone) fails with "prefetch count wraps
       below zero".
   * - E2
     - The flow's ECO stage held only start cells whose type was unchanged,
       and at the top it resized 189 cells in release 1.0. A resized start cell
       that overlaps a neighbour is shifted by legalization, so the frozen
       placement item fails while the stage's own count, taken before
       legalization, reads 0 moved.
     - medium
     - Every released cell is held (dont_touch and LOCKED) through the ECO's
       own sizing and the flow's repair stage and both legalizations. Repair
       adds buffers and sizes new cells only, and the stage now also counts
       held cells shifted after legalization. Cells resized is a goal of 0.
     - The ECO sign-off's frozen check (pins, pin order, outline, placement,
       clock tree) and its goals.
   * - E3
     - Release 1.0's RTL comparison already left 160 read-counter points to
       random runs. A changed page tracker would set its 1.0 counters, patched
       in place, against a fresh synthesis, and in the equivalence check an
       undecided point fails.
     - medium
     - The tracker's count logic is unchanged and only passes out registers
       that it has. The test sits in the fill dispatch. The netlist patch is
       made first on release 1.0's synthesized netlist and proved against the
       resynthesized patched RTL before any layout work.
     - The early equivalence run (``make eco-equiv-netlist``) and the ECO
       sign-off's equiv and rtl checks.
   * - E4
     - With a stray beat allowed for a page that has a real prefetch
       outstanding, the stray takes the count to zero and the real beat is
       then dropped, so a model that allows any stray fails "no answered beat
       is dropped".
     - low
     - The model sends strays only to pages with no prefetch truly
       outstanding, and the interface states the outcome of that undefined
       case.
     - The page-lifetime model (variant 7 shows the case).

Review of the 1.1 GHz grade
---------------------------

The plan's section on the 1.1 GHz grade and the grade's locked limits were
reviewed in the same way, against the budgets at 909 ps, with the run records
of release 1.1. The findings and their fixes:

.. list-table:: Findings on the 1.1 GHz grade
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - G1
     - The shortfalls at 909 ps were taken from each level's own sign-off
       (+68.4 and +49.1 ps at 1,000 ps), but the top reads the partition
       through views written from the flow's extraction (+56.6 ps) and the
       flat run reads +38.3 ps. A partition closed to 0 in its own sign-off
       would still read about -12 ps in the top's, and a top closed to 0
       about -11 ps flat.
     - medium
     - Shortfalls from the extraction that the next level reads: partition
       34 ps (39 ps with the SRAM setup derate), top and flat 53 ps; the
       repair aims are set from them, and the partition is judged also by
       its views' slack.
     - The grade's first timing record, ``runs/2026-12-22-1100-start.rst``
       (release 1.1's databases at 909 ps, each level as its own sign-off, its
       views and the flat run read it); since release 1.3 every release is
       also held to flat timing at 909 ps (``make flat-timing-grades``).
   * - G2
     - The target script fixed the period at 1,000 ps, so the clock spread at
       the port registers stayed limited to 50 ps. At 909 ps a spread of 46
       to 50 ps, over 5% of the period, would pass.
     - low
     - Scripts that hold a figure to a share of the period read the period
       from the grade's constraints (spread limit 45.5 ps).
     - The target script on the grade, seen to fail once on a spread of
       46 ps (``make check-targets-spread-probe``; first run in
       ``runs/2026-12-22-1100-release.rst``).

Review of release 1.3
---------------------

The plan's section on release 1.3 (one base with spare cells for both speed
grades, and ECO 2 as a metal-only change) was reviewed in the same way, with
the RTL and the record of ECO 1. The findings and their fixes:

.. list-table:: Findings on release 1.3
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - B1
     - A duplicate of draw A's draw-end (tag 0) arrives after draw D of tag 0
       has started but before D's range-1 rename entry is written, about 130
       cycles after the start. It marks D's range-0 page and A's old range-1
       page, now draw B's, as ending, so B's page is freed while B is read.
       Clearing the mask there also makes D's done pulse early, and D's real
       draw-end then marks nothing, so D's pages leak until reset.
     - medium
     - A draw-end whose tag's draw is active is dropped at the head: no page
       is marked and the mask is left. Legal draw-ends never meet an active
       draw. A mask written by a start wins over a clear in the same cycle.
       Only a duplicate after the new draw's done pulse stays undefined
       (*Henna-CBC interface*, section Duplicate draw-ends).
     - The page-lifetime model with duplicate draw-ends (variant 8 passes,
       variants 9 and 10 fail on the old table); bench run
       ``+test=duplicate_next_draw``, which fails on release 1.1's RTL by
       data and by page release (``make eco2-sim-release11``) and passes on
       ECO 2's.
   * - B2
     - As first written, only pins, pin order and outline were held, and no
       figure covered fill, the clock tree or the upper masks. The flow's ECO
       stage re-places every filler and decap and reroutes with the stock
       router, which moves neighbours and clock trunks, so a run that
       rerouted 40 nets on M6 and changed fill would meet every goal and need
       new masks.
     - medium
     - The ECO's frozen table keeps pins, pin order, outline, placement, clock
       tree and base layers, and holds V5 to M9. The patch is routed with
       every other net held as special wiring, with no repair, no new fill and
       no other flow stage.
     - ECO 2's sign-off at both grades with that frozen table
       (``henna_cbc-eco2``, ``henna_cbc_1100-eco2``); the release run's record
       lists the masks that changed.
   * - B3
     - Taking the changed registers' whole fan-in cones from a new synthesis
       brings in the start decision and the FIFO head's selects, about 200
       gates against about 30 spare gates near the draw table, and no
       draw-end net was known to survive in the base's netlist. ECO 1 met the
       same wall (386 cells added).
     - medium
     - The base's synthesis keeps the draw table's input nets by name. The
       patch gates each mask bit's existing next-state logic with its tag's
       clear, and the marking's draw-end with the tag's active bit. It is
       computed and proved on the base's synthesized netlist before layout,
       and its gate count sets the spare-gate goal. Gating each of the 16 D
       pins took 51 gates and missed setup at 909 ps by 672 ps, because every
       spare gate but the buffer inverts and the groups lie 24 to 56 um from
       the draw table. The four bits of a tag share one hold select in the
       synthesized logic, so the patch gates that select instead: 17 gates,
       and the paths it touches meet 909 ps with +48.5 ps.
     - ``make eco2-equiv-netlist`` (the patch proved against the resynthesized
       ECO 2 RTL) and ``make eco2-equiv-probe`` (a patch with one term left
       out fails); spare gates used against the patch's count in the release
       run's record.

Review of release 1.4
---------------------

The plan's section on release 1.4 (a second stepping with SRAM clock gates,
the read counts as kept sums and power recovery) was reviewed in the same
way, with the whole plan and the project as built. The findings were checked
against the RTL, the flow scripts, the macro's Liberty and the run records,
and fixed in the plan. The runs that cover them belong to release 1.4's
release run (``make signoff``), whose record is
`2026-12-23-r14-release <../runs/2026-12-23-r14-release.rst>`__. The results below are that run's.

.. list-table:: Findings on release 1.4
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - The plan first took the macro's registered chip enable as the gate's
       enable. But ``ce_in`` is ``read_sub_bank | write_enable``,
       combinational from the arbiter and the buffer's drain, so a registered
       copy is a cycle late. A request that bypasses its empty queue in cycle
       10 needs edge 11, the gate still holds cycle 9's 0 and blocks it, and
       port 0 reads the previous word. A direct fill in such a cycle is lost
       while ``fill_credit`` still pulses. Gating with ``ce_in`` itself
       would take about 70 to 175 ps from a path that has +4.5 ps at 909 ps.
     - high
     - The gate's enable is a superset built from registers: a request queue
       head or an arriving request that names the sub-bank, a held
       pending-write entry for it, or an arriving fill for it, a few gates
       after the flops. It may open the gate in a cycle without an access and
       never closes it in a cycle with one, and ``ce_in`` still decides the
       access.
     - ``make gated-clock-sim`` (an edge in every cycle with an access) and
       ``make gated-clock-probe-miss`` (a gate that misses an access must
       fail), in ``make ci`` and ``make signoff``. The held bench on the
       stepping's RTL in the sign-off's bench check. In the release run:
       0 errors in 5,086 cycles, both probes fail as they must, and the
       bench check passes at both grades.
   * - C2
     - The clock step takes every macro's ``clk`` off its net and hangs it
       on a copy of a leaf buffer, and it searches ``BUF*`` cells only. The
       gate is then left with no load and the macro is clocked in every
       cycle, which saves nothing, and the final netlist's macro clock no
       longer matches the RTL. The wrapper's ICGx1 into the macro's 25 fF
       pin gives about 355 ps of slew at SS against the macro's 227 ps, and
       about 200 ps at TT against the level's 60 ps.
     - high
     - The clock step hangs the gate, not the macro, on the leaf buffer's
       copy, with the macro on the gate's output. The clock-gate wrapper
       offers an ICG of about x4 or larger. The macro pin's clock arrival and
       the SRAM's 50 ps hold at FF are recorded before and after.
     - The partition's sign-off at both grades (``cbc_bank``,
       ``cbc_bank_1100``): equiv, the clocks and electrical checks (slew at
       the macro's clock pin), and hold at FF. The macro clock arrival before
       and after in `2026-12-23-r14-gate <../runs/2026-12-23-r14-gate.rst>`__
       (SS: 257.5 / 244.4 ps before, 242.6 / 236.6 ps after; SRAM input
       hold at FF +23.0 / +23.6 ps before, +27.4 / +25.7 ps after). The
       partition's sign-offs pass the clocks and electrical checks in the
       release run, hold at FF +7.5 ps.
   * - C3
     - The plan put the gated-clock check in the testbench. The bench sees
       only the ports, and the design already has the twelve runs that the
       sign-off allows, so an internal clock check there fails the design or
       the bench check.
     - medium
     - The check is a simulation of the project's own beside the scan shift
       simulation, in ``make signoff`` and ``make ci``. Each macro's gated
       clock must have an edge in every cycle with an access, and none in a
       cycle in which no request, fill or pending-write entry names its
       sub-bank. It must be seen to fail on an always-enabled gate.
     - ``make gated-clock-sim`` with its probes ``make
       gated-clock-probe-open`` (an always-enabled gate must fail) and
       ``make gated-clock-probe-miss`` (a gate that misses an access must
       fail). Both fail as they must in the release run, and the simulation
       passes. After the release run, the simulation also checks that any
       term of the plan's enable opens the gate, with ``make
       gated-clock-probe-term`` (the arriving-request term left out, which
       misses no access, must fail); the eight enable mutants are then all
       caught.
   * - C4
     - The plan started the read-count change from +18.6 ps, the base
       without ECO 2. Release 1.3 as shipped reads +13.2 ps flat at 909 ps,
       so the 19 ps that the kept sums cost leaves about -6 ps, and power
       recovery only takes slack away.
     - medium
     - The count change is laid out first, as a routed step of its own with
       no power recovery, and must read a flat setup margin of at least 0 ps
       at 909 ps before recovery starts. Recovery touches only paths with at
       least 30 ps of setup slack at 909 ps. After three well-founded failed
       attempts release 1.3's form stays and the 160 compare points stay
       listed with their cause.
     - The count change's own routed record with flat timing,
       `2026-12-23-r14-sums <../runs/2026-12-23-r14-sums.rst>`__ (+26.5 ps
       flat at 909 ps).
       ``make flat-timing-grades`` in the release run. The top's rtl check at
       both grades (``henna_cbc``, ``henna_cbc_1100``) with no compare point
       on random cycles. In the release run: flat +23.4 ps at 909 ps after
       recovery, and 12,370 of 12,370 registers proved at both grades.
   * - C5
     - The top counts each partition at the 909 ps run's figure also under
       the 1.0 GHz limits, so 172.3 - 8 x 16.13 gives 43.3 mW for the top's
       own logic rather than 30.7 mW, and a goal on the top's whole figure
       would pass with the top's own logic unchanged once the partitions
       reach 15.5 mW. The partition's goal rests on the gate: the read macro
       is accessed in every cycle and the fill macro in two of eight, so the
       gate saves about 2.0 mW against the 1.63 mW needed.
     - low
     - The top's own power is summed by the target script from the
       sign-off's per-instance table over the instances outside the eight
       partitions, and that sum is first checked on release 1.3's reports
       against 30.7 and 33.7 mW. There is no goal on the top's whole figure.
       The margin of about 0.4 mW on the partition's goal is stated in the
       plan.
     - ``make check-power-goals`` (the target script on the four sign-offs)
       and ``make check-power-probe`` (a top own power over its goal must
       fail), in the release run. The sum on release 1.3's reports in
       `2026-12-23-r13-power <../runs/2026-12-23-r13-power.rst>`__. In the
       release run: partition 12.44 / 13.65 mW, top's own 27.31 / 30.00 mW,
       every goal met; the gate saved 3.4 mW a partition at 1.0 GHz, since
       the power workload opens the gates in about 42% and 32% of its cycles.

Review of release 1.5
---------------------

The plan's section on release 1.5 (the 1.2 GHz bin, one layout built at
833 ps and signed off with the 1.0, 1.1 and 1.2 GHz limits) was reviewed in
the same way, with the whole plan and the project as built, against the
budgets and limits, in mode changes and at each bin. It found no
high-severity fault. The findings were checked against the integration notes,
the release scripts, the sign-off command's help on levels and the run
records, and fixed in the plan. Where a row's run is the release run of
release 1.5, that run has not been made, and the row gives no result.

.. list-table:: Findings on release 1.5
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - D1
     - The frozen table keeps pins, pin order and outline, but the
       south-edge budgets count from the mean clock arrival at the port
       registers, which the chip's facing registers follow. The mean moved
       from 445.9 to 430.8 ps at SS between releases 1.3 and 1.4, and the
       833 ps clock and placement work will move it again. A block whose
       mean lands 15 ps later turns the chip's 400 ps return-output budget
       into 385 ps.
     - medium
     - The mean arrival at the port registers stays within 10 ps of release
       1.4's, 430.8 ps at SS and 247.1 ps at FF.
     - The target script compares the mean in each bin's budget files with
       release 1.4's (``scripts/check_targets.py --budgets``, in ``make
       check-targets-bins``), in the release run of release 1.5. Its probe
       ``make check-targets-arrival-probe`` moves the SS budgets' mean to
       11 ps after release 1.4's, which fails on that item alone, and to
       9 ps after it, which passes.
   * - D2
     - With one layout the spread in ps is the same in every bin, so only
       the 833 ps limit of 41.65 ps binds. The only probe wrote 46 ps, which
       fails at every period, so a script that applied 909 ps to the 1.2 GHz
       run would pass a 43 ps spread unseen.
     - low
     - The spread probe is run at 833 ps with a spread between 41.7 and
       45.4 ps.
     - ``make check-targets-spread-probe`` at 833 ps: a report with one port
       register 43 ps from the mean fails on that item alone, and one at
       40 ps passes. The target script also fails on a report that states
       another period than its bin's. The spread of release 1.5 itself in
       ``make check-targets-bins``, in the release run of release 1.5.
   * - D3
     - The top's sign-off counts each partition at the newest whole
       partition run on its GDS, which is why both of release 1.4's tops
       used 13.65 mW. If ``cbc_bank`` runs after ``cbc_bank_1200``, the
       1.2 GHz top counts about 12.4 mW a partition instead of about
       14.9 mW, and its drop reads about 1.33% instead of 1.53%.
     - low
     - Each top configuration points its partition's macro entry at its own
       bin's partition report.
     - ``bank_report`` in ``signoff/henna_cbc.toml``,
       ``signoff/henna_cbc_1100.toml`` and ``signoff/henna_cbc_1200.toml``,
       which the partition's macro entry reads, names the report of
       ``cbc_bank``, ``cbc_bank_1100`` and ``cbc_bank_1200`` in turn. The release record gives the partition
       figure that each top used, from the release run of release 1.5.
   * - D4
     - The plan's SRAM row left out the 5 ps SRAM derate, so the inputs are
       36 and 32 ps short, not 31 and 27 ps. Delaying the macro clock by
       36 ps at SS costs about 20 ps of the SRAM's hold at FF (+22.4 and
       +20.7 ps now), which leaves about 2 ps.
     - low
     - Shortfalls of 36 and 32 ps. The SRAM inputs close in the logic ahead
       of the pins, and any clock move on the macro records its hold at FF.
     - The first 833 ps record,
       `2026-12-23-r15-start <../runs/2026-12-23-r15-start.rst>`__, section
       SRAM inputs: against the 55 ps window, setup at SS -35.7 ps (even)
       and -32.2 ps (odd), hold at FF +22.4 and +20.7 ps. Closing the even
       macro by its clock would leave +2.6 ps of hold, so the macro clock
       was not moved.
   * - D5
     - Release 1.4's top was built at 8 threads, which its record needed to
       repeat its DEFs, while the rebuild rules of releases 1.0 to 1.3 build
       at 4. A rule written like them may not reproduce hash
       ``53203011751e``, and only 12 hex digits of release 1.4's hashes were
       recorded.
     - low
     - Release 1.4 is rebuilt at its release run's thread counts (4 for the
       partition, 8 for the top), and the full sha256 of both DEFs is
       committed.
     - ``make r14-finals`` rebuilds both levels from 08d63b6 and holds both
       final DEFs to the full sha256 in ``flow/release_14_finals.sha256``.
       Both repeat. ``make r14-finals-probe`` fails on a changed sum and on
       a missing DEF.

The reviewer also noted that the scan outputs in ``func``, timed at half a
period each way, lose 38 ps rather than 76 ps (+26.6 ps flat at 909 ps
becomes about -11 ps), and the plan now lists them as a class of their own.
The first 833 ps record keeps them apart in its class table, with one failing
endpoint at -14.6 ps flat, a partition's chain end that runs to the south
edge through seven SLVT repeaters.

Budgets that the reviewer recomputed and found to hold: 833 ps as 1.2 GHz
rounded down, the partition, top, flat and SRAM read figures at 833 ps, the
south edge with 403, 403, 353 and 303 ps inside the block after uncertainty,
the 10-cycle multicycle on ``scan_en`` (8.33 ns, tighter than the 10 ns
shift period), the SRAM gate enable at about +151 ps, 3.5 / 0.833 = 4.20 mW
rounded up to 4.21 mW, the three power ceilings, which are consistent with
each other for one layout, the drop at about 0.27% in the partition and
1.53% at the top (1.60% at the power ceiling), and SLVT and latency, which do
not depend on the period. The reviewer did not read the RTL, the benches, the
interface specification or the flow's Tcl beyond searches.
