ECO 1: stray fill beats, on release 1.0's routed top
====================================================

Release 1.0 dispatched a fill beat that answers no prefetch to its two banks,
and took its page's prefetch count below zero. ECO 1 drops such a beat at the
FIFO head (`Henna-CBC interface <../doc/interface.rst>`__, section Stray fill
beats). This record covers the fault on the 1.0 RTL, the netlist patch and its
proof, the layout trials and the ECO's own sign-off on the development build.
The release run that rebuilt all of it from a clean clone is
`2026-12-22-release <2026-12-22-release.rst>`__.

The fault on release 1.0
------------------------

The bench cases of the change (``eco/tb.patch``) were run against release
1.0's RTL with the patched bench, with Verilator::

  make sim SIM_BUILD=build/eco/tb-release-1.0 \
    SIM_BENCH_FILES="build/eco/src/tb/cbc_reference_model.sv build/eco/src/tb/cbc_l1_model.sv build/eco/src/tb/henna_cbc_tb.sv" \
    SIM_RUNS="test=stray_free test=stray_reading test=stray_copy test=stray_fast test=stray_reset test=stray_traffic"

All six failed, as the specification says release 1.0 does. Strays were
written to their banks over a draw that was being read, and pages were lost,
so that later draw-begins got no page and their draws no done pulse::

  stray_free     [cycle 8640] ERROR no done pulse for tag 2 (serial 5) after 6000 cycles filling all sixteen pages after the test: 0 of 512 beats accepted
  stray_reading  [cycle 858] ERROR port 2 returned slot 108 of stray beat 236 (cycle 848): the stray was written to bank 4
  stray_copy     [cycle 6019] ERROR no done pulse for tag 0 (serial 0) after 6000 cycles : 512 of 512 beats accepted
  stray_fast     [cycle 6560] ERROR no done pulse for tag 1 (serial 1) after 6000 cycles : 384 of 384 beats accepted
  stray_reset    [cycle 9134] ERROR no done pulse for tag 3 (serial 7) after 6000 cycles filling all sixteen pages after the test: 0 of 512 beats accepted
  stray_traffic  [cycle 579] ERROR port 4 returned slot 7 of stray beat 303 (cycle 549): the stray was written to bank 7
  6 runs, 6 failed

On the patched RTL (``make eco-sim``) all twelve sign-off runs pass. The
stray cases run after ``test=reset`` in one run, and every stray sent was
seen dropped::

  stray beats in the run: 548 sent, 548 seen dropped
  test=reset,then=stray          3.28 s  BENCH PASS
  FIGURE reads_per_cycle 8.000
  FIGURE fill_bytes_per_cycle 31.787
  12 runs, 0 failed

The bench sees only the ports. It sends a stray only for a page with no
prefetch outstanding, and flags itself if a prefetch of that page could be
issued before the stray reaches the FIFO head. It counts a stray as dropped
when its page is given to a draw again after it (once if a live draw held the
page, twice if the page was free or ending), and for a live page both slots
of the stray must also read back with the draw's own data. Each case ends with
two sweeps over all sixteen pages and compares the strays sent with those seen
dropped.

The sign-off's mutant check drew no mutant in the ECO's new lines. Nine
mutants made by hand there (the waiting-update terms, both page compares,
``>=`` for ``>``, a head page bit, the count and the drop stuck at 0) were all
caught by the stray runs; that was run outside the sign-off. Two parts of the
rule are not checked directly: that a dropped beat takes one cycle at the
head, and that it takes no credit while its banks have none, which the ports
show only as fill timing.

The patch
---------

The RTL change is ``eco/rtl.patch``. The page tracker passes out its prefetch
counts and its two input registers, unchanged. The fill dispatch computes, for
every page, whether the count plus a prefetch still waiting to be counted is
larger than a dispatched beat still waiting to be counted, and looks up the
head's page in that vector (``head_open``). A beat without it is popped and
goes nowhere. The fill registers' clock gates keep release 1.0's enable, so
the test reaches only the valid bits, the credit counters, the tracker's input
register and the FIFO's pointers and count: 48 registers.

Synthesis of the patched RTL keeps ``head_open`` as a net of its own.
``scripts/eco_patch.py`` simulates release 1.0's synthesized netlist and the
patched one on the same random words, finds the 48 registers whose next state
changed, and gives each a select between its old logic and the patched logic
with ``head_open`` held low. The test then passes one gate beside each
register. The patch adds 229 cells and removes none::

  eco_patch: 48 endpoints changed, 229 cells to add, 0 to remove

Made on release 1.0's synthesized netlist (``eco/edit_netlist.tcl``), the patch
was proved equal to the patched synthesis by the sign-off's equivalence check
before any layout work (``make eco-equiv-netlist``)::

  PASS  equiv        6 of 6 items passed, 23 s
  registers pass 12315 of 12315 registers' next states proved equal to the synthesised netlist
  macros pass 2048 of 2048 macro inputs proved equal to the synthesised netlist

The same run on a patch with one register's select left out failed, as it
must::

  FAIL  equiv        5 of 6 items passed, 39 s
        fail registers: 3 of 12315 registers' next states differ from the synthesised netlist: u_fill_dispatch.credit_q[5], u_fill_dispatch.credit_q[6], u_fill_dispatch.credit_q[7]

Layout trials
-------------

Each trial applied the patch to release 1.0's final database
(``eco/eco1_layout.tcl``) and ran the flow's repair stage
(``flow/scripts/eco.tcl``). Slacks are the repair stage's own, at SS, which
read +39.4 ps on release 1.0 against +50.4 ps in its sign-off.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 36

   * - Trial
     - Cells added
     - Setup
     - Finding
   * - copy of the patched synthesis's logic for each changed register
     - 386, 109 removed
     - -747.6 ps
     - The test ran into the credit adders, 20 gates deep, spread over 130 um.
   * - select at each register, test per FIFO entry, clock gates on the test
       (two forms of the per-entry test)
     - 344 and 470
     - -232.6 and -375.6 ps
     - The clock gates sit 160 ps earlier in the tree than the registers, and
       the test reached them through a chain of five slew buffers.
   * - clock gates on release 1.0's enable, head's page looked up in the
       page vector
     - 462
     - not routed
     - 295 router violations in one spot of the FIFO's band, where the new
       cells sat packed among dense pins.
   * - one site kept free beside each new cell, sizing on estimated wires
       with released cells dont_touch
     - 1,067
     - +30.4 ps
     - 291 released cells had moved by one site, and the sizing had buffered
       released nets too.
   * - released cells dont_touch and LOCKED, sizing only on the patched nets
     - 367
     - +38.3 ps
     - None moved or resized. This is the ECO as built.

The layout stage sizes the new logic on estimated wires with a 60 ps aim,
because the route took back about 50 ps in the trials. The repair stage then
aims at 30 ps, above release 1.0's worst path, so that it works on the ECO's
paths only, and holds every released cell (``HOLD_LIST``).

Sign-off of the ECO on the development build
--------------------------------------------

The first whole sign-off of ``signoff/henna_cbc_eco.toml`` on the development
build passed 29 checks and failed ``levels``, because the partition's own
sign-off had not judged the partition GDS that this build had rewritten. After
the partition's sign-off (SIGNOFF PASS, 29 checks), power, ir and levels
passed. The frozen check, against release 1.0's final DEF::

  PASS  frozen       5 of 5 items passed
  pins pass 0 changes
  pin_order pass 0 changes
  outline pass 0 changes
  placement pass 0 changes
  clock_tree pass 0 changes
  cells_added 367, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 1235

.. list-table:: Before and after on the development build
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (run 2026-12-21-release)
     - ECO 1 (this build)
   * - cells added, resized, moved, removed
     - 
     - 367, 0, 0, 0
   * - nets rerouted
     - 
     - 1,235
   * - setup at SS, sign-off
     - +50.4 ps
     - +49.1 ps
   * - hold at FF, sign-off
     - +8.2 ps
     - +9.1 ps
   * - flat timing, setup at SS and hold at FF
     - +39.4 ps, +2.3 ps
     - +38.3 ps, +2.8 ps (+2.4 before the flat script read the parasitics first; run 2026-12-22-1100-start)
   * - static drop, VDD and VSS
     - 1.18%, 1.63%
     - 1.18%, 1.63%
   * - power at TT
     - 155.6 mW
     - 155.7 mW

.. image:: 2026-12-22-eco1-cells.png
   :width: 600

The picture shows the band between the partition rows, with the patch's cells
in green and the buffers of the ECO's sizing and repair in yellow.

Not checked here
----------------

The trials' slacks are the repair stage's measure, not the sign-off's. The
bench cases of the change ran in their own runs (`2026-12-22-release
<2026-12-22-release.rst>`__).
