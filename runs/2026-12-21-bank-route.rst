Bank partition routed, views written and signed off
===================================================

This run took ``cbc_bank`` from its committed RTL through the clock tree,
timing repair at SS and FF, global and detailed routing, filler cells and the
GDS, and wrote the partition's views for the top. It was run as ``make
signoff-bank``, which rebuilt every stage from the floorplan on (the synthesis
key had not changed), then ran the whole sign-off. A copy of the repository
without ``build/`` gave the same final DEF, byte for byte, with ``make
final-bank views-bank`` (synthesis included, 1 min 51 s).

.. image:: 2026-12-21-bank-route.png
   :width: 300

The SRAMs stand against the west and east edges. Their read data runs into
the central column on M4, and the request, fill and return logic fills the
column and the strip along the south edge, where the pins are.

Clock tree
----------

The tree is built from the ``clk`` pin with LVT buffers (BUFx4 to BUFx12,
BUFx12 at the root) and a skew bound of 25 ps, with clock wires estimated on
M5. Before the tree is built, the SRAMs' clock pins are taken off the clock
net, so that the tree builder gives them no macro tree of their own. After it,
each SRAM gets a copy of the nearest leaf buffer of the ungated tree, fed from
that leaf's input, so that the SRAM is clocked with the registers around it.

In a first try the search for the nearest leaf also took leaves behind clock
gates, and the odd SRAM was hung behind a request-queue entry's gate, which
would have stopped its clock whenever that entry was idle. We caught it in the
flow's log, and the search now walks only the buffers of the free tree.

========================== =========================================
latency at SS              186 ps (mean over the registers)
skew at the registers      12.8 ps
clock slew at TT           31.6 ps (limit 60 ps)
port register skew         5.7 ps
SRAM clock at SS           187 ps in the flow's extraction
clock buffers              343
========================== =========================================

Repair and routing
------------------

Timing repair after the tree runs at both corners, with the constraints
sourced again so that the port budgets count from the tree's mean arrival, and
a hold margin of 10 ps. The flow repairs again on the global routes.

=============================== ============= ============= ========= =========
stage                           setup SS (ps) hold FF (ps)  hold      overflow
                                                            buffers
=============================== ============= ============= ========= =========
placement, ideal clock          +89.5         +15.3         0         0.099 (placer)
clock tree, before repair       +71.4         -22.2         0
clock tree, after repair        +51.4         +10.0         2,144
global routing, after repair    +34.7         +10.0         2,690     0
routed, extracted (flow)        +56.9         +9.5          2,690     
sign-off                        +68.4         +9.0          2,690
=============================== ============= ============= ========= =========

Detailed routing ended with no violations after its optimisation passes, and
the kit has no antenna rules. Cells take 2,778 um2 (57.9% of the core with taps
and SRAMs, against 54.0% at the start). Of 15,428 placed cells, 2,690 are hold
buffers and one is SLVT. Shift mode has at least 9 ns of setup slack and the
same hold slack as functional mode.

The worst setup path at SS runs from a pending-write entry's index through the
match and the write data select into the odd SRAM's write data. Two hold
buffers stand at its end, because the SRAM needs 50 ps of hold at FF::

  u_pending_write_buffer.g_entry[6].index_q[5]$_DFF_P_/CLK   203.68
  ...
  _13174_/Y (AO32x1)                                         968.83
  hold1582/Y (BUFx4)                                        1011.39
  hold1583/Y (BUFx2)                                        1055.48
  u_sram_odd.u_macro/wd_in[106]                             1055.99
  data required time (50 ps SRAM setup, 30 ps uncertainty)  1112.92
  slack (flow's extraction)                                   56.92

The worst hold ends at the scan input of a request-queue entry (+9.0 ps at FF
in sign-off).

Views
-----

``make views-bank`` writes the abstract (``cbc_bank.lef``; it blocks M1 to M6
over the die and leaves M7 free), the netlist, the extracted SPEF, the GDS,
and a Liberty view for each of SS, TT and FF in ``build/flow-bank/views/``.
Each view is written in its own session with one corner loaded, from the
functional constraints without the ``set_driving_cell`` lines. The clock to
output of ``ret_valid`` reads 303 ps in the SS view and 162 ps in the FF view.

Sign-off
--------

The first whole run passed every check but ``record``, since
``runs/signoff.csv`` held no row for the partition::

  PASS  slack        36 of 36 items passed
  PASS  clocks       10 of 10 items passed
  PASS  electrical   13 of 13 items passed
  PASS  routing      5 of 5 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  power        3 of 3 items passed
  PASS  ir           2 of 2 items passed
  ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for cbc_bank: run once with --record, and commit it
  SIGNOFF FAIL cbc_bank (not signed off): 27 passed; failed: record; ...

A second whole run with ``--record`` (``make signoff-bank
BANK_SIGNOFF_FLAGS=--record``) wrote the row and ended::

  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS cbc_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

A third whole run, a plain ``make signoff-bank``, compared the figures with
that row::

  PASS  record       18 of 18 items passed
  SIGNOFF PASS cbc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

========================== ==========================================
setup slack                +68.4 ps (SS), +324.1 ps (TT), +362.5 ps (FF)
hold slack                 +9.0 ps (FF), +14.6 ps (TT), +26.0 ps (SS)
DRC                        0 markers beyond the stock blocks' (16,410 stock)
router violations          0
power                      15.9 mW, 12.7 mW of it in the two SRAMs
static IR drop             0.19% (1.3 mV), limit 1.0%
bench figures              latency 8 cycles for every bank, 8 reads and
                           31.8 fill bytes per cycle
========================== ==========================================

What was not checked
--------------------

The DRC deck ran on 36 of the die's 121 windows of 10 um, as sign-off does for
a die of this size, so the rest of the die was judged only by the router's own
checker. There is no metal density fill, since the platform gives the flow no
fill rules, and the configuration does not ask for the density rules.

The drop is computed with each supply fed over all of its 19 M6 pin straps.
The top joins every strap to its M9 mesh by stacked vias every 10 um along
it, so that feed is close to the real one, but the top's feed points were not
given to the check. Flat timing with the top, on both levels' parasitics, has
not been run. The SRAM's only view is typical, so the SRAM's own delays carry
a 10% derate and every figure through them is an estimate. The floorplan check
fails on the SRAMs' 6 nm drop, as the SRAM track run of the same day explains.
