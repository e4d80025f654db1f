South-edge congestion of the top: pins on free M7 tracks
========================================================

The placed top of 2026-12-21-top-scan overflowed a trial global route at the
south edge. This run found the cause in the power grid and moved the pins.
Each trial was run as ``make -f tools/flow.mk -f flow/henna_cbc/henna_cbc.mk
TOP_BUILD=... route-trial-top``, which rebuilds the floorplan and placement and
routes the repaired placement globally on M2 to M7 with a quarter of each
layer's tracks held back. Overflow below is the final figure of that route
(tracks over the held-back capacity, and the gcell edges they fall on); the
earlier record quoted the last round's count, 686 tracks on 561 edges, for the
same database.

Diagnosis
---------

In the congestion report, 180 of the 189 hot spots lay in the first gcell row
(0 to 0.57 um) and were horizontal, with capacity 9 and usage 13. Their nets
were pin nets: ``fill_data`` bits under ``u_bank5``, ``ret_data`` of ports 6
and 7 under ``u_bank7``::

  violation type: Horizontal congestion
    srcs: net:ret_data[708] net:ret_data[710] ... net:ret_data[739]
    comment: capacity:9 usage:13 congestion:4
    bbox = (336.8700, 0.0000) - (337.4400, 0.5700) on Layer -

Under a partition the only horizontal room is the 0.27 um between the die's
edge and the partition, since the abstract blocks M1 to M6. The pins were
spread evenly, so about a third of them stood under an M9 strap. There the
grid joins each of the partition's M6 straps to M9 by a stack of vias, whose
M7 pad is as wide as the strap (1.6 um of every 5 um, 2,875 stacks in all).
The first pair of straps lies 1.4 um above the edge, so such a pin's wire had
to turn aside along the edge to reach a clear track.

Fix
---

The pins are placed after the power grid (``flow/henna_cbc/ports.tcl``, the
grid step's hook), on tracks that ``flow/henna_cbc/pins.tcl`` finds clear by
querying the supply shapes: M7 tracks under the south row away from every
stack, and M5 tracks in the channels away from the grid's M5 straps, every
second track, each side of ``clk`` spread evenly over its free tracks. The
port and skid regions, which follow the pins, moved to the same hook. Without
pins at the macro step, that step put soft blockages of 10 um round the
partitions, over the port strips, so ``MACRO_PLACE_HALO`` is now ``0 0``.

.. list-table::
   :header-rows: 1

   * - trial
     - overflow (tracks on edges)
     - where
     - WNS on its wires (ps)
   * - pins spread evenly (2026-12-21-top-scan)
     - 340 on 292
     - first gcell row
     - -22.6
   * - free tracks, every track
     - 140 on 140
     - vertical, at the edges of the stacks' columns, where two pins fell into
       a gcell of one track
     - -94.7
   * - free tracks, every second track, density 0.60
     - 2 on 2
     - band, x = 170
     - -40.5
   * - the same at density 0.58
     - 3 on 3
     - band
     - -72.2
   * - the same at density 0.56
     - 2 on 2
     - band, x = 170 and 275
     - -31.3

The placement density went to 0.56. The pin order, floorplan and scan checks
still pass::

  1573 pins in order, 1573 placed signal pins, 0 faults
  PIN ORDER PASS
  TOP FLOORPLAN PASS
  SCAN CHAINS PASS

What the router then showed
---------------------------

The first detailed route of this placement (record 2026-12-21-top-route) left
1,370 violations along the south edge. Global routing still led short
horizontal runs through the 0.27 um strip below the south row, where the
router found too few tracks. That strip is now closed on M2 to M6. Blocking
it in the trial of 2026-12-21-top-scan had raised the overflow to 1,921
tracks, because pins under the stacks needed it. With the pins on clear
tracks it costs little: 23 tracks on 23 edges, all in the band.

The trial's figures then rose again with the last change of the route record,
which closes M7 over the band above a 2 um zone along the south row: 247
tracks on 243 edges, all in the centre of the band and all within the tracks
that the router has. That trial places M7's share of the band's vertical
wiring on M3 and M5. The detailed router, not the trial, decides there, and
the route record gives its result.

Not done
--------

The trial route has no overflow only where a quarter of each layer is held
back loosely: no gcell edge in any trial since the fix lacks physical tracks,
but none of the last three trials reached zero against the held-back
capacity.
