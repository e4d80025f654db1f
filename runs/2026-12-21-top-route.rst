Top level routed: clock tree, repair, routing, views and sign-off
=================================================================

This run took ``henna_cbc`` from the placement of 2026-12-21-top-pins through
the clock tree, timing repair at SS and FF, global and detailed routing on M2
to M7, filler cells, the final database and the GDS merged with the
partition's, and wrote the top's hand-off views. The last layout was built as
``make -f tools/flow.mk -f flow/henna_cbc/henna_cbc.mk route-trial-top``
followed by ``final-top views-top timing-top-routed picture-top-routed``, and
judged by ``signoff-top``. The partitions are the signed-off views of
``cbc_bank`` in ``build/flow-bank/views`` (186 ps of clock latency at SS),
which the flow reads from its own copy.

.. image:: 2026-12-21-top-route.png
   :width: 450

Clock tree
----------

The tree is built from ``clk`` with LVT buffers (BUFx4 to BUFx12, BUFx12 at
the root) and a skew bound of 25 ps, with clock wires estimated on M5. Each
partition's ``clk`` pin is a sink whose own insertion delay comes from its
timing view, so the top's registers are clocked about as late as the
partitions' flops: 256 to 474 ps at the tree builder's estimate, the low end
being the partitions' pins and the lockup latches. After the tree the
constraints are sourced again (``flow/henna_cbc/post_cts.tcl``), so that the
port budgets count from the tree's mean arrival, and setup and hold are
repaired at SS and FF together.

The lockup latches hang on the free clock at about 220 ps, the partitions'
pins at about 220 ps and the top's last scan flops at about 460 ps. A latch is
open while the clock is low, so it passes the top's last bit half a period
after the top launched it, and the partition's first flop takes it at its next
rising edge. In shift at FF both sides of every latch meet hold (sign-off
below).

Repair on the global routes
---------------------------

The flow's own step after global routing starts with a design repair. On the
first route of this placement it buffered 18,725 nets (21,459 buffers), 14,677
of them because they run over or into the partitions and the router's repair
wanted sharper edges there against crosstalk, which no limit of ours or of
sign-off's asks for. Chains of up to eleven BUFx2 then stood on the C8 return paths, and the
global-route slack fell from +32 ps (after the tree) to -188 ps. That design
repair is left out now (``SKIP_INCREMENTAL_REPAIR = 1``), and
``flow/henna_cbc/post_grt.tcl`` repairs timing alone on the global routes. In
a trial on the same database that repair alone took WNS from -109.5 to
+44.0 ps at SS with 11 cells. The tool's make include could turn only the
crosstalk part off, which would give slew repair back at this step (see Not
done).

Routing at the south edge
-------------------------

.. list-table::
   :header-rows: 1

   * - layout
     - setup at global route (ps)
     - router violations
     - cause and next step
   * - stock repair after global routing
     - -188.1
     - not routed
     - crosstalk buffering, above
   * - timing repair alone
     - +52.5 (hold +10.1)
     - 1,370
     - horizontal runs in the 0.27 um strip below the south row, and wires past
       the die's edge; the strip was closed on M2 to M6
   * - strip closed
     - -54.1
     - 281
     - pin wires stepped one track aside at the edge, inside the partition's M6
       obstruction, where band wires stood on their tracks higher up; M7 was
       closed over the band above a 2 um zone
   * - M7 closed over the band
     - +39.8 (hold +10.1)
     - 2
     - one pin 0.095 um from a stack's M7 pad; the clearance went from one to
       two tracks, and nets with markers are routed again once
       (``flow/henna_cbc/post_route.tcl``)
   * - two tracks of clearance
     - +40.8 (hold +10.1)
     - 0
     - routed hold at the fill FIFO +0.0 ps at FF and -0.4 ps at SS; hold
       margin raised from 10 to 20 ps
   * - hold margin 20 ps (this run)
     - +18.7 (hold +19.9)
     - 0
     - 

With M7 open, the band used it for short vertical hops in the pins' tracks.
Closing M7 in the band keeps it to the pin wires, which now leave it within
2 um of the south row's edge. The band's vertical wiring moves to M3 and M5.

Figures
-------

================================== ================================================
clock latency (tree builder)        256 to 474 ps; skew at the top's registers 98 ps at SS (routed)
setup, placement, ideal clock       +39.7 ps
setup and hold after the tree       -3.7 ps and +6.6 ps (placement estimate)
setup and hold after global route   +18.7 ps and +19.9 ps
global route overflow               666 tracks on 663 gcell edges over three quarters of each layer, none short of real tracks
router violations                   0
routed, flow's extraction           SS setup +31.9 ps, SS hold +23.3 ps, FF setup +218.3 ps, FF hold +11.9 ps
shift, flow's extraction            SS setup +4,677.9 ps, hold +11.9 ps (FF)
slew over the limit (320 ps)        3 pins at SS, worst +36 ps (``rebuffer2718/A``); 1 at FF
hold buffers                        18,471 (9,120 after the tree, 9,351 on the global routes)
design area                         90,891 um2, 71% of the die (cells, taps and partitions)
wire                                1,116 mm, M7 148 mm; no signal above M7
================================== ================================================

Most hold buffers sit on the scan inputs, which the flow times with
``scan_en`` free, and on the fill inputs, whose FIFO registers stand behind
clock gates and are clocked later than the mean that the port budgets count
from.

Views
-----

``make views-top`` writes ``build/flow-top/views``: the abstract
(``henna_cbc.lef``), the netlist, the extracted SPEF, the GDS, a Liberty view
for each of SS, TT and FF, each written in its own session with one corner
and the partitions' view of that corner loaded, from the functional
constraints without their drivers, and both modes' constraints. The GDS is the
stock merge of the top with the partition's GDS: ``cbc_bank`` is placed eight
times, and the partition brings its two ``fakeram_256x128`` instances, whose
kit has no layout (the merge's log: ``No orphan cells in the final layout``).

Sign-off
--------

``make -f tools/flow.mk -f flow/henna_cbc/henna_cbc.mk signoff-top``, which runs
``signoff run signoff/henna_cbc.toml -j 8`` on this layout, took 44 minutes,
most of it in drc (264 of the die's 1,320 windows)::

  PASS  slack        36 of 36 items passed, 305 s
  PASS  clocks       10 of 10 items passed, 932 s
  PASS  electrical   13 of 13 items passed, 303 s
  PASS  routing      6 of 6 items passed, 991 s
  PASS  lvs          7 of 7 items passed, 714 s
  PASS  ir           2 of 2 items passed, 1017 s
  FAIL  structure    5 of 6 items passed, 48 s
          fail latch: 16 latches not listed under [[allow]] what = "latch": scan_lockup_0, ...
  FAIL  equiv        5 of 6 items passed, 553 s
          fail macros: 16 of 2048 macro inputs differ from the synthesised netlist: u_bank7/scan_in[0], ...
  FAIL  rtl          4 of 6 items passed, 605 s
          error registers: 187 of 12315 registers' next states are undecided, with differences elsewhere: ...
  FAIL  drc          3 of 5 items passed, 2563 s
          fail rule/M7.W.2: 620 of 'Max. horizontal width of M7 : 640nm' at (211.70, 130.38) ...
          fail rule/V6.S.1-2-3: 7365 of 'Min. spacing between V6 : 45nm' at (216.86, 130.88) ...
  FAIL  levels       0 of 1 items passed, 0 s
          fail cbc_bank: no run of its own has judged this GDS; see 'signoff help levels'
  ERROR record       0 of 1 items passed, 0 s
  SIGNOFF FAIL henna_cbc (not signed off): 24 passed; failed: equiv, rtl, structure, drc, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off
     - flow's extraction
   * - setup, func SS / TT / FF
     - +62.5 / +184.7 / +231.8 ps
     - +31.9 / not run / +218.3 ps
   * - hold, func FF / TT / SS
     - +8.1 / +19.3 / +26.5 ps
     - +11.9 / not run / +23.3 ps
   * - setup, shift SS
     - +4,684.6 ps
     - +4,677.9 ps
   * - clock latency, skew, slew at TT
     - 417 ps, 49 ps, 34.3 ps
     -
   * - port register skew
     - 16.1 ps
     -
   * - router violations
     - 0
     - 0
   * - DRC markers
     - 7,985 in two rules (172,854 in rules that stock blocks break too)
     -
   * - static IR drop
     - 0.90% (6.3 mV), limit 2.0%
     -
   * - power
     - 27.7 mW, the partitions not counted
     -

The worst hold at FF ends at a fill FIFO register behind ``fill_data[104]``.
The lockup latches meet hold with room: the worst path through a partition's
``scan_in`` at FF, from a latch, has +539 ps in func and +4.8 ns in shift (flow's
extraction), and the worst hold of shift mode at FF is the fill FIFO's +8.1 ps.

Three failures were the configuration's. The lockup latches are now listed
under ``[[allow]]``. The partitions' ``scan_in`` pins, which the stitching
moved from the top's ports to the latches, are now held at 0 with ``scan_en``
in ``[[inserted]]``; naming them among the inserted ports is refused
(``u_bank*/scan_in* matches no port of the final netlist``). The three checks
then pass on the same layout (``signoff run signoff/henna_cbc.toml --only
structure,equiv,rtl -j 8 --out build/flow-top/signoff-fix``)::

  PASS  structure    7 of 7 items passed, 26 s
  PASS  equiv        6 of 6 items passed, 46 s
  PASS  rtl          7 of 7 items passed, 232 s
          note: not a full proof: 160 of 40125 compare points rest on 20000 random cycles (u_pages.read_count_q[100], ...)

Both DRC rules are broken by the grid, not by signal wiring: the stacked vias
from the M6 straps to M9 put an M7 pad as wide as the M9 strap (1.6 um, over
the 0.64 um that M7 allows across) under every strap, and their V6 cuts stand
34 nm apart (45 nm needed). The partition has no M7 and none of these
markers.

``levels`` fails because ``build/flow-bank/views/cbc_bank.gds`` was written
again at 14:59, after the partition's sign-off at 14:43, so no run of the
partition has judged this GDS. The partition's layout was not rebuilt here.
``record`` needs a first whole run with ``--record``.

Not done
--------

- The grid's stacked vias break M7.W.2 and V6.S.1-2-3. The grid needs its M6
  to M9 connections rebuilt with narrower M7 landings and a V6 cut pitch of at
  least 0.077 um, then routing and sign-off again.
- The partition's power is not in the power and IR figures, since ``levels``
  found no run of the partition on this GDS. With the partition's own 15.9 mW
  for each of the eight copies the drop has not been computed.
- No flat timing across both levels was run.
- The first global route after the placement still shows overflow against
  three quarters of each layer's tracks in the centre of the band (666
  tracks on 663 edges), though no edge lacks real tracks and the router
  finished without violations.
- 18,471 hold buffers were needed. The tree's skew at the top's registers (98
  ps at SS by the flow's extraction) sets most of them, on the scan inputs.
- The tool's make include could turn off its crosstalk buffering alone
  (turned off in a trial, 122 buffers instead of 21,459), so that slew repair
  after global routing could come back. Without it the flow's extraction found
  three pins over the 320 ps slew limit at SS, which sign-off's extraction
  did not.
