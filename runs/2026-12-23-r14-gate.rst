SRAM clock gates: the partition's development build
===================================================

Each of the partition's two macros is now clocked through its own clock gate
(``rtl/cbc_sram.sv``, ``u_clock_gate`` in ``cbc_clock_gate #(.DRIVE(4))``). This
record covers the partition built with it at 909 ps with spare cells, two
layout runs on a development branch with the flow of that time (the partition's
stages as main's), and its sign-off checks run one by one (``--only``). Release
1.3's figures are its base partition's, from its release build. The figures
below are the second run's.

The enable
----------

For each sub-bank the enable is the OR of four terms, each a few gates after
registers, with no arbiter in its path:

* a request queue head (``head_valid``, ``head_index[SUB_BIT]``) that names
  the sub-bank;
* an arriving request (``arrive_valid``, ``arrive_index``) that names it;
* an arriving fill (``fill_arrive_valid``, ``fill_arrive_index``) for it;
* a count, kept in ``cbc_bank``, of writes that the pending-write buffer holds
  for it: last cycle's count plus last cycle's fill for the sub-bank less
  ``fill_credit`` of the sub-bank, so registers alone.

``ce_in`` still decides the access, and scan enable opens the gate in
``shift``. In the first run the count was driven from ``write_enable``, which
put the arbiter ahead of the gate and made the enable the partition's worst
path (+34.4 ps at 909 ps); driven from ``fill_credit`` the enable has +293 ps
(1,000 ps) and +227 ps (909 ps) at SS. The arriving-request term opens the gate
only for a request that arrives at a queue that is not empty, which is not
read in that cycle; left out, it changed 2 edges in 5,087 cycles of the
gated-clock simulation and no access. It stays, as the plan names it.

The cell
--------

Clock slew into the macro's 25 fF pin with about 0.5 to 0.7 fF of wire, from
the kit's Liberty: ICGx1 (RVT) about 220 ps at TT and 357 ps at SS; ICGx4 (RVT)
60 to 64 ps at TT, over the level's 60 ps; ICGx4 (LVT) 51 to 54 ps and 79 to
83 ps; ICGx5 (RVT) about the same. The wrapper's x4 is the LVT cell. Measured
on the routed partition: 51.5 / 42.4 ps at TT and 73.9 / 63.6 ps at SS (even /
odd macro), in a timing session of the flow's own on its SPEF; the sign-off's
clock-pin slew item counts 4,360 of 4,362 clock pins and appears to leave the
two macro pins out, while its electrical check holds them to the macro's
227 ps and passes.

The clock step
--------------

Before the tree is built, ``flow/scripts/sram_clock_detach.tcl`` takes the
clock pin of the gate that drives each macro (found from the macro's clk net)
off the tree; after it, ``flow/scripts/post_cts.tcl`` hangs that pin on a copy
of the nearest leaf buffer, with the macro on the gate's output. The
equivalence check proved 278 of 278 macro inputs, the two gated clock pins
among them.

Before and after (909 ps, even / odd macro; own timing sessions on the flow's SPEF, one corner a session, and sign-off ``--only`` runs)
--------------------------------------------------------------------------------------------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 1.3
     - with the gates
   * - macro clock arrival at TT (register mean)
     - 185.2 / 177.7 (150.4) ps
     - 173.7 / 171.5 (133.3) ps
   * - macro clock arrival at SS (register mean)
     - 257.5 / 244.4 (207.9) ps
     - 242.6 / 236.6 (183.8) ps
   * - macro clock arrival at FF (register mean)
     - 144.0 / 139.7 (117.7) ps
     - 134.7 / 134.5 (104.4) ps
   * - SRAM input hold slack at FF, after the macro's 50 ps
     - +23.0 / +23.6 ps
     - +27.4 / +25.7 ps
   * - SRAM read path setup at SS
     - +472.7 / +486.1 ps
     - +455.3 / +457.1 ps
   * - SRAM input setup at SS
     - +59.5 / +60.1 ps
     - +45.3 / +48.8 ps
   * - worst setup at SS, flow report / sign-off
     - +59.5 / +69.9 ps
     - +40.4 / +50.9 ps
   * - worst hold at FF, sign-off
     - +9.7 ps
     - +7.5 ps
   * - power with the 1.0 GHz limits (sign-off)
     - 16.13 mW
     - 12.44 mW
   * - power with the 1.1 GHz limits (sign-off)
     - 17.70 mW
     - 13.65 mW
   * - macros' power with the 1.0 GHz limits
     - 12.70 mW
     - 9.27 mW

The saving, 3.7 mW rather than the plan's 2.0 mW, follows from the power
workload's window: the even gate is open in about 42% of its cycles and the odd
in about 32%. The setup margin fell by about 19 ps; the worst path runs from
one request queue's read pointer to another's write pointer with 32 ps of clock
skew against it, which was read as layout variation, and no third run was made.

Sign-off checks run (``--only``, development build)
----------------------------------------------------

* ``equiv, parasitics, electrical, slack, corners, exceptions, clocks,
  constrained, sdc, power``: all pass with both grades' limits (setup
  +141.9 ps at 1,000 ps and +50.9 ps at 909 ps, hold +7.5 ps).
* ``lock, design, bench``: pass; the sign-off builds its own model of the new
  cell.
* ``gatesim, coverage, mutants``: pass, coverage 100% of lines and branches,
  mutants 29 of 30 and 19 of 20. The two survivors are in the new enable and
  only open the gate more (a queue head's sub-bank bit stuck at 0; the request
  and fill terms stuck at 1); the gated-clock simulation catches both.

The project's gated-clock simulation (``make gated-clock-sim``)
---------------------------------------------------------------

``GATED CLOCK PASS: 5087 cycles (50 in shift), even 1886 accesses 3937 edges
1150 cycles without an edge, odd 1890 accesses 4008 edges 1079 cycles without
an edge, 0 errors``, seeds 2 to 5 pass too. ``make gated-clock-probe-open``
(the enable tied to 1) fails with "clocked though nothing names it" and
``make gated-clock-probe-miss`` (the queue-head term left out) with "accessed
with its clock gated", as each must. Hand-made mutants (``make
gated-clock-mutants GATED_CLOCK_BENCH=1``, with release 1.1's bench on that
branch):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - mutant
     - gated-clock simulation
     - bench (12 runs)
   * - queue-head term dropped
     - caught
     - 12 fail
   * - arriving-request term dropped
     - passes (no access is missed)
     - 0 fail
   * - arriving-fill term dropped
     - caught
     - 12 fail
   * - pending-write term dropped
     - caught
     - 6 fail
   * - sub-bank inverted
     - caught
     - 12 fail
   * - test enable tied to 0
     - caught (no edge in shift)
     - 0 fail
   * - one head's sub-bank bit stuck at 0
     - caught
     - 0 fail
   * - request and fill terms stuck at 1
     - caught
     - 0 fail

Not run on this build: the whole sign-off, and its rtl, frozen, drc, lvs and ir
checks; the top with these views. These come with the release run.
