Bank partition placed at its first synthesis
============================================

This run took ``cbc_bank`` from the RTL of ``rtl/bank.f`` through synthesis,
floorplan, scan insertion and placement, and fixed the partition's outline
from the first cell count. It was run as ``make bank picture-bank``.

.. image:: 2026-12-21-bank-place.png
   :width: 300

The even SRAM sits against the west edge and the odd one against the east
edge, both flush with the north edge of the core. The logic gathers in the
central column and in the strip under the SRAMs, towards the pins on the south
edge.

First synthesis and the outline
-------------------------------

The working copy of the package carried a pending-write buffer depth of 14
when the run was made, while the plan and the committed package say 12. We
synthesized all three depths that matter and measured each at the floorplan,
with scan flops and taps in.

.. list-table::
   :header-rows: 1

   * - buffer depth
     - cells
     - registers
     - cells, taps and SRAMs (um2)
     - square core at 54%
   * - 8
     - 8,770
     - 3,427
     - 4,711
     - 93.4 um
   * - 12
     - 10,317
     - 4,021
     - 5,049
     - 96.7 um
   * - 14
     - 11,185
     - 4,324
     - 5,243
     - 98.5 um

An earlier synthesis at depth 12, a little before the RTL settled, gave 10,456
cells. At that count the trial outline of 100 x 100 um held 53.0%, and we first
fixed a core of 96.93 um (die 99.09 um). With depth 14 in the RTL we fixed the
core at 98.55 um square (365 rows, 1,825 sites), inside a die of 100.71 um,
which gives 54.0%.

Every one of these squares is under the 101 um that the SRAMs (84 um), their
halo (2 um) and a 15 um strip need. In the chosen outline the strip under the
SRAMs is 12.5 um tall, so the queues and the arbiter have to take part of the
central column, as the plan's fallback says. This must be settled before the
outline is frozen. If the depth goes back to 12, ``DIE_AREA`` and
``CORE_AREA`` return to 99.09 and 96.93 um.

Placement
---------

A first global placement ordered the scan flops, which were stitched into two
chains of 2,162 flops each, and the flow then placed the design again with the
chains in. Timing-driven global placement ended at an overflow of 0.099 and
93,365 um of wire length. The flow put a buffer on each of the 440 signal ports,
and repair found no slew, load or fan-out to mend. Cells, taps and SRAMs take
55.1% of the core after placement (54.0% at the start).

Timing after detailed placement, before the clock tree, in functional mode at
the slow corner with the scan enable held at 0:

========================= ==================
WNS                       +192.6 ps
TNS                       0 ps
worst hold (ideal clock)  +15.8 ps
slew, load, fan-out       no violation
SLVT share                1.0% of cells
shift mode (10 ns)        WNS +9,192.6 ps, hold +15.8 ps
========================= ==================

In shift mode the clock gates' test enable is held at 1, and the timer then
passes no edge through them, so the registers behind the gates are left out of
the shift figures. Sign-off times them.

The worst paths are those of C4 into the SRAMs. The slowest runs from a
pending-write buffer index through the match and the address select to
``u_sram_odd.u_macro/addr_in[1]``::

  u_pending_write_buffer.g_entry[9].index_q[5]$_DFF_P_/QN    92.06
  ...
  rebuffer1064/Y (INVx5)                                     459.52
  rebuffer1065/Y (BUFx6f)                                    526.71
  u_sram_odd.u_macro/addr_in[1]                              727.43
  data required time (50 ps SRAM setup, 30 ps uncertainty)   920.00
  slack                                                      192.57

The next endpoints are the buffer's match registers (196 ps) and the SRAM write
data (200 ps). The SRAM read of C5 has 591 ps to spare, with the clock to
output of 240 ps that the 10% derate gives.

An earlier run at depth 12 on the 96.93 um core placed with a worst slack of
+95.5 ps on the SRAM enable (``u_sram_odd.u_macro/ce_in``), through the arbiter.

Checks
------

``make check-bank-place`` passed every item, among them 54.0% at the start,
both SRAMs in place, no cell inside the 2 um keep-out, all 441 signal pins on
the south edge on M3 and M5 in the written order, ``clk`` 0.009 um from the
centre, supply pins on M6 only, routing up to M6, and two chains of 2,162
flops. To show that it fails, we moved ``clk`` to the north edge in a copy of
the placed DEF, and it exited 1 with::

  FAIL all signal pins on the south edge (1 elsewhere)
  CHECK FAIL: 1 failed

A missing DEF ends with ``CHECK FAIL: the check could not run`` and exit 2.

The early sign-off on the placed DEF (``make early-bank``) gave::

  PASS  lock         2 of 2 items passed
  PASS  placement    2 of 2 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  PASS  sdc          20 of 20 items passed
  SIGNOFF PARTIAL cbc_bank (not signed off): 5 passed

The netlist of the placed database, with the scan enable held at 0 and the scan
outputs taken off both sides, was proved equivalent to the RTL
(``make equivalence-bank``, exit 0).

Not checked
-----------

No clock tree was built, so hold is not repaired and the slacks rest on ideal
clocks. The SRAMs will be clocked from the register tree, which takes time from
C4. The flow repaired at the slow corner only, and the fast corner, routing,
parasitics and IR drop are not measured yet, nor the shift paths of the gated
registers. The
timing views written by ``make views-bank`` come from this placed database and
are early views for the top level only.
