Top level floorplanned and placed with the first partition views
================================================================

This run took ``henna_cbc`` from the RTL of ``rtl/top.f`` and ``rtl/bank.f``
through synthesis, with ``cbc_bank`` as a black box, to a floorplan with the
eight partitions, the 1,573 south-edge pins and the power mesh, then global
placement and one timing repair pass. It was run as ``make top``, and the
early sign-off again with other partition views, as the checks below say. The
partitions are the placed views of ``cbc_bank`` (100.71 um square, slow corner
only, before its clock tree), so every figure on a path into or out of a
partition is an estimate.

.. image:: 2026-12-21-top-place.png
   :width: 450

The north row (banks 0 to 3, R0) and the south row (banks 4 to 7, MX) face
the band. The request and return registers of each port stand in a 12 um strip
along the band's south edge above the port's pins, and the common logic
gathers at the centre of the band. The channels hold no cells.

Floorplan
---------

========================== ======================================
die                        437.67 x 293.22 um (1.49 to 1)
partitions                 8 x 100.71 um square, 0.27 um from the north and south edges
channels                   11.61 um, six of them
band                       91.26 um
core                       one row inside the north and south edges
pins                       1,573 on the south edge, M7 under a partition, M5 in a channel
clk                        x = 218.844 um, in the centre channel
power                      M9 and M8 straps 1.6 um wide, VDD and VSS in turn every 5 um (M9) and 10 um (M8), no M7
========================== ======================================

The column pitch is 112.32 um, a multiple of 0.432 um, so every copy of the
partition keeps its pins on the top's M3 and M5 tracks. The pins west of
``clk`` are spread evenly between the west edge and ``clk``, and those east of
it likewise, in the order of ``flow/henna_cbc/pin_order.txt``.

What the first placements showed
--------------------------------

The first trials ran on an interim top with the real ports and the planned
register stages, built in the scratch folder while the top RTL was written.
They decided the placement guides:

.. list-table::
   :header-rows: 1

   * - trial
     - WNS (ps)
     - TNS (ps)
     - cause and fix
   * - no guides
     - -764
     - -10,337
     - the pins under the south row pulled the return output registers into
       the channels; soft blockages over the channels followed (later channels
       without rows, below)
   * - soft blockages
     - -478
     - -7,045
     - the return registers still sat far from their pins; a region per port
       above its pin group followed, holding its 150 request and return registers
   * - soft blockages and port regions
     - -220
     - -676
     - the return outputs met; the scan pins were left

On the top RTL, with the views of the partition, the repair pass first used
cells that the flow bars (3,600 of the ``xp`` sizes, hold buffers among them),
because that step reads no list of barred cells by itself. A hook now sets it
(``flow/henna_cbc/repair_dont_use.tcl``).

A trial global route of that database overflowed on 86,812 gcell edges, by up
to 17 tracks. Repair had put 3,135 buffers into the south channels on the nets
of pins under the partitions, and from a channel a net can reach such a pin
only by a horizontal wire over the partition, where M1 to M6 are blocked and
M8 is power.
The channels now keep no rows (``MACRO_ROWS_HALO_X = 6``), so their cells
move into the band and the pin wires drop straight down on M7. The same trial
showed supply shapes on M5 reaching 23 nm outside the die at the outermost
rows of a core that filled the die, so the core now stops a row short of the
north and south edges.

.. list-table::
   :header-rows: 1

   * - placement of the top RTL
     - WNS (ps)
     - TNS (ps)
     - trial global route
   * - repair with barred cells
     - -96.1
     - -150.6
     - not run
   * - barred cells held out
     - +2.4
     - 0
     - 86,812 gcell edges over, 3,135 buffers in the south channels
   * - channels without rows, core inset
     - +5.9
     - 0
     - 5 tracks over on 5 gcell edges
   * - the same, run again
     - -28.1
     - -28.1
     - 741 tracks over on 741 gcell edges (645 on M7, one track each), WNS +6.9 ps, TNS 0

The last two rows are two runs of the same netlist, floorplan and settings:
placement is not repeatable here. The DEF, the checks and the picture come
from the second run, and the figures below are that run's.

Timing
------

Slow corner, functional mode with ``scan_en`` held at 0, 30 ps setup
uncertainty and 5% OCV, ideal clocks, wires estimated from the placement:

==================================== =================== ==================
figure                               global placement    after repair
==================================== =================== ==================
WNS                                  -91.2 ps            -28.1 ps
TNS                                  -1,543.8 ps         -28.1 ps
worst hold (ideal clock)             +55.9 ps            +29.4 ps
slew, load, fan-out                                      no violation
cells (without taps)                                     43,160
SLVT share                                               3.5%
area (cells, taps, partitions)       87,987 um2          88,053 um2
==================================== =================== ==================

Synthesis gave 31,023 cells with 12,315 registers. Before repair the worst
endpoints are the scan pins between the centre and the partitions, and the
per-page read counters, whose next value adds one dispatch and up to eight
deliveries in a cycle::

  u_bank3/scan_in[0] (cbc_bank)         898.59  989.81  -91.23 (VIOLATED)
  u_pages.read_count_q[87]$_SDFF_PP0_/D (DFFHQNx1_ASAP7_75t_R)  939.97 1019.41  -79.44 (VIOLATED)
  u_pages.read_count_q[43]$_SDFF_PP0_/D (DFFHQNx1_ASAP7_75t_R)  942.09 1012.25  -70.16 (VIOLATED)
  scan_out[9] (output)                  470.00  534.13  -64.13 (VIOLATED)

After repair one endpoint fails, the scan output of bank 3's second chain,
which carries no data in this mode. The next is the request credit logic::

  scan_out[7] (output)                  470.00  498.11  -28.11 (VIOLATED)
  u_credits.ready_q[7]$_SDFF_PP0_/D (DFFHQNx1_ASAP7_75t_R)  935.09  933.54    1.55 (MET)

With parasitics from the trial global route instead of the placement
estimate, the same database gives WNS +6.9 ps and TNS 0.

The two paths that the plan names as the longest at C8 both meet:

.. list-table::
   :header-rows: 1

   * - path
     - global placement (ps)
     - after repair (ps)
   * - C8 return, worst (skid head to a port's return register)
     - +61.6
     - +76.4
   * - C8 return, bank 0 skid to port 7
     - +151.7
     - +148.7
   * - C8 return, bank 7 skid to port 0
     - +111.6
     - +139.6
   * - grant round trip, worst (skid heads to a skid's pop)
     - +96.5
     - +161.6
   * - grant round trip, bank 0 head to bank 7 pop
     - +227.5
     - +335.2
   * - grant round trip, bank 7 head to bank 0 pop
     - +304.4
     - +318.9

Checks
------

``check-top-place`` on the placed DEF::

  1573 pins in order, 1573 placed signal pins, 0 faults
  PIN ORDER PASS
  outline 437.670 x 293.220 um, ratio 1.493
  band 91.260 um
  channel u_bank0 to u_bank1: 11.610 um
  TOP FLOORPLAN PASS

Both scripts were also seen to fail: the pin check on a copy of the DEF with
``ret_data[16]`` and ``ret_data[17]`` swapped (``ret_data[17]: not east of
ret_data[16]``) and on a missing DEF (``cannot run``), and the floorplan check
on a copy with ``u_bank5`` in R0 and moved 2 um east (orientation and a 13.9 um
channel), on a configuration with ``MAX_ROUTING_LAYER = M8`` and on a missing
LEF.

``signoff run signoff/henna_cbc.toml --early build/flow-top/henna_cbc_place.def``
(on the first run's DEF) with the partition's LEF and its slow view standing
in for all three corners failed only on the derate check, since a partition with one view counts as
typical-only and needs 10%::

  FAIL  sdc          18 of 20 items passed, 108 s
          fail derate/func: u_bank0, u_bank1, u_bank2 and 5 more: derated 5%, with a typical view only (at least 10% each way)

With the partition's own views alone, which hold no typical or fast corner, it
cannot run the sdc, constrained and exceptions checks and fails.

With the partition's LEF and three corner views of the first timing stub
(setup 40, 20 and 30 ps, clock to output 190, 110 and 140 ps at SS, FF and TT)
it gives SIGNOFF PARTIAL with lock, placement (taps), exceptions, constrained
and sdc passed::

  PASS  sdc          20 of 20 items passed, 103 s
  SIGNOFF PARTIAL henna_cbc (not signed off): 5 passed; not run: design, bench, ...

Not done or not checked
-----------------------

- No clock tree: hold and the port budgets' reference registers are not judged yet.
- The global route above was a trial in a scratch session, not a step of the
  flow, and nothing is detail-routed. No IR drop was computed.
- Shift mode was judged only by the early check, not timed here.
- Synthesis gives LVT flops, but after placement 12,038 of the 12,315 flops are
  RVT. The flow's list of barred cells does not hold flops to LVT as synthesis does.
- Placement is not repeatable. Besides the two runs above, two placements of
  one netlist with the first abstract gave WNS of -250 and -312 ps before repair.
- The skid buffers (C7) gather at the centre of the band instead of beside each
  partition's pin edge, with no failing path yet.
- The partition views are from its placement, before its clock tree, at the slow
  corner only.
