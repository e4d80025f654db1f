Read counts in the top's RTL comparison (release 1.3)
=====================================================

The review of release 1.2 found that the top's comparison with the RTL is not
a full proof at either grade: 160 of 40,125 compare points, all bits of
``u_pages.read_count_q``, rest on random cycles. We looked for the cause before
building the release 1.3 base. Every figure below is sign-off's ``rtl`` check
(``--only rtl -j 4``) on a synthesized top written to a DEF without placement,
in a study folder of its own. The study was not kept as a make target.

Cause
-----

The page tracker keeps an 11-bit count of outstanding reads for each of the
16 pages. In each cycle each of the eight ports may add one (a read counted)
and take one away (a delivery). The RTL writes the update as a chain of 16
conditional steps of +1 or -1. Synthesis builds each page's update as one tree
of full adders with a single carry chain at the end (8 full adders in the cone
of bit 0, 22 in that of bit 10). The registers keep their names, so the check
pairs them at once, but the chain's partial sums and the tree share no
internal signal, and the check's bounded proof gives up on bits 1 to 10 of
every page: 10 x 16 = 160 points. Bit 0 is the parity of all terms in both
forms and is proved.

Repair is not the cause. The synthesized netlist alone leaves the same 160
points as release 1.1's routed one, and the equiv check of the grade's final
netlist against its synthesis passes with no open point (34 s).

.. list-table:: Undecided points by netlist
   :header-rows: 1
   :widths: 40 16 14 30

   * - netlist
     - RTL compared
     - undecided
     - read-count path before layout (909 ps, ideal clock, no wires)
   * - release 1.2's synthesis as built
     - release 1.1
     - 160
     - -241.9 ps
   * - the same with its constraints read
     - release 1.1
     - 160
     - +80.0 ps
   * - two other arithmetic settings of synthesis
     - release 1.1
     - 160
     - +76.4 ps
   * - RTL as two port sums and one add
     - that RTL
     - 46 (bits 1 to 3)
     - +80.8 ps
   * - RTL as two kept port sums and one add
     - that RTL
     - 0
     - +60.4 ps
   * - netlist of that RTL
     - release 1.1
     - 160
     - as above

No synthesis setting closes the proof (the settings are listed in
``tools/logs/2026-12-22-grade-synthesis.log``). Only the RTL's form does: the
update written as two sums of the eight ports, each kept as a net, and one
add of three operands. A two-valued proof of that page tracker against
release 1.1's passed 933 of 933 points.

What the base does
------------------

The base has release 1.1's RTL as the grade builds it, so the restructure was
tried only as a trial build of the base top. With it, flat timing at 909 ps
read -0.3 ps (prefetch output ``pf_id[7]``, a register clocked 98 ps after
the port registers' mean), against +18.6 ps for the same base without it; a
second try with a repair aim of 55 ps on extracted wires read -0.2 ps. The
restructure was left out of the base, and the 160 points stay listed with
this cause. They rest on sign-off's 64 random runs of 20,000 cycles, which
found no difference.

Reading the constraints does matter for timing. The grade's constraints set
the period and then source the common file one folder up, which synthesis
refused, so both grade levels of release 1.2 were synthesized with no clock
and built for area. The read count's carry then ran through a long series of
full adders (1,104 ps before layout) and carried the top's worst path after
placement. The base's synthesis reads them (see ``tools/README.rst``), and
the partition's routed setup margin went from +48.5 ps (release 1.2's build)
to +65.4 ps in a trial without spare cells.

Not run: the restructured RTL in the testbench, and any routed figure of it
other than the flat timing above.
