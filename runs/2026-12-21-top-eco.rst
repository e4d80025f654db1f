Hold at the fill FIFO, mended by the ECO stage
==============================================

The top rebuilt with the new power grid (run 2026-12-21-top-drop) routed with
no router violations, but its routed timing, on the flow's extraction, missed
hold at FF on four flops of the fill FIFO::

  u_fill_fifo.gen_entry[4].data_q[137]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  285.46  282.69   -2.77 (VIOLATED)
  u_fill_fifo.gen_entry[3].data_q[137]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  285.26  282.77   -2.49 (VIOLATED)
  u_fill_fifo.gen_entry[2].data_q[137]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  284.53  283.00   -1.53 (VIOLATED)
  u_fill_fifo.gen_entry[1].data_q[137]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  283.54  282.73   -0.82 (VIOLATED)

The hold repair after global routing works on estimated wires with a 20 ps
margin, and on the routed wires that margin was gone on this bit. Why the
routed wires differ here was not traced. An earlier layout
of the same top had two slew misses at SS instead (330 ps against 320 ps)
after routing. Misses like these, a few picoseconds on a few pins, are what
the flow had no stage for.

Fix
---

The ECO stage (``flow/scripts/eco.tcl``, run by make between detailed routing
and the final stage) extracts the routed wires, repairs slew, load, setup and
hold at SS and FF on the nets that miss, legalizes with the other cells held,
and routes again only the nets it touched. With a margin just under zero, on this layout it added one
hold buffer and routed two nets again, with no router violation, in 24 s:

=========================== ========== ==========
figure, flow's extraction   before     after
=========================== ========== ==========
setup at SS                 +39.6 ps   +39.6 ps
hold at SS                  +6.2 ps    +12.1 ps
setup at FF                 +244.3 ps  +244.3 ps
hold at FF                  -2.8 ps    +3.2 ps
slew and load misses        0          0
=========================== ========== ==========

The worst hold endpoint at FF is then ``u_request.tag_q[30]``, at +3.18 ps.
Flat timing across both levels, which reads each partition's own netlist and
parasitics instead of its timing view, then failed there::

  FLAT TIMING FAIL henna_cbc func FF: wns 238.7 tns 0.0 hold -0.1 ps
  u_request.tag_q[30]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  277.24  277.11   -0.14 (VIOLATED)

The path starts in a partition, and the partition's FF view gives it 3.3 ps
more delay than flat timing does. The top's ECO stage now repairs hold to a
margin of 5 ps (``HOLD_MARGIN``), while the partition's keeps its margin just
under zero. The second round added 650 hold buffers and resized 189 cells,
routed 1,602 nets again with no violation, and flat timing passed:

=========================== ========== ========== ==========
figure                      before     margin 0   margin 5 ps
=========================== ========== ========== ==========
hold at FF, top (flow)      -2.8 ps    +3.2 ps    +5.6 ps
hold at FF, flat            not run    -0.1 ps    +2.3 ps
setup at SS, top (flow)     +39.6 ps   +39.6 ps   +39.4 ps
=========================== ========== ========== ==========

On the partition the stage finds nothing to do (setup +56.9 ps at SS, hold
+8.8 ps at FF) and passes the routed database on unchanged.

The repair path was also tried on a copy of the partition with a 100 fF load
on one output and a larger hold uncertainty, in a constraints file that was
not kept: 534 cells added and 151 resized, 1,370 nets routed again with no
violation, setup at SS from -51 to +57 ps. Left free, the repair on a copy of
the top had buffered 3,548 nets that met every limit and lost 160 ps of setup,
so the stage holds every net that meets its limits.
