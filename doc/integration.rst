=============================
Henna-CBC integration notes
=============================

Henna-CBC is delivered as one hard block, ``henna_cbc``, of 437.67 x 293.22 um
in ASAP7, to be placed once in each shader core against the operand-collector
and L1 strip. It contains eight copies of the hardened partition ``cbc_bank``
and sixteen SRAM macros. These notes give the chip team what it needs to place,
connect, clock, test and power it. The ports and the rules at them are
specified in `Henna-CBC interface <interface.rst>`__, and the reasons for the
sizes in `Henna-CBC plan <plan.rst>`__.


Hand-off views
==============

``make views`` builds the hand-off views from the routed databases of both
levels. ``make signoff`` rebuilds every level from a clean checkout to GDS and
runs the sign-off checks. Until one such run passes at every level, each miss
is listed with its figure under signoff/, and the README says that the block
is not signed off.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - GDS
     - ``henna_cbc`` merged with the partitions and the SRAM macros
   * - LEF
     - abstract of ``henna_cbc``: outline, pins on the south edge, routing
       obstructions on M1 to M7, and the power mesh on M8 and M9
   * - Liberty
     - timing views of ``henna_cbc`` at SS (setup), FF (hold) and TT (power),
       one file per corner, each written in a session of its own
   * - netlist
     - Verilog of ``henna_cbc`` and ``cbc_bank`` with the scan chains
       stitched, macros as black boxes
   * - SPEF
     - extracted parasitics of each level, with the kit's one RC set
   * - SDC
     - one file per mode, ``func`` and ``shift``, for each level, with the
       south-edge budgets and the partition port budgets

The port budgets of ``cbc_bank`` (500 ps outside on every port) are part of
its SDC. They matter only inside the block.


Placement
=========

The block is placed in R0 with its south edge against the operand-collector
and L1 strip. All 1,573 signal pins leave that edge, in the order given in
`Henna-CBC interface <interface.rst>`__, section South-edge pin order. The
flow's pin-order file holds that order, and the strip is laid out to it. A
script checks the placed pins against the file. Pins under the partitions are
on M7 and pins between partitions on M5, 0.27 to 0.29 um apart, and ``clk``
lies at x = 218.844 um from the block's west edge.

The block uses M1 to M7 for signals and M8 and M9 for its power mesh. The chip
routes no signal over it.

The strip's side of every south-edge path may use the delays below, counted
from the mean clock arrival at the block's port registers. For an input this
is the strip's launch and wire up to the pin, and for an output it is the wire
from the pin and the capturing register's setup.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Ports
     - Outside, max
     - Outside, min
   * - request inputs and ``rst_n``
     - 400 ps
     - 0 ps
   * - ``req_ready``, ``req_draw_done`` and return outputs
     - 400 ps
     - 0 ps
   * - fill inputs and ``fill_ready``
     - 450 ps
     - 0 ps
   * - ``pf_ready`` and prefetch outputs
     - 500 ps
     - 0 ps
   * - every port in scan shift (10,000 ps period)
     - 4,000 ps
     - 0 ps


Clock and reset
===============

The block has one clock, ``clk``, at 1.0 GHz, and no other clock. Its pin lies
near the middle of the south edge. The block's clock trees (the top's and one
in each partition) are built and balanced inside it, and its Liberty views
give the insertion delay from the ``clk`` pin, which the chip's tree balances
against. The block is timed with 30 ps of setup and 8 ps of hold uncertainty.

``rst_n`` is synchronous and active low, and it is timed like a request
input. It may be low for as little as one cycle. If cycle h is the first with
``rst_n`` high again, ``req_ready`` and ``fill_ready`` stay low through cycle
h+8 and are high again by cycle h+17. The exact edges are in
`Henna-CBC interface <interface.rst>`__, section Reset. The L1
side of the fill interface must be reset together with the block, so that no
beat of a prefetch sent before the reset returns after it, and the collector
forgets its outstanding reads. The block has no reset of its own parts.


Scheduler and L1 obligations
============================

The shader core's scheduler and L1 must keep the rules of
`Henna-CBC interface <interface.rst>`__, section Scheduler rules. In short, a
draw is read only between its done pulse and its draw-end, a draw-end follows
the done pulse, a draw-begin of a tag follows that tag's last draw-end, L1
answers each prefetch with exactly one beat carrying its ``pf_id``, and the
collector takes every return. Where they are broken, the outcome is as that
section gives it.


Scan
====

Scan is full scan with 16 chains. ``scan_en`` high selects shift, and it must
be low in operation, where the block's timing views hold it at 0. The shift
clock is ``clk`` at 100 MHz. Chain k runs from ``scan_in[k]`` to
``scan_out[k]`` through a slice of 769 or 770 of the top's flops, a lockup
latch on ``clk`` that is open while the clock is low, and then a chain of
2,162 flops in partition ``u_bank<k/2>``. Chains 0, 2, 4, 6 and 8 hold 2,931
flops and the others 2,932. Every scan flop has only an inverted output, so a
bit shifted through a chain of odd length (0, 2, 4, 6 and 8) comes out
inverted, and through the others unchanged. The chain order comes from the
stitched netlist, and every clock gate is open while ``scan_en`` is high.


Power
=====

The block has one supply, VDD with VSS. Its top-level mesh is M8 (horizontal)
and M9 (vertical) over the whole outline, straps 1.6 um wide with VDD and VSS
in turn. It is fed at bump points on M9, one VDD and one VSS point in each
40 x 40 um tile, each on an M9 strap of its net, 77 points per rail.

The static IR-drop limit of 3% per rail is divided inside the block as 2.0% for
the top, from the bumps, and 1.0% for each partition, from its own power pins.
The chip's drop up to the bumps is outside this budget. Each SRAM counts
3.5 mW while active, 56 mW for all sixteen. The logic's power comes from the
activity of the sustained workload run at the typical corner. A routed
partition draws 15.9 mW with a drop of 0.19% (run record
`2026-12-21-bank-route <../runs/2026-12-21-bank-route.rst>`__). The top's
drop has not been computed yet.


What is estimated
=================

These figures rest on estimates and are marked so wherever they appear.

* All figures that depend on the SRAM: its timing comes from the kit's
  typical-only abstract model, derated by 10%, and its power is the 3.5 mW
  per active macro named above. C4 and C5 timing, the block's power and the
  IR drop are therefore estimates.
* The partition's power of 15.9 mW, 12.7 mW of which is the two SRAMs.

The cell counts, the scan chain lengths and the outlines are no longer
estimates. The first synthesis gave 11,185 cells per partition and 32,159 at
the top, and the outlines are fixed at RTL freeze, as
`Henna-CBC plan <plan.rst>`__ gives them.
