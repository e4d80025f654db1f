Release 1.3 base and ECO 2 on the development build
===================================================

The base was built at 909 ps from release 1.1's RTL in ``build/r13`` with
spare groups at both levels, then ECO 2 was laid out on its routed top in
``build/r13/eco2``. This record gives the decisions on the way, with the
figures that decided them. The release run is recorded in
``runs/2026-12-23-r13-release.rst``.

Synthesis with its constraints
------------------------------

The 1.1 GHz grade's constraint files set the period and then source the
common file one folder up, which synthesis refused, so both grade levels of
release 1.2 were synthesized with no clock and built for area (see
``tools/README.rst``). The base's synthesis reads them. In a trial without
spare cells the partition's routed setup margin at 909 ps went from +48.5 ps
(release 1.2's build) to +65.4 ps, and the top's flat setup margin read
+13.2 ps against release 1.2's +12.3 ps.

Spare grid
----------

Groups of 13 cells (two scan flops, two inverters, two NAND2, NOR2, AOI21,
OAI21, AOI22, XOR2, a buffer and a tie cell) go in after the first global
placement, on legal sites clear of macro halos, the port and skid fences and
the band's column over the central channel, where the clock enters and the
fill FIFO's paths run. The grid splits the rows into bands and gives each band
the fewest equal columns that keep its rows within the aim of a group.

.. list-table:: Spare grids tried (top routed setup at SS from the stage rules' report)
   :header-rows: 1
   :widths: 30 14 14 20 22

   * - grid
     - groups
     - spare cells
     - largest distance
     - top routed setup at SS
   * - partition, aim 18 um
     - 13
     - 169 (1.05%)
     - 17.34 um
     - partition +57.2 ps (+65.4 ps without spares)
   * - top, aim 22.5 um (kept)
     - 46
     - 598 (0.91%)
     - 21.43 um
     - +14.6 ps
   * - top, aim 19.8 um
     - 72
     - 936 (1.4%)
     - 19.73 um
     - +0.4 ps

Groups stay out of the port fences and the skid fences above them, so a
group sits at least 18.8 um above the south rows. An aim of 20 um then needs
a bottom band of 36 groups at a 12 um pitch, and the denser grid cost 14 ps
of routed setup. We kept the aim of 22.5 um at the top, which the spare-grid
check holds (``make check-spares``). An aim of 14 um has no solution there.

Base at both levels
-------------------

Whole sign-off on the development build, each with its own grade's
constraints (runs/signoff.csv rows of these configurations):

.. list-table::
   :header-rows: 1
   :widths: 26 12 16 16 14 16

   * - configuration
     - verdict
     - setup at SS
     - hold at FF
     - power
     - drop VDD / VSS
   * - ``cbc_bank-base``
     - PASS
     - +160.9 ps
     - +9.7 ps
     - 16.13 mW
     - 0.19% / 0.19%
   * - ``cbc_bank_1100-base``
     - PASS
     - +69.9 ps
     - +9.7 ps
     - 17.70 mW
     - 0.21% / 0.21%
   * - ``henna_cbc_1100-base``
     - PASS
     - +29.6 ps
     - +9.5 ps
     - 175.3 mW
     - 1.32% / 1.81%

Flat timing of the base top at 909 ps read +18.6 ps of setup at SS and
+9.5 ps of hold at FF. A trial with the page tracker's read counts written as
two port sums (``runs/2026-12-22-r13-equiv.rst``) read -0.3 ps there, on a
prefetch output, and was left out.

ECO 2 on the base top
---------------------

The first form of the patch gated each of the 16 mask D pins. Every spare
gate but the buffer inverts, so it took two stages a bit and 51 gates in all,
from groups 24 to 56 um from the draw table. It was proved and routed (86
nets), and missed setup at 909 ps by 671.6 ps on the mask and ending paths,
with ``start_valid`` at about 981 ps and ``end_valid`` at about 872 ps
against about 1,280 ps required.

In the base's synthesized logic the four mask bits of a tag share one hold
select, a gate that reads the reset. The patch now moves that gate's reset pin
to "reset or clear", so a clear empties the hold arm as a reset does and a
start of the same tag still loads its mask. The marking selects the tag's
inactive bit by ``end_draw`` first and takes ``end_valid`` last, next to the
four loads. The clears read the gated draw-end. Each cone sits in one spare
group, chosen among the eight nearest for the least weighted wire.

.. list-table:: ECO 2 on the development build
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - D-pin form
     - shared-select form (kept)
   * - spare gates used
     - 51
     - 17
   * - nets rerouted
     - 86
     - 37
   * - cells added, removed, moved, resized
     - 0
     - 0
   * - masks changed
     - M1 to M5, V1 to V4
     - M1 to M5, V1 to V4
   * - setup at SS, 909 ps, worst touched path
     - -671.6 ps
     - +48.5 ps (``u_pages.ending_q``)
   * - flat timing, setup at SS / hold at FF
     - not run
     - 909 ps: +13.2 / +9.5 ps; 1,000 ps: +58.7 / +9.5 ps

The proof of the patch on the base's synthesized netlist against the
resynthesized ECO 2 RTL passes, and a patch whose clear leaves out the active
term fails on the 16 ``u_draws.mask_q`` registers (``make eco2-equiv-netlist``,
``make eco2-equiv-probe``). ``end_valid``, ``end_draw[0]`` and three nets of
the reset tree keep their wiring on M6 and above; their new pins join it at
M5.

Not run or gone wrong
---------------------

A check of the release target, run by hand on the development build, reached
the partition's stage rules without the base's configuration and began to
rebuild ``build/r13/flow-bank`` with release 1.1's; it was stopped during
routing, but it had already written a GDS, abstract, netlist and parasitics
of its own over the partition's views. The shipped top's sign-off with the
1.0 GHz limits, started after that, failed on them::

  FAIL  lvs          1 of 3 items passed, 299 s
          fail gds/cells: 1 cells differ between the GDS and the database: cbc_bank is not drawn as in its library
  FAIL  levels       0 of 1 items passed, 0 s
          fail cbc_bank: no run of its own has judged this GDS; see 'signoff help levels'

The partition was built again with the base's configuration (its final DEF
and physical netlist came out byte for byte as before), its GDS was put back
from the copy that the top had read (the file that the partition's own
sign-off judged, since a GDS written again carries a new date), and that
sign-off was run again. The release target now passes the base's variables
to every check. The row of ``henna_cbc_1100-eco2`` in runs/signoff.csv, which
its run had written, was lost from the working tree while this was mended,
and was written again from that run's report.json (the same 17 figures at
the same precision, checked against the base top's row and report).
