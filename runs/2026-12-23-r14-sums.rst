Read counts as kept port sums: the routed step on the base
===========================================================

Release 1.3's page tracker writes each page's read count update as 16
conditional steps, and the top's comparison with the RTL left bits 1 to 10 of
every count (160 points) on random cycles (``runs/2026-12-22-r13-equiv.rst``).
The update is now written as two sums over the eight ports, reads counted and
reads delivered, each kept as a net through synthesis (``(* keep *)``), and one
add of three operands. This record covers that change laid out alone: the base
top at 909 ps with spare cells, built from the RTL mainline, against release
1.3's base partition views, with no power recovery and no metal-only ECO
step (ECO 2 is written into the RTL). The change's figures come from its own build in
``build/r13``, and release 1.3's from its release build and records.

The RTL form
------------

For page ``g`` the tracker computes::

  reads_counted[g]   = sum over p of (read_valid_q[p] && read_page_q[p] == g)
  reads_delivered[g] = sum over p of (deliver_valid[p] && deliver_page[p] == g)
  read_count_next[g] = read_count_q[g] + reads_counted[g] - reads_delivered[g]

Each sum is 4 bits wide, since all eight ports may name one page in one
cycle. ``read_pending`` is ``reads_counted != 0``. The delivery inputs are the
return select's registers as before, so a page is released in the same cycle
as in release 1.3. Synthesis ends each sum at the kept net, and the 128 nets
(``u_pages.reads_counted[*]``, ``u_pages.reads_delivered[*]``) are in the
synthesized and routed netlists under those names. The top synthesizes to
30,944 cells against 30,592 for release 1.3's base.

Proofs and bench
----------------

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - run
     - result
   * - new tracker's netlist (synthesized alone) against release 1.3's tracker
       RTL, equivalence checker
     - equivalent
   * - the same against the new tracker RTL
     - equivalent
   * - probe: port sums of 3 bits (they wrap when all eight ports name one
       page), against release 1.3's tracker
     - not equivalent, as it must
   * - top's synthesized netlist against the RTL (partitions as boxes),
       equivalence checker, 9 s
     - equivalent
   * - ``signoff run signoff/henna_cbc_1100_sums.toml --only rtl`` on the
       placed DEF
     - 12,370 of 12,370 registers proved, ``points.txt`` empty
   * - ``--only rtl,equiv`` on the routed top, ``henna_cbc_1100_sums.toml``
       and ``henna_cbc_sums.toml``
     - both pass at both grades, 12,370 of 12,370 registers, no point on
       random cycles
   * - ``--only lock,design,bench`` on both configurations
     - 15 of 15 items each, read latency 8 to 8 cycles, 8 reads per cycle,
       31.787 fill bytes per cycle
   * - ``make eco2-xcheck`` on the new RTL
     - 3 of 3 seeds pass

For comparison, release 1.3's shipped top read::

  12213 of 12373 registers' next states proved equal to the RTL
  not a full proof: 160 of 40183 compare points rest on 20000 random cycles

``signoff/henna_cbc_sums.toml`` and ``signoff/henna_cbc_1100_sums.toml`` were
the trial configurations of this step, on a development branch (commit
fbe59d4) that was not kept, since main holds only the release's four: the ECO 2
configurations with the top's files in ``build/r13/flow-top`` and a frozen
table of pins, pin order and outline against release 1.3's shipped top
(``build/r13/eco2``, copied). The build used that commit's flow, before main
held one design; the same RTL and repair settings are main's since.

How the layout was built
------------------------

The partition is release 1.3's base partition, copied whole into
``build/r13/flow-bank``. Its stage keys match this checkout, but its views are
older than the scripts of a new checkout, so ``make top-base`` would write the
views again through ``bank-base``. The top's targets were therefore called
directly with the base's variables and the partition's views held old::

  make eco-sources ECO_PATCHES=eco/tb.patch
  SYNTH_SDC_DIR=constraints SYNTH_KEEP_NETS='start_valid start_draw[*] end_valid end_draw[*]' \
    make -o build/r13/flow-bank/views/cbc_bank.lef -o build/r13/flow-bank/views/cbc_bank_SS.lib \
    -o build/r13/flow-bank/views/cbc_bank_TT.lib -o build/r13/flow-bank/views/cbc_bank_FF.lib \
    -o build/r13/flow-bank/views/cbc_bank.gds -o build/r13/flow-bank/views/cbc_bank.v \
    -o build/r13/flow-bank/views/cbc_bank.spef -o build/r13/flow-bank/final.def \
    $(BASE_VARS) BANK_VIEWS=build/r13/flow-bank/views BANK_DEF=build/r13/flow-bank/final.def THREADS=8 \
    place-top grt-top final-top views-top timing-top-routed picture-top-routed

with ``$(BASE_VARS)`` as in ``flow/base.mk``. ``make -n`` showed no partition
stage and ``eco-sources`` with the bench patch alone. Attempt 1 ran these
stages without the slow-corner pass below. Attempt 2 removed ``5_route.odb``
and ran the last four targets again with ``TOP_ECO_SLOW_HOLD_MARGIN=40``,
which ``BASE_VARS`` now sets, so the command above builds attempt 2 from the
start. Flat timing ran as release 1.3's ``flat-timing-r13`` does, with
``TOP_FINAL_*`` at ``build/r13/flow-top`` and ``BANK_FINAL_*`` at the
partition's views, once with ``SDC_DIR=constraints/1100``
(``build/r13/checks``) and once with ``SDC_DIR=constraints``
(``build/r13/checks-1000``).

Attempt 1: the study's form with the base's aims
------------------------------------------------

After placement the read counts were the top's worst endpoints (+13.9 ps at
SS with ideal clocks, against +27.4 ps for release 1.3's base), on the counted
side::

  u_pages.read_page_q[10]$_DFF_P_ -> u_pages.read_count_q[173]$_SDFF_PP0_/D   13.86 (MET)

After global routing and its repair the top read +14.8 ps setup and +19.5 ps
hold (release 1.3's base: +9.8 and +11.8 ps), so the top was routed. The
delivery side was then the worst path into the counts (+14.9 ps against
+29.0 ps from the counted side): port 0's ``ret_valid`` register sits in its
port strip about 215 um west of the tracker and is clocked 73 ps after the
count registers. Routed, the stage report read +36.6 ps setup at SS and
+10.7 ps hold at FF, and sign-off's slack check with the 1.1 GHz limits +48.7
and +11.7 ps. Flat timing at 909 ps met setup and missed
hold at SS::

  FLAT TIMING FAIL henna_cbc func SS: wns 20.4 tns 0.0 hold -5.4 ps
  fill in                       4 endpoints, worst     -5.4 ps: fill_data[156] -> u_fill_fifo.gen_entry[2].data_q[156]$_DFF_P_/D

The four endpoints are fill inputs into the fill FIFO, behind one buffer. The
flat run counts the port budgets from a register inside a partition, whose
clock arrives at 426.6 ps (early, SS) against 454.1 ps for the register that
the top's own timing picks, so every input path reads 27.4 ps less hold flat
than in the top's repair. There the same four read +22.1 to +26.2 ps, above
the 10 ps aim, and nothing padded them. The FIFO's clock arrives 105 ps after
the flat reference here against 91 ps in release 1.3, whose worst fill input
read +34.9 ps flat. The miss does not come from the page tracker.

Attempt 2: a slow-corner hold pass
----------------------------------

A higher hold aim for both corners does not serve: at FF, where the worst
read +10.7 ps, 12,127 endpoints read under 35 ps and would all be padded. The
repair on extracted wires now takes an optional second pass at the slow corner
alone (``ECO_CORNERS=slow`` in ``flow/scripts/eco.tcl``,
``TOP_ECO_SLOW_HOLD_MARGIN`` in the top's stage rule), set to 40 ps for the
base. It ran on attempt 1's routed database from the repair on extracted
wires on, and its pass at the slow corner reported::

  result repaired: 915 cells added, 270 resized, 1 moved, 0 removed
  nets routed again 2348, router violations 0, detailed route 3 s
  slow   hold                   29.1       40.0

.. list-table:: Base top at 909 ps (SS setup, hold at SS and FF)
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release 1.3
     - attempt 1
     - attempt 2 (kept)
   * - placement, after repair (ideal clocks)
     - +27.4 ps (base)
     - +13.9 ps
     - as attempt 1
   * - global route, after repair
     - +9.8 / +11.8 ps (base)
     - +14.8 / +19.5 ps
     - as attempt 1
   * - routed, stage report: setup SS, hold SS, hold FF
     - +23.2, +29.9, +10.0 ps (base)
     - +36.6, +22.1, +10.7 ps
     - +36.6, +40.0, +15.8 ps
   * - sign-off slack check, 1.1 GHz limits (partitions by views)
     - +28.4 / +9.5 ps (shipped)
     - +48.7 / +11.7 ps
     - +48.8 / +14.7 ps
   * - sign-off slack check, 1.0 GHz limits
     - +118.6 / +9.5 ps (shipped)
     - not run
     - +136.6 / +14.7 ps
   * - flat at 909 ps: setup, hold SS, hold FF
     - +13.2, +20.9, +9.5 ps (shipped)
     - +20.4, **-5.4**, +5.8 ps
     - **+26.5**, +20.8, +7.5 ps
   * - flat at 1,000 ps: setup, hold SS, hold FF
     - +58.7, +20.9, +9.5 ps (shipped)
     - +65.9, -5.4, +5.8 ps
     - +72.0, +20.8, +7.5 ps
   * - worst flat path into the read counts (909 ps)
     - +30.9 ps (shipped)
     - +47.4 ps
     - +47.4 ps
   * - design cells (spares apart, 598 in 46 groups)
     - 65,427
     - 63,752
     - 64,667

Flat shift follows func: attempt 1 missed hold there by the same -5.4 ps,
and attempt 2 reads +4,654.5 ps setup and +20.8 ps hold. The flat setup margin
of the kept layout is +26.5 ps at 909 ps, and its worst path is not the
tracker's but a partition's reset register (``u_bank4/reset_n``) into a scan
output, as in release 1.3. The worst endpoints::

  scan_out[8] (output)                  870.16  843.61   26.55 (MET)
  scan_out[6] (output)                  864.36  828.51   35.85 (MET)
  pf_addr[2] (output)                   829.86  793.64   36.22 (MET)
  u_fill_dispatch.credit_q[29]$_SDFF_PP1_/D (SDFHx1_ASAP7_75t_L) 1316.00 1279.37   36.62 (MET)

The setup margin moved from +20.4 to +26.5 ps on the same paths because the
register at the mean arrival, from which the port budgets count, is another
one after the hold pass. The read counts cost nothing visible in this build:
the trial on release 1.1's base lost 19 ps, and this one reads +47.4 ps on the
counts. The spare grid still passes ``make check-spares`` (46 groups, largest
distance 21.45 um), and sign-off's frozen check holds pins, pin order and
outline against release 1.3's shipped top. Sign-off's electrical check passes
at both grades.

Not run or gone wrong
---------------------

The whole sign-off of the top was not run, nor its DRC, LVS, power, drop,
scan shift through the chains, gate-level bench, coverage or mutants on the
new RTL. The partition was not rebuilt, so its figures are release 1.3's.
Attempt 2 started from attempt 1's routed database and did not repeat
placement or routing. The change to ``flow/scripts/eco.tcl`` is in the
partition's repair key too, so the partition's repair stage will run again at
the next partition build, with the same two corners as before. No third
attempt was needed, and the page tracker keeps the two-sum form.
