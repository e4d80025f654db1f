===========================
Henna-CBC hand-off views
===========================

The chip team receives ``henna_cbc`` as one hard block, and with it the
views of the partition ``cbc_bank`` that the block holds eight times. Every
view is written from the routed database of its level (stage ``6_final``) and
its own extraction, and views are never committed. The views handed off are
those of release 1.5, which ``make views`` builds from main: the partition's
in ``build/flow-bank/views`` (``make views-bank``) and the top's in
``build/flow-top/views`` (``make views-top``). ``make views`` also lists a
checksum of every view in one manifest, ``build/views.sha256``, and stops if
one is missing.

Release 1.5 is one layout for three speed bins, built at 833 ps. The GDS,
abstracts, netlists, parasitics and Liberty views serve every bin. The
constraints by mode and the port budget files are written three times: with
the 1.2 GHz constraints (``constraints/1200``) beside the other views, with
the 1.1 GHz constraints (``constraints/1100``) in ``build/views-1100`` and
with the 1.0 GHz constraints (``constraints/``) in ``build/views-1000``, and
the manifest lists all three sets. A part takes the set of its bin. The pins,
pin order, outline and supply pins are those of release 1.4 at both levels,
so the pin side of each abstract is the same, while everything that holds a
delay or a cell differs, since both levels are laid out anew. What differs
for the chip team is in `Henna-CBC integration notes <integration.rst>`__,
section Release 1.5: the 1.2 GHz bin.

The views of releases 1.0 to 1.4 are built from their own commits, by the
rules that this page describes as they stood there
(`Henna-CBC releases <releases.rst>`__). Release 1.1 is release 1.0's top
with ECO 1, release 1.2 the 1.1 GHz grade, release 1.3 the first layout
for both grades, with ECO 2 on its top, and release 1.4 its second stepping.

How the chip team places, clocks and powers the block is in `Henna-CBC
integration notes <integration.rst>`__, and the budgets are derived in
`Henna-CBC plan <plan.rst>`__, section Timing budgets.


Views
=====

``NAME`` stands for ``cbc_bank`` or ``henna_cbc``. Each file is also a make
target of its own.

.. list-table::
   :header-rows: 1
   :widths: 16 24 14 14 32

   * - View
     - File
     - Corner
     - Mode
     - Written by
   * - layout
     - ``NAME.gds``
     - all
     - all
     - ``final-bank``, ``final-top`` (also under ``views-bank`` and
       ``views-top``). The top's is merged with the partitions' and the
       SRAMs' layouts.
   * - abstract
     - ``NAME.lef``
     - all
     - all
     - ``views-bank``, ``views-top``
   * - timing view
     - ``NAME_SS.lib``, ``NAME_TT.lib``, ``NAME_FF.lib``
     - SS for setup, FF for hold, TT for power
     - ``func``, scan enable free
     - ``views-bank``, ``views-top``, one session a corner
   * - netlist
     - ``NAME.v``
     - all
     - all
     - ``views-bank``, ``views-top``
   * - physical netlist
     - ``NAME_physical.v``
     - all
     - all
     - ``views-bank``, ``views-top``
   * - parasitics
     - ``NAME_SS.spef``, ``NAME_TT.spef``, ``NAME_FF.spef``
     - one file a corner
     - all
     - ``views-bank``, ``views-top``
   * - constraints
     - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - resolved at SS
     - ``func``, ``shift``
     - ``views-bank``, ``views-top``
   * - budgets
     - ``NAME_budgets_SS.sdc``, ``NAME_budgets_FF.sdc``
     - SS for setup, FF for hold
     - ``func``
     - ``views-bank``, ``views-top``

The abstract holds the outline, the pins and the routing obstructions. Every
signal pin of both levels lies on the south edge. The partition's supply pins
are its M6 straps, and it leaves M7 and above free for the top. The top's
supply pins are whatever its database holds, at present shapes on M9.

The timing views are written from the ``func`` constraints without their
driving cells, which would otherwise be counted into every arc. The scan
enable is left free in them, so that the level above also sees the shift
paths. Its arcs are met only at the shift clock (release 1.0's top view asked
for 1,433 ps of setup at SS on ``scan_en``), so the chip must time
``scan_en`` as a path of 10 cycles for setup and 9 for hold in ``func``, as
the top does in its own flow, or hold it at 0. Setup and hold at the inputs
include the level's 5% OCV derates. Clock to output is held without them,
because the timer of the level above derates the view as a cell. No view
carries clock uncertainty.

``NAME.v`` holds the logic cells, the SRAMs and, at the top, the partitions,
without supplies. ``NAME_physical.v`` adds the taps, fillers and decaps and
the ``VDD`` and ``VSS`` connections of every cell, as LVS needs them. The
routed partition of release 1.0 holds 25,295 such cells (1,122 taps, 8,829
fillers and 15,344 decaps).

The kit has one set of RC rules, so the three SPEF files of a level hold the
same extraction under the name of each corner.

The constraints are the project's own for each mode, read by the timer on the
routed layout with the propagated clock and written out again, so that they
source no other file. Port delays keep the register that the project's
constraints chose as their reference pin, and the chip's timer resolves it
from the block's clock tree. That register was chosen at SS. At FF it lies a
few ps from the mean arrival that the sign-off would pick, which moved the
partition's worst hold from 9.5 to 8.8 ps when we tried it.

The budget files give the port budgets as delays against the clock at the
``clk`` pin, in numbers, with the clock arrival at the port registers that
they assume in their heading. The south-edge budgets are those of
``henna_cbc`` and the partition's port budgets those of ``cbc_bank``. Their
figures are tabled in `Henna-CBC plan <plan.rst>`__, section Budgets at the
clock pin.


Checks
======

``make views`` checks its own results, and each check stops the build when it
fails or cannot read its input. The logs are in ``build/flow-bank/handoff``
and ``build/flow-top/handoff``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Log
     - What is checked
   * - ``abstract.log``
     - every signal pin reaches the south edge. For the partition, the supply
       pins are M6 straps across the block, and nothing lies on M7 to M9.
   * - ``check_func.log``, ``check_shift.log``, ``check_budgets_SS.log``,
       ``check_budgets_FF.log``
     - each constraints file is read alone in a new session, without the
       sign-off's SDC library. It may source nothing and call none of the library's
       procedures, and every line must apply without a warning. The mode
       files must give the same setup and hold slack, total negative slack
       included, as the project's constraints did in the session that wrote
       them.
   * - ``liberty_compare.rpt``
     - the timing views at SS and FF against flat timing of the routed
       netlist with its SPEF, for a handful of port paths and the data input
       and output with the least setup slack. The flat sessions read the same
       constraints as the views, and the comparison fails if those drive an
       input. The top's report also times the partition's FF view in place,
       on hold from every partition output into a register of the top, with
       the partitions by their view against both levels flat. It fails where
       the view's arrival at such a register is more than 2.0 ps later than
       the flat one.

On the routed layouts of run 2026-12-21-release the views and flat timing of
their own level agree to within 0.4 ps for the partition and 0.8 ps for the
top. Setup and hold agree exactly. Clock to output differs by a few tenths of
a ps. That comes from interpolating the view's load axis, which starts at the
pin's own wire and then takes large steps (14.3, 92.2 and 184.3 fF at the
top's ``ret_valid[0]``), at the constraints' load of 4 fF (top) or 5 fF
(partition) on top of that wire.

Inside the top the partition's view is less exact. Of the partition's output
pins, 1,464 reach a register of the top (the 16 ``scan_out`` pins reach only
ports). At FF the view puts the early arrival at those registers between
1.18 ps earlier and 1.64 ps later than flat timing does. A later arrival is
optimistic for hold, and the worst is ``u_bank5/ret_data[65]`` rising into
``gen_skid[5].u_skid.gen_entry[1].data_q[65]``. We measured each part of the
difference on its own, at the top's load on every pin and the top's clock
slew at every partition's ``clk`` (10.1 to 14.4 ps):

.. list-table:: Partition view against flat timing in the top, hold at FF
   :header-rows: 1
   :widths: 26 18 56

   * - Part
     - View less flat
     - Cause
   * - clock into the partition
     - +0.23 to +0.38 ps
     - The view gives ``clk`` as one pin capacitance, so the top's last
       clock buffer drives a lumped load. Flat, it drives the partition's RC
       clock net and switches earlier.
   * - boundary net
     - up to +1.52 ps
     - The view's output is a driver at the pin, with the partition's own
       wire held as the pin's capacitance (0.1 to 7.0 fF). Flat, the
       partition's output buffer drives its own wire and the top's as one RC
       net. The part grows with the top's load, from 0.2 ps on average below
       5.8 fF to 0.8 ps above 11.5 fF.
   * - clock to output table
     - -0.10 to -0.38 ps
     - Interpolation on the load axis (2.9, 5.8, 11.5, 46.1 and 92.2 fF at
       ``ret_data[65]``) at the top's load, 0.6 to 17.7 fF. It errs early,
       which is pessimistic for hold.
   * - OCV derates
     - 0.00 ps
     - The top's 5% early derate on the view's arc equals the same derate
       on every flat cell and wire.
   * - clock reconvergence
     - 0.00 ps
     - Both sessions credit the same common path in the top's tree (the
       same figure on a sample of 100 of the paths).

No change of the view removes this, since a Liberty pin carries one lumped
capacitance and the table's interpolation is not the cause. The chip
therefore carries a margin on these paths, as the integration notes ask. It
is derived from the two optimistic parts: 0.38 ps and 1.52 ps add up to
1.9 ps without the interpolation's credit, which vanishes at an axis point,
so the margin and the tolerance of the check are 2.0 ps. The least flat hold
slack on these paths is 23.7 ps.

Each pin is timed once for every edge at the pin and at the register's input,
in both sessions. Before commit 9509a51 each session took only the worst hold
path of the pin and edge, and since the worst is chosen by slack and a
register's hold time differs by the edge at its input, the two sessions could
time different paths: on the grade's first top build the check compared a
rising ``u_bank5/ret_valid`` reaching a falling ``D`` in the view with one
reaching a rising ``D`` flat, and read 11.0 ps where like with like reads
0.27 ps (run 2026-12-22-1100-signoff). With the paths paired by edge, release
1.1's shipped top, rebuilt from main with final DEFs identical to run
2026-12-22-release's, reads from 1.18 ps earlier to 1.63 ps later than flat
(``u_bank5/ret_data[65]`` rising, as above), and the grade's top from 0.79 ps
earlier to 1.90 ps later (``u_bank1/ret_tag[24]`` rising into a register of
the skid buffer), both within the 2.0 ps margin.

Run 2026-12-21-top-eco put the partition's FF view 3.3 ps on the optimistic
side on the hold path into ``u_request.tag_q[30]``. That path starts at the
input ``req_tag[30]``, not in a partition, and its data delay and capture
clock are the same in both sessions. The 3.3 ps lies in the reference
register of the south-edge port delays, which the constraints pick when they
are read. Flat timing picks ``u_bank2/u_return_queue.g_entry[2].entry_q[132]``,
a register inside a partition whose clock arrives at 229.4 ps at FF, and the
top's own session picks ``gen_port[6].u_select.ret_data[2]``, at 232.7 ps.
