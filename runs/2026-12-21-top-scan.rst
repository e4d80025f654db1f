Top level with scan chains, repeatable placement and placed timing met
======================================================================

This run took ``henna_cbc`` through the floorplan, scan insertion, global
placement and one timing repair, on the routed views of ``cbc_bank`` (LEF and
Liberty at SS, TT and FF from the partition's signed-off layout). It was run
as the top's targets ``check-top-place``, ``route-trial-top`` and
``top-picture``. Slacks are at SS in functional mode with ideal clocks, 30 ps
setup uncertainty and 5% OCV.

.. image:: 2026-12-21-top-scan.png
   :width: 450

Scan
----

After the floorplan every ``DFFHQN`` flop becomes the ``SDFH`` scan flop of
the same drive in LVT, whatever threshold synthesis or the floorplan's repair
gave it (``flow/henna_cbc/scan_swap.tcl``). The layout steps may not choose
scan flops, so the 12,315 flops stay LVT to the end, where the previous run
ended with 12,038 of them in RVT.

After a first global placement the flops are cut into 16 slices of 769 or 770
by location (``flow/henna_cbc/scan_stitch.tcl``): four columns of equal count,
each split at its median height between the north and the south partition of
that column, and each half again into a west and an east slice. A slice runs
in 5.4 um rows towards its partition's pin edge. Chain ``j`` is then
``scan_in[j]``, its slice, the lockup latch ``scan_lockup_j``
(``DLLx1_ASAP7_75t_L``), ``u_bank(j/2)/scan_in[j%2]``, the partition's own
chain and ``u_bank(j/2)/scan_out[j%2]`` to ``scan_out[j]``. The latch hangs on
``clk`` ahead of any clock gate and is open while the clock is low, so the
partition's first flop takes at its next rising edge what the top's last flop
launched at the previous one, however late the partition's own tree is within
half a period.

``SDFH`` has only ``QN``, so every flop inverts. The chains hold no other
inverter, and the latch does not invert, so a chain inverts once for each flop
it holds:

.. list-table::
   :header-rows: 1

   * - chains
     - top flops
     - partition flops
     - whole chain
     - inversions
   * - 0, 2, 4, 6, 8
     - 769
     - 2,162
     - 2,931
     - 2,931 (odd)
   * - all others
     - 770
     - 2,162
     - 2,932
     - 2,932 (even)

The scan shift simulation reads these figures from
``build/flow-top/scan_chains.txt``, which ``scripts/check_scan_chains.py``
writes by tracing each chain through the placed DEF and the partition's
routed DEF. The script holds the layout to the scan targets: every flop an LVT
scan flop driven by ``scan_en``, 16 chains from ``scan_in[j]`` to
``scan_out[j]`` through their own partition, a lockup latch on the free clock
right before each partition, every flop on exactly one chain, and lengths
within 10% of each other::

  16 of 16 chains traced, 12315 of 12315 scan flops, top slices 769 to 770 flops (0.1% apart)
  whole chains 2931 to 2932 flops (0.0% apart)
  SCAN CHAINS PASS

It was seen to fail on a copy of the DEF in which the partition pin of chain 5
moved onto the latch's input net, on one in which a flop's ``SI`` was left
open, and on a missing DEF::

  FAIL chain 5 after 770 flops: feeds 2 scan elements (scan_lockup_5/D, u_bank2/scan_in[1])
  FAIL chain 15 after 294 flops: feeds 0 scan elements (none)
  SCAN CHAINS FAIL: cannot run: [Errno 2] No such file or directory: 'build/flow-top/bad-scan/missing.def'

``scan_en`` reaches all 12,315 ``SE`` pins through a buffer tree of 829 nets,
with at most 32 loads on a net.

Repeatability
-------------

The two runs of "the same" netlist in 2026-12-21-top-place did not read the
same inputs. The top's make rules copied the partition's views by date, and the
top's build, through the partition's rules, rewrote those views from the
partition's placed database, which its own flow was changing at the time.
The runs already differed at the floorplan's first repair (8 against 14
failing endpoints), before any placement. The same happened here: the
partition's views were written again while the first trials ran, and a run
begun a minute later read another slow view.

Synthesis, the floorplan and placement are repeatable with pinned threads (4)
and the placer's fixed seed. Two syntheses gave byte-equal netlists, and two
runs of the flow, side by side in separate folders, gave byte-equal databases
at every stage from ``1_synth`` to ``3_6_place_repair_timing``. The decisive
run below, made twice in the top's build folder, equals its trial in a folder
of its own in every stage's database and in the placed DEF.

Now the top copies each view into ``build/flow-top/flow/views`` only when its
content differs, never rebuilds the partition, and writes the checksum of
every input (netlist, views, constraints, settings, scripts) into
``build/flow-top/inputs.sha`` before the floorplan, so two runs can be shown
to have read the same. The port regions also add their registers by name: in
OpenROAD an instance handle is its memory address, and an order by handle
changes from run to run there.

Timing
------

With scan in, the first placements missed by 52 to 119 ps:

.. list-table::
   :header-rows: 1

   * - trial (partition views of the routed layout)
     - WNS (ps)
     - TNS (ps)
     - worst endpoints
   * - skid regions
     - -52.4
     - -445.9
     - port 6 ``ret_tag``, ``u_credits.ready_q[7]``, C2 ``index_bank_q``
   * - skid regions, port select logic in the port strips
     - -119.1
     - -3,371.6
     - ``u_pages.read_count_q``

The repair step's own summary named the worst path as ``scan_en`` to
``u_bank3/scan_en``, 201 ps short, judged the clock out of reach and took
fewer steps on every other path. The flow's constraints leave ``scan_en`` free
so that repair also sees the shift paths, and at one cycle it reaches the
partitions' scan enable trees, whose own views ask for it far earlier than
500 ps. In the flow's branch of ``constraints/henna_cbc_func.sdc``,
``scan_en`` now has the shift period of ten cycles (multicycle 10 for setup,
9 for hold). Sign-off and synthesis still hold it at 0 in this mode.

.. list-table::
   :header-rows: 1

   * - with ``scan_en`` at the shift period
     - WNS (ps)
     - TNS (ps)
     - C8 return out (ps)
     - C7 into the skids (ps)
   * - no skid regions
     - +53.0
     - 0
     - +107.8
     - +284.4
   * - skid regions (this run)
     - +59.7
     - 0
     - +97.3
     - +419.6
   * - skid regions, port select logic in the port strips
     - +22.3
     - 0
     - +90.9
     - +396.0
   * - the same at a placement density of 0.62
     - -21.6
     - -140.7
     - +53.5
     - +400.2

Each bank's skid registers now stand in a strip along its pin edge
(``flow/henna_cbc/skid_regions.tcl``), sized for its 692 scan flops at 40% of
the rows: for the north row 6.5 um high and ending 1 um short of the partition,
for the south row above the port registers' strip. That gives C7 another
135 ps and costs C8's return outputs 10 ps. The same settings at placement
densities of 0.58 and 0.62 met too, at +54.7 and +47.0 ps with TNS 0. Grouping each port's own select
logic into its strip, which had helped while repair was stalled, lost 37 ps
once it was not, so it was left out.

======================================== ==================== ==================
figure                                   global placement     after repair
======================================== ==================== ==================
WNS (functional)                         -239.6 ps            +59.7 ps
TNS (functional)                         -5,519.9 ps          0
worst hold (ideal clock)                 +40.4 ps             +40.4 ps
WNS (shift, 10 ns)                                            +4,702.8 ps
cells (without 3,482 taps)                                    43,852
SLVT share                                                    6.3%
design area (cells, taps, partitions)    89,040 um2           89,374 um2
======================================== ==================== ==================

The worst functional endpoints after repair are the per-page read counters,
and the worst in shift is a lockup latch into its partition, launched at the
falling edge::

  u_pages.read_count_q[163]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  938.37  878.71   59.66 (MET)
  scan_out[7] (output)                  470.00  404.09   65.91 (MET)
  u_bank4/scan_in[1] (cbc_bank)        9822.78 5120.02 4702.76 (MET)

Trial global route
------------------

A global route of the repaired database on M2 to M7 with a quarter of each
layer's tracks held back (``route-trial-top``) ends with 686 tracks over on
561 gcell edges, at most 4 on one edge, all on the horizontal layers (M2, M4,
M6). Of the 189 congested places that its report lists, 180 lie in the first
5 um above the south edge, where the pin wires under the south row meet, and
the tightest is the corner of the south edge and ``u_bank7``'s west side.
Blocking M2 to M6 in the 0.27 um below the south row raised the overflow to
1,921 tracks on 1,921 edges, so the wires need that sliver, and the blockage
was not kept.

Timed on the trial route's wires, the database misses by 22.6 ps (TNS
-35.6 ps) at two return registers of port 7::

  gen_port[7].u_select.ret_data[81]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  942.66  965.27  -22.61 (VIOLATED)
  gen_port[7].u_select.ret_tag[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  940.87  953.84  -12.97 (VIOLATED)

Checks
------

``check-top-place`` on the placed DEF gave ``PIN ORDER PASS``, ``TOP
FLOORPLAN PASS`` and ``SCAN CHAINS PASS``.

``signoff run signoff/henna_cbc.toml --early build/flow-top/henna_cbc_place.def --out build/flow-top/signoff-early``::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  placement    2 of 2 items passed, 8 s
  PASS  exceptions   3 of 3 items passed, 113 s
  PASS  constrained  19 of 19 items passed, 113 s
  PASS  sdc          20 of 20 items passed, 115 s
  SIGNOFF PARTIAL henna_cbc (not signed off): 5 passed; not run: design, bench, ...

``signoff run signoff/henna_cbc.toml --only lock,design,bench --out build/flow-top/signoff-ci``::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 25 s
  PASS  bench        15 of 15 items passed, 61 s

Not done or not checked
-----------------------

- No clock tree: hold and the lockup latches' margin against the partitions'
  insertion delay are not judged yet, nor are the port budgets' reference
  registers.
- The global route was a trial, not a step of the flow, and its two failing
  endpoints and the congestion at the south edge are open. Nothing is
  detail-routed, and no IR drop was computed.
- No scan shift simulation was run; the chain table is ready for it.
- The placement is repeatable, but its result moves by tens of picoseconds
  with small changes of its inputs (47 to 60 ps over three densities), so the
  margin is thin for the wires and the clock tree still to come.
