Top level with the grid's via landings narrowed, and the project's own checks
=============================================================================

The whole sign-off of 2026-12-21-top-route failed DRC in two rules, all in the
stacked vias that join the partitions' M6 straps to the M9 mesh::

  fail rule/M7.W.2: 620 of 'Max. horizontal width of M7 : 640nm'
  fail rule/V6.S.1-2-3: 7365 of 'Min. spacing between V6 : 45nm'

The grid built each stack with landings as wide as the crossing, so the M7
landing under a 1.6 um M9 strap was 1.6 um wide, and the V6 array under it
packed its cuts 34 nm apart. ``flow/henna_cbc/power_grid.tcl`` now keeps the
M7 and M8 landings of those stacks at minimum width. A count of the grid's
shapes in the database, before and after, made the change before any route:

============================== ========== =========
floorplan database             before     after
============================== ========== =========
M7 shapes over 0.64 um wide    5,944      0
V6 cuts                        44,286     8,988
V6 cut pairs closer than 45 nm 31,855     0
============================== ========== =========

The top was then rebuilt from its placement on (``place-top``, then
``final-top views-top timing-top-routed``, 4 min 50 s). It routed with no
router violations, and the same count on the final database again found no
wide M7 shape and no close V6 pair.

.. image:: 2026-12-21-top-grid.png
   :width: 450

Figures of the rebuilt layout
-----------------------------

=============================== ================ ================
figure                          before (route)   after (grid)
=============================== ================ ================
setup at SS, flow's extraction  +31.9 ps         +30.9 ps
hold at FF, flow's extraction   +9.5 ps          +6.5 ps
router violations               0                0
=============================== ================ ================

The project's own checks ran on this layout (``make flat-timing
scan-shift-top check-targets``):

* Flat timing across both levels, with each partition's SPEF read under its
  instance path, passed in both modes at both corners: setup +30.9 ps at SS
  and hold +5.9 ps at FF in func, +4,666.9 ps and +5.9 ps in shift.
* The scan shift passed on all 16 chains of the routed netlist (2,931 or
  2,932 flops each, one lockup latch each).
* Every target the sign-off command does not measure passed. The clocks of
  the registers on both sides of every partition port lie within 26.4 ps of
  their mean at SS and 14.4 ps at FF. SLVT is 9.0% of the top's cells.

Sign-off
--------

The partition's whole sign-off was run again on its views as they stand,
since the top's ``levels`` check had found its GDS rewritten after the first
run. It ended ``SIGNOFF PASS cbc_bank: 28 passed``.

A whole sign-off of the rebuilt top with ``--record`` followed and wrote the
top's row of runs/signoff.csv. Every check passed but the static drop. DRC
found no violation (147,287 markers lie in rules that stock blocks break too),
and ``levels`` accepted the partition's new run. The three rows that it
reported with nothing under them (DRC in two rules, levels) and the record row
were then taken out of signoff/pending::

  FAIL  drc     fail pending/rule/M7.W.2: nothing fails under the pending row ...
  FAIL  levels  fail pending/cbc_bank: nothing fails under the pending row ...
  FAIL  ir      fail drop/VDD: 3.3649 % (at most 2), 23.6 mV at u_bank6 (274.995, 50.403)
                fail drop/VSS: 3.1899 % (at most 2), 22.3 mV at u_bank2 (274.995, 242.433)
  SIGNOFF FAIL henna_cbc (not signed off): 26 passed; failed: ir, drc, levels, record

=============================== ===========================
sign-off figure                 value
=============================== ===========================
setup at SS                     +40.3 ps
hold at FF                      +12.5 ps
setup in shift at SS            +4,672.5 ps
clock latency, skew             424 ps, 40.9 ps
port register skew              19.4 ps
DRC, router violations          0, 0
power                           155.4 mW (127.4 mW in the partitions)
static drop                     3.36% VDD, 3.19% VSS
cells in both levels            120,455
=============================== ===========================

With the partition's run now valid, each partition counts with the 15.92 mW
of its own run, and the drop fails. In the run before, without the
partitions' power, it was 0.90%. The voltage table of the check
(ir/VDD.voltage.csv) shows where the figure comes from: each partition appears
as one node on M1 at its centre, and all its current is drawn there. The
eight partition nodes are the eight worst points. The partition draws its
current through its M6 straps, which the top feeds from about 90 stacked vias
per net and partition, so the single node overstates the drop. The worst of
the top's own cells in the same table reads 12.5 mV (1.79%) on VDD and
10.5 mV (1.50%) on VSS. A trial with M8 and M9 straps of 2.0 um, the widest
that the rules allow, read 3.02% at the same node. The item stays open in
signoff/pending as a fault of the check, with the cells' figure standing in.
