Power recovery at the top: trials on the development build
===========================================================

Release 1.3's top draws 30.655 mW of its own with the 1.0 GHz limits and
33.662 mW with the 1.1 GHz limits, 53% of it in repeaters and 37% in the
10,401 timing repair buffers alone (``runs/2026-12-23-r13-power.rst``). The
goals are 27.6 and 30.3 mW. The trials below ran on main's development build
(``build/flow-top``, 8 threads), all at 909 ps. The top's own power is the
sign-off's power check run alone (``signoff run ... --only power``), which
counts the partitions at nothing when it runs without their sign-off, so its
``power_mw`` is the sum over the instances outside the eight partitions; the
target script's sum of the per-instance table agrees with it
(``make check-power-goals``). The rule for every trial: recovery touches only
paths with at least 30 ps of setup slack at 909 ps.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - trial
     - what was run
     - result
   * - 1. the repair's own recovery on the extracted wires
     - ``repair_timing -recover_power 100`` in the flow's repair stage, with a
       setup aim of 30 ps and then 45 ps, on a build of the RTL mainline
       without the kept sums
     - taken back by the repair itself both times: 16,164 and 15,537 cells
       resized, WNS to +24.0 ps and TNS under the aim to -35.1 ps (aim 30),
       TNS -26.2 ps (aim 45), so it kept nothing
   * - 2. the project's own recovery on the extracted wires
     - ``flow/scripts/recover_power.tcl``: each buffer one size down and each
       logic cell one threshold up where every path through it keeps 35 ps,
       in the repair stage
     - 46,745 changes in two passes, 39,072 nets routed again, and setup on
       the new routes fell to -12.8 ps: rejected. Sizes change pins, so a
       size change on the routed database costs a new route of its nets
   * - 3. sizes on the global routes, thresholds on the extracted wires
     - buffers one size down after the global route's repair where every path
       keeps 40 ps on its parasitics (``recover_grt.tcl``), then only
       threshold changes in the repair stage at 30 ps, which keep each
       cell's place and wires; same RTL as trial 1
     - 31,728 buffers down, 17,486 threshold changes; top's own power
       29.894 mW at 909 ps against 33.063 mW for the same build without
       recovery; flat setup -31.1 ps at 909 ps on the prefetch outputs
       (``pf_addr``): rejected
   * - 4. as 3, paths to output ports left out
     - the kept-sums RTL and the gated partition's views; cells in the fan-in
       of an output port left as they are (4,938 cells)
     - 28,548 buffers down, 15,661 threshold changes; flat setup +24.3 ps
       (909 ps) and +69.8 ps (1,000 ps), hold +27.2 ps (SS) and +8.3 ps (FF);
       top's own power 30.234 mW (1.1 GHz limits) and 27.521 mW (1.0 GHz
       limits), under the goals by 0.07 and 0.08 mW
   * - 5. as 4, paths to output ports at 100 ps (kept)
     - cells in the fan-in of an output port change only where every path
       through them keeps 100 ps
     - 30,836 buffers down, 17,135 threshold changes; flat setup +23.4 ps
       (909 ps) and +68.9 ps (1,000 ps), hold +27.2 ps (SS) and +8.3 ps
       (FF); top's own power 30.005 mW (1.1 GHz limits, goal 30.3) and
       27.311 mW (1.0 GHz limits, goal 27.6)

Why output paths keep more: the port budgets are counted in the flow against
the tree's mean arrival at the top's own port registers, while the flat run
across both levels counts them from registers inside the partitions, whose
clock arrives earlier (about 27 ps at SS in the kept-sums record). An output
path then reads tighter flat than in the flow; in trial 3 the prefetch outputs
went from about +36 ps flat to -31 ps after their buffers were taken down to
the flow's 40 ps. Input paths read looser flat, so their cells are not held
back.

Where the power went (1.1 GHz limits, per-instance table)
-------------------------------------------------------------

``scripts/power_breakdown.py`` on release 1.3's shipped top and on trial 4:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - unit or class
     - release 1.3 (mW)
     - trial 4 (mW)
     - change (mW)
   * - timing repair buffers
     - 12.499
     - 10.517
     - -1.98
   * - clock tree buffers
     - 3.966
     - 3.762
     - -0.20
   * - hold buffers
     - 2.810
     - 2.374
     - -0.44
   * - slew repair buffers
     - 1.617
     - 1.292
     - -0.33
   * - synthesized logic with no hierarchical name
     - 3.635
     - 3.153
     - -0.48
   * - leakage, all cells
     - 0.252
     - 0.089
     - -0.16
   * - SLVT cells
     - 9,217
     - 1,908
     - 
   * - top's own power
     - 33.662
     - 30.234
     - -3.43

The return skids, the return selects, the request path and the registers of
the other units are as in release 1.3 to within 0.02 mW each: their power is
in their flops' clock pins, which recovery does not touch.

The partition
-------------

The partition meets its goals with the SRAM clock gates alone (12.44 and
13.65 mW against 14.5 and 15.9 mW, ``runs/2026-12-23-r14-gate.rst``), so its
flow has no recovery step, and its build is byte for byte the gate record's.

Not run here: the whole sign-off of either level with these layouts, which the
release run makes.
