Where the power goes in release 1.3
===================================

Release 1.3 is the shipped layout of both levels, one layout for both grades.
This record breaks down the power that its whole sign-offs measured, before any
change for power recovery is made. The inputs are the four sign-offs of
release 1.3's release run (``make signoff-r13`` in a clean clone of af4b85b):
``cbc_bank-base`` and ``cbc_bank_1100-base`` on the base partition, and
``henna_cbc-eco2`` and ``henna_cbc_1100-eco2`` on the shipped top. Each gives
its power figures in ``report.json`` and the power of every instance in
``power/instances.tsv``. Nothing was run again for this record. Every figure
comes from the workload at the typical corner, with glitches left out, as the
sign-off's note says.

The four sections at the end are the output of ``scripts/power_breakdown.py``,
copied unchanged from ``build/power/NAME.rst``. They were made with::

  make power-breakdown-r13 R13_SIGNOFF=CLONE/build/signoff \
    R13_POWER_BANK_DEF=CLONE/build/r13/flow-bank/final.def \
    R13_POWER_TOP_DEF=CLONE/build/r13/eco2/henna_cbc_final.def

where CLONE is that clean clone. The script reads the DEF to tell clock
buffers (buffers and inverters that drive a ``USE CLOCK`` net) from repeaters,
and the partition's limits file for the power that the limits add to each SRAM
(3.5 mW with the 1.0 GHz limits, 3.85 mW with the 1.1 GHz limits). At the top,
each partition counts with the 17.70 mW of ``cbc_bank_1100-base``, the 909 ps
run, under both grades' limits. The per-instance table holds neither of these
additions, so the tables show them in a column of their own ("added"). Every
table adds up to the sign-off's ``power_mw`` (the script fails beyond 0.5%), and
the table's internal, switching and leakage columns add up to the sign-off's
own figures.

What stands out
---------------

The partition is mostly its two SRAMs: 12.70 of 16.13 mW with the 1.0 GHz
limits, and 13.94 of 17.70 mW with the 1.1 GHz limits. Of each macro's 6.35 mW
at 1.0 GHz, 3.50 mW is the limits' addition, 0.129 mW is leakage and 2.696 mW
is internal power. The macro's Liberty (the copy in the sign-off's ``power``
folder) gives its ``clk`` pin 1.345 pJ on each edge, which at 1 ns is 2.690 mW,
so almost all of that internal power is the clock pin. The two macros' internal
power differs by less than 0.001 mW. The rest of the partition is 3.43 mW
(3.77 mW at 909 ps). Its largest items are the registers (1.60 mW) and the
clock tree buffers (1.03 mW). Repeaters draw only 0.42 mW there.

At the top, the instances outside the eight partitions draw 30.65 mW (33.66 mW
with the 1.1 GHz limits). More than half of it, 16.21 mW, is in 38,255
repeaters. The largest groups of these are the 10,401 timing repair buffers
(``rebuffer``, 11.39 mW, 37% of the top's own power), the 21,522 hold buffers
(2.56 mW) and the 984 slew repair buffers (1.47 mW). The registers draw
7.86 mW, the clock tree buffers 3.61 mW and the rest of the logic 2.80 mW. The
17,787 cells that synthesis left with no hierarchical name (3.31 mW) can't be
given to a unit by their names. Of the units that can, the eight return skids
(2.18 mW), the request path (1.34 mW) and the eight return selects (1.28 mW)
are the largest.

Leakage is small at the typical corner: 0.274 mW in the partition (0.258 mW of
it in the SRAMs) and 0.252 mW at the top. At the top, the 9,217 SLVT cells
hold 0.197 mW of that leakage (78%) and draw 8.87 mW in all. The partition has
15 SLVT cells.

Two of the sign-off's own figures can be checked against the classes. The
clock buffers and clock gates add up to ``clock_power_mw``, and the registers
with the spare flops add up to ``sequential_power_mw``, at all four levels to
the printed 0.001 mW. With the 1.1 GHz limits, every dynamic figure is about
1.10 times the 1.0 GHz one (the ratio of the periods), and leakage is the
same.

The top's own power and the goals
---------------------------------

The top's own power is summed by ``scripts/check_targets.py`` from the
per-instance table, over every instance but ``u_bank0`` to ``u_bank7``. On
release 1.3 it gives 30.655 mW and 33.662 mW, against the level's figures of
172.3 - 8 x 17.70 = 30.7 mW and 175.3 - 8 x 17.70 = 33.7 mW
(``make check-top-own-r13``, tolerance 0.2 mW)::

  PASS top own power henna_cbc-eco2 at 1000 ps: 30.65 mW over the 201,675 instances outside u_bank0 to u_bank7 in .../henna_cbc-eco2/power/instances.tsv (30.7 mW expected, within 0.2 mW)
  PASS top own power henna_cbc_1100-eco2 at 909 ps: 33.66 mW over the 201,675 instances outside u_bank0 to u_bank7 in .../henna_cbc_1100-eco2/power/instances.tsv (33.7 mW expected, within 0.2 mW)

The goals of the second stepping are held by ``make check-power-goals``,
which reads the stepping's own sign-offs (``cbc_bank``, ``cbc_bank_1100``,
``henna_cbc`` and ``henna_cbc_1100``). The partition's goal is on its
``power_mw``, the top's on its own power. There is no goal on the top's whole
figure.

.. table:: Release 1.3 against the stepping's power goals (mW)

   ========================  ===========  ====  =========
   figure                    release 1.3  goal  to remove
   ========================  ===========  ====  =========
   partition, 1.0 GHz             16.127  14.5      1.627
   partition, 1.1 GHz             17.703  15.9      1.803
   top's own power, 1.0 GHz       30.655  27.6      3.055
   top's own power, 1.1 GHz       33.662  30.3      3.362
   ========================  ===========  ====  =========

The goals are rounded to 0.1 mW. The top's two goals lie 9.97% and 9.99% below
release 1.3's figures, the partition's 10.1% and 10.2% below. The goal check
was seen to fail on release 1.3's top (``make power-goal-probe-r13``)::

  FAIL top own power henna_cbc-eco2 at 1000 ps: 30.65 mW over the 201,675 instances outside u_bank0 to u_bank7 in .../henna_cbc-eco2/power/instances.tsv (at most 27.6 mW)
  TARGETS FAIL: 1 failed (power goals alone; the layout, bench and timing targets not run)
  POWER GOAL PROBE PASS: the goal fails on release 1.3's own power

The breakdown itself was seen to fail on a folder without its table, a table
without its leakage column, a line that is not a row, and a table without the
partition's clock tree buffers (6.2% short of ``power_mw``), by
``make power-breakdown-probe``.

What was not done
-----------------

The synthesized cells with no hierarchical name are not traced to a unit
through their nets. Repeaters are not split by where they are placed, so the
share that drives the band's long buses is not given here. The breakdown rests
on the sign-off's workload and its activity alone. No other workload was run,
and the SRAM figures are only as good as the macro's Liberty and the limits'
addition.

Partition with the 1.0 GHz limits (cbc_bank-base)
-------------------------------------------------

.. table:: cbc_bank-base: the power check's figures (mW unless named), verdict PASS

   =========================  ========
   figure                        value
   =========================  ========
   power_mw                     16.127
   internal_power_mw             7.694
   switching_power_mw            1.159
   leakage_power_mw              0.274
   clock_power_mw                1.062
   sequential_power_mw           1.629
   combinational_power_mw        0.737
   macro_power_mw               12.699
   pad_power_mw                  0.000
   workload_ns                5382.500
   workload_energy_nj           86.805
   period_ns                     1.000
   sum of the instance table     9.127
   =========================  ========

* power:annotated pass: 100 % (at least 95), of 69849 pins
* power:total pass: 16.13 mW on the run test=workload, mode func, corner TT
* power:period/clk pass: the workload test=workload runs clk at 1 ns, and the mode func signs it off at 1 ns
* note: activity comes from a run without cell delays, so glitch power is left out
* note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
* 2 x fakeram_256x128: 3.500 mW added to each beyond the table (stated)
* clock buffers and clock gates: 1.062 mW, the sign-off's clock_power_mw 1.062 mW
* registers with the spare flops: 1.629 mW, the sign-off's sequential_power_mw 1.629 mW
* 40,615 instances in the table; clock buffers are the buffers and inverters that drive a USE CLOCK net of the DEF
* in the tables below, added is the power that the sign-off counts for a macro beyond the table, share is of power_mw and of cells is of the table's own sum

.. table:: cbc_bank-base by unit (mW)

   =============================================  ======  ========  =========  =======  =====  ======  =======  ==========
   unit                                            count  internal  switching  leakage  added   total  share %  of cells %
   =============================================  ======  ========  =========  =======  =====  ======  =======  ==========
   u_sram_even (even SRAM)                             1     2.696      0.026    0.129  3.500   6.350     39.4        31.2
   u_sram_odd (odd SRAM)                               1     2.696      0.024    0.129  3.500   6.349     39.4        31.2
   clock tree buffers                                433     0.491      0.535    0.002          1.028      6.4        11.3
   u_return_queue (return queue)                     705     0.380      0.043    0.002          0.425      2.6         4.7
   synthesized logic with no hierarchical name     6,686     0.142      0.269    0.001          0.413      2.6         4.5
   u_pending_write_buffer (pending-write buffer)   2,181     0.296      0.012    0.006          0.315      2.0         3.4
   g_port[*].u_queue (8 request queues)            1,032     0.302      0.002    0.003          0.306      1.9         3.4
   read pipeline (C5, C6)                            220     0.257      0.046    0.001          0.303      1.9         3.3
   input registers (C3)                              253     0.225      0.028    0.001          0.253      1.6         2.8
   hold buffers                                    3,030     0.099      0.041    0.000          0.141      0.9         1.5
   port buffers                                      440     0.039      0.091    0.000          0.130      0.8         1.4
   timing repair buffers (rebuffer)                  783     0.007      0.032    0.000          0.040      0.2         0.4
   spare cells                                       169     0.033      0.000    0.000          0.033      0.2         0.4
   credit outputs                                     10     0.014      0.001    0.000          0.015      0.1         0.2
   gates remapped by timing repair (remap)            82     0.006      0.008    0.000          0.013      0.1         0.1
   u_arbiter (slot arbiter)                            8     0.011      0.001    0.000          0.012      0.1         0.1
   tap, fill and decap cells                      24,581     0.000      0.000    0.000          0.000      0.0         0.0
   total                                          40,615     7.694      1.159    0.274  7.000  16.127    100.0       100.0
   =============================================  ======  ========  =========  =======  =====  ======  =======  ==========

.. table:: cbc_bank-base by cell class (mW)

   ===========================  ======  ========  =========  =======  =====  ======  =======  ==========
   class                         count  internal  switching  leakage  added   total  share %  of cells %
   ===========================  ======  ========  =========  =======  =====  ======  =======  ==========
   SRAMs                             2     5.392      0.050    0.258  7.000  12.699     78.7        62.4
   registers (flops, latches)    4,324     1.453      0.131    0.013          1.596      9.9        17.5
   clock buffers                   433     0.491      0.535    0.002          1.028      6.4        11.3
   repeaters                     5,704     0.156      0.260    0.001          0.417      2.6         4.6
   logic                         5,317     0.137      0.181    0.001          0.320      2.0         3.5
   clock gates (ICG)                85     0.032      0.002    0.000          0.034      0.2         0.4
   spare cells                     169     0.033      0.000    0.000          0.033      0.2         0.4
   physical (tap, fill, decap)  24,581     0.000      0.000    0.000          0.000      0.0         0.0
   total                        40,615     7.694      1.159    0.274  7.000  16.127    100.0       100.0
   ===========================  ======  ========  =========  =======  =====  ======  =======  ==========

.. table:: cbc_bank-base by Vt (mW)

   ==============  ======  ========  =========  =======  =====  ======  =======  ==========
   Vt               count  internal  switching  leakage  added   total  share %  of cells %
   ==============  ======  ========  =========  =======  =====  ======  =======  ==========
   macros (no Vt)       2     5.392      0.050    0.258  7.000  12.699     78.7        62.4
   LVT              5,158     1.981      0.677    0.015          2.673     16.6        29.3
   RVT             10,859     0.320      0.432    0.001          0.754      4.7         8.3
   SLVT                15     0.001      0.001    0.000          0.002      0.0         0.0
   physical cells  24,581     0.000      0.000    0.000          0.000      0.0         0.0
   total           40,615     7.694      1.159    0.274  7.000  16.127    100.0       100.0
   ==============  ======  ========  =========  =======  =====  ======  =======  ==========

Partition with the 1.1 GHz limits (cbc_bank_1100-base)
------------------------------------------------------

.. table:: cbc_bank_1100-base: the power check's figures (mW unless named), verdict PASS

   =========================  ========
   figure                        value
   =========================  ========
   power_mw                     17.703
   internal_power_mw             8.455
   switching_power_mw            1.274
   leakage_power_mw              0.274
   clock_power_mw                1.167
   sequential_power_mw           1.789
   combinational_power_mw        0.810
   macro_power_mw               13.937
   pad_power_mw                  0.000
   workload_ns                4898.075
   workload_energy_nj           86.709
   period_ns                     0.909
   sum of the instance table    10.003
   =========================  ========

* power:annotated pass: 100 % (at least 95), of 69849 pins
* power:total pass: 17.7 mW on the run test=workload, mode func, corner TT
* power:period/clk pass: the workload test=workload runs clk at 0.91 ns, and the mode func signs it off at 0.909 ns
* note: activity comes from a run without cell delays, so glitch power is left out
* note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
* 2 x fakeram_256x128: 3.850 mW added to each beyond the table (stated)
* clock buffers and clock gates: 1.167 mW, the sign-off's clock_power_mw 1.167 mW
* registers with the spare flops: 1.789 mW, the sign-off's sequential_power_mw 1.789 mW
* 40,615 instances in the table; clock buffers are the buffers and inverters that drive a USE CLOCK net of the DEF
* in the tables below, added is the power that the sign-off counts for a macro beyond the table, share is of power_mw and of cells is of the table's own sum

.. table:: cbc_bank_1100-base by unit (mW)

   =============================================  ======  ========  =========  =======  =====  ======  =======  ==========
   unit                                            count  internal  switching  leakage  added   total  share %  of cells %
   =============================================  ======  ========  =========  =======  =====  ======  =======  ==========
   u_sram_even (even SRAM)                             1     2.962      0.028    0.129  3.850   6.969     39.4        31.2
   u_sram_odd (odd SRAM)                               1     2.962      0.027    0.129  3.850   6.968     39.4        31.2
   clock tree buffers                                433     0.540      0.588    0.002          1.130      6.4        11.3
   u_return_queue (return queue)                     705     0.418      0.047    0.002          0.467      2.6         4.7
   synthesized logic with no hierarchical name     6,686     0.157      0.296    0.001          0.453      2.6         4.5
   u_pending_write_buffer (pending-write buffer)   2,181     0.325      0.013    0.006          0.345      2.0         3.5
   g_port[*].u_queue (8 request queues)            1,032     0.332      0.002    0.003          0.336      1.9         3.4
   read pipeline (C5, C6)                            220     0.282      0.051    0.001          0.333      1.9         3.3
   input registers (C3)                              253     0.247      0.031    0.001          0.278      1.6         2.8
   hold buffers                                    3,030     0.109      0.045    0.000          0.154      0.9         1.5
   port buffers                                      440     0.043      0.100    0.000          0.143      0.8         1.4
   timing repair buffers (rebuffer)                  783     0.008      0.036    0.000          0.044      0.2         0.4
   spare cells                                       169     0.036      0.000    0.000          0.036      0.2         0.4
   credit outputs                                     10     0.016      0.001    0.000          0.017      0.1         0.2
   gates remapped by timing repair (remap)            82     0.006      0.008    0.000          0.015      0.1         0.1
   u_arbiter (slot arbiter)                            8     0.012      0.001    0.000          0.014      0.1         0.1
   tap, fill and decap cells                      24,581     0.000      0.000    0.000          0.000      0.0         0.0
   total                                          40,615     8.455      1.274    0.274  7.700  17.703    100.0       100.0
   =============================================  ======  ========  =========  =======  =====  ======  =======  ==========

.. table:: cbc_bank_1100-base by cell class (mW)

   ===========================  ======  ========  =========  =======  =====  ======  =======  ==========
   class                         count  internal  switching  leakage  added   total  share %  of cells %
   ===========================  ======  ========  =========  =======  =====  ======  =======  ==========
   SRAMs                             2     5.925      0.055    0.258  7.700  13.937     78.7        62.4
   registers (flops, latches)    4,324     1.596      0.144    0.013          1.753      9.9        17.5
   clock buffers                   433     0.540      0.588    0.002          1.130      6.4        11.3
   repeaters                     5,704     0.171      0.286    0.001          0.458      2.6         4.6
   logic                         5,317     0.151      0.199    0.001          0.351      2.0         3.5
   clock gates (ICG)                85     0.036      0.002    0.000          0.038      0.2         0.4
   spare cells                     169     0.036      0.000    0.000          0.036      0.2         0.4
   physical (tap, fill, decap)  24,581     0.000      0.000    0.000          0.000      0.0         0.0
   total                        40,615     8.455      1.274    0.274  7.700  17.703    100.0       100.0
   ===========================  ======  ========  =========  =======  =====  ======  =======  ==========

.. table:: cbc_bank_1100-base by Vt (mW)

   ==============  ======  ========  =========  =======  =====  ======  =======  ==========
   Vt               count  internal  switching  leakage  added   total  share %  of cells %
   ==============  ======  ========  =========  =======  =====  ======  =======  ==========
   macros (no Vt)       2     5.925      0.055    0.258  7.700  13.937     78.7        62.4
   LVT              5,158     2.177      0.744    0.015          2.936     16.6        29.3
   RVT             10,859     0.351      0.475    0.001          0.828      4.7         8.3
   SLVT                15     0.001      0.001    0.000          0.002      0.0         0.0
   physical cells  24,581     0.000      0.000    0.000          0.000      0.0         0.0
   total           40,615     8.455      1.274    0.274  7.700  17.703    100.0       100.0
   ==============  ======  ========  =========  =======  =====  ======  =======  ==========

Top with the 1.0 GHz limits (henna_cbc-eco2)
--------------------------------------------

.. table:: henna_cbc-eco2: the power check's figures (mW unless named), verdict PASS

   =========================  ========
   figure                        value
   =========================  ========
   power_mw                    172.277
   internal_power_mw            16.129
   switching_power_mw           14.273
   leakage_power_mw              0.252
   clock_power_mw                3.666
   sequential_power_mw           7.974
   combinational_power_mw       19.015
   macro_power_mw              141.622
   pad_power_mw                  0.000
   workload_ns                5382.500
   workload_energy_nj          927.280
   period_ns                     1.000
   sum of the instance table    30.655
   =========================  ========

* power:annotated pass: 100 % (at least 95), of 227462 pins
* power:total pass: 172.3 mW on the run test=workload, mode func, corner TT
* power:period/clk pass: the workload test=workload runs clk at 1 ns, and the mode func signs it off at 1 ns
* note: activity comes from a run without cell delays, so glitch power is left out
* note: each cbc_bank counts with the 17.7 mW of its own run
* 8 x cbc_bank: 17.703 mW added to each beyond the table (stated)
* clock buffers and clock gates: 3.666 mW, the sign-off's clock_power_mw 3.666 mW
* registers with the spare flops: 7.974 mW, the sign-off's sequential_power_mw 7.974 mW
* 201,683 instances in the table; clock buffers are the buffers and inverters that drive a USE CLOCK net of the DEF
* in the tables below, added is the power that the sign-off counts for a macro beyond the table, share is of power_mw and of cells is of the table's own sum

.. table:: henna_cbc-eco2 by unit (mW)

   ===========================================  =======  ========  =========  =======  =======  =======  =======  ==========
   unit                                           count  internal  switching  leakage    added    total  share %  of cells %
   ===========================================  =======  ========  =========  =======  =======  =======  =======  ==========
   partitions (cbc_bank)                              8     0.000      0.000    0.000  141.622  141.622     82.2         0.0
   timing repair buffers (rebuffer)              10,401     3.790      7.458    0.139            11.387      6.6        37.1
   clock tree buffers                             1,207     1.513      2.093    0.003             3.609      2.1        11.8
   synthesized logic with no hierarchical name   17,787     1.150      2.114    0.048             3.312      1.9        10.8
   hold buffers                                  21,522     1.827      0.728    0.002             2.557      1.5         8.3
   gen_skid[*].u_skid (8 return skids)            5,664     1.973      0.195    0.016             2.184      1.3         7.1
   slew repair buffers (load_slew)                  984     0.514      0.942    0.016             1.472      0.9         4.8
   u_request (request path)                       1,040     1.181      0.161    0.003             1.344      0.8         4.4
   gen_port[*].u_select (8 return selects)        1,104     1.036      0.240    0.003             1.280      0.7         4.2
   u_fill_fifo (fill FIFO)                        1,624     0.704      0.044    0.005             0.753      0.4         2.5
   u_fill_dispatch (fill dispatch)                1,160     0.663      0.062    0.003             0.729      0.4         2.4
   u_pages (page tracker)                           514     0.656      0.018    0.001             0.675      0.4         2.2
   u_credits (request credits)                      328     0.446      0.029    0.001             0.476      0.3         1.6
   u_command_queue (command queue)                  723     0.163      0.000    0.002             0.165      0.1         0.5
   gates remapped by timing repair (remap)          903     0.057      0.092    0.008             0.157      0.1         0.5
   spare cells                                      598     0.116      0.000    0.001             0.117      0.1         0.4
   u_return_arbiter (return arbiter)                 64     0.086      0.009    0.000             0.095      0.1         0.3
   wire length repair buffers (max_length)          110     0.031      0.057    0.001             0.089      0.1         0.3
   u_streamer (prefetch streamer)                    66     0.082      0.003    0.000             0.085      0.0         0.3
   u_rename (rename table)                           64     0.077      0.000    0.000             0.078      0.0         0.3
   port buffers                                     116     0.016      0.023    0.000             0.039      0.0         0.1
   u_draws (draw table)                              24     0.028      0.000    0.000             0.028      0.0         0.1
   scan lockup latches                               16     0.011      0.004    0.000             0.015      0.0         0.0
   u_reset (reset control)                            6     0.008      0.000    0.000             0.008      0.0         0.0
   tap, fill and decap cells                    135,650     0.000      0.000    0.000             0.000      0.0         0.0
   total                                        201,683    16.129     14.273    0.252  141.622  172.277    100.0       100.0
   ===========================================  =======  ========  =========  =======  =======  =======  =======  ==========

.. table:: henna_cbc-eco2 by cell class (mW)

   ===========================  =======  ========  =========  =======  =======  =======  =======  ==========
   class                          count  internal  switching  leakage    added    total  share %  of cells %
   ===========================  =======  ========  =========  =======  =======  =======  =======  ==========
   partitions                         8     0.000      0.000    0.000  141.622  141.622     82.2         0.0
   repeaters                     38,255     6.276      9.775    0.162            16.214      9.4        52.9
   registers (flops, latches)    12,331     7.069      0.754    0.035             7.858      4.6        25.6
   clock buffers                  1,207     1.513      2.093    0.003             3.609      2.1        11.8
   logic                         13,568     1.109      1.639    0.051             2.799      1.6         9.1
   spare cells                      598     0.116      0.000    0.001             0.117      0.1         0.4
   clock gates (ICG)                 66     0.045      0.012    0.000             0.057      0.0         0.2
   physical (tap, fill, decap)  135,650     0.000      0.000    0.000             0.000      0.0         0.0
   total                        201,683    16.129     14.273    0.252  141.622  172.277    100.0       100.0
   ===========================  =======  ========  =========  =======  =======  =======  =======  ==========

.. table:: henna_cbc-eco2 by Vt (mW)

   ==============  =======  ========  =========  =======  =======  =======  =======  ==========
   Vt                count  internal  switching  leakage    added    total  share %  of cells %
   ==============  =======  ========  =========  =======  =======  =======  =======  ==========
   macros (no Vt)        8     0.000      0.000    0.000  141.622  141.622     82.2         0.0
   LVT              21,250    10.351      5.617    0.052            16.020      9.3        52.3
   SLVT              9,217     2.889      5.786    0.197             8.872      5.2        28.9
   RVT              35,558     2.889      2.870    0.004             5.763      3.3        18.8
   physical cells  135,650     0.000      0.000    0.000             0.000      0.0         0.0
   total           201,683    16.129     14.273    0.252  141.622  172.277    100.0       100.0
   ==============  =======  ========  =========  =======  =======  =======  =======  ==========

Top with the 1.1 GHz limits (henna_cbc_1100-eco2)
-------------------------------------------------

.. table:: henna_cbc_1100-eco2: the power check's figures (mW unless named), verdict PASS

   =========================  ========
   figure                        value
   =========================  ========
   power_mw                    175.284
   internal_power_mw            17.725
   switching_power_mw           15.685
   leakage_power_mw              0.252
   clock_power_mw                4.029
   sequential_power_mw           8.759
   combinational_power_mw       20.874
   macro_power_mw              141.622
   pad_power_mw                  0.000
   workload_ns                4898.075
   workload_energy_nj          858.553
   period_ns                     0.909
   sum of the instance table    33.662
   =========================  ========

* power:annotated pass: 100 % (at least 95), of 227462 pins
* power:total pass: 175.3 mW on the run test=workload, mode func, corner TT
* power:period/clk pass: the workload test=workload runs clk at 0.91 ns, and the mode func signs it off at 0.909 ns
* note: activity comes from a run without cell delays, so glitch power is left out
* note: each cbc_bank counts with the 17.7 mW of its own run
* 8 x cbc_bank: 17.703 mW added to each beyond the table (stated)
* clock buffers and clock gates: 4.029 mW, the sign-off's clock_power_mw 4.029 mW
* registers with the spare flops: 8.759 mW, the sign-off's sequential_power_mw 8.759 mW
* 201,683 instances in the table; clock buffers are the buffers and inverters that drive a USE CLOCK net of the DEF
* in the tables below, added is the power that the sign-off counts for a macro beyond the table, share is of power_mw and of cells is of the table's own sum

.. table:: henna_cbc_1100-eco2 by unit (mW)

   ===========================================  =======  ========  =========  =======  =======  =======  =======  ==========
   unit                                           count  internal  switching  leakage    added    total  share %  of cells %
   ===========================================  =======  ========  =========  =======  =======  =======  =======  ==========
   partitions (cbc_bank)                              8     0.000      0.000    0.000  141.622  141.622     80.8         0.0
   timing repair buffers (rebuffer)              10,401     4.164      8.196    0.139            12.499      7.1        37.1
   clock tree buffers                             1,207     1.663      2.299    0.003             3.966      2.3        11.8
   synthesized logic with no hierarchical name   17,787     1.264      2.324    0.048             3.635      2.1        10.8
   hold buffers                                  21,522     2.008      0.800    0.002             2.810      1.6         8.3
   gen_skid[*].u_skid (8 return skids)            5,664     2.168      0.214    0.016             2.398      1.4         7.1
   slew repair buffers (load_slew)                  984     0.565      1.036    0.016             1.617      0.9         4.8
   u_request (request path)                       1,040     1.297      0.177    0.003             1.477      0.8         4.4
   gen_port[*].u_select (8 return selects)        1,104     1.139      0.264    0.003             1.406      0.8         4.2
   u_fill_fifo (fill FIFO)                        1,624     0.774      0.049    0.005             0.827      0.5         2.5
   u_fill_dispatch (fill dispatch)                1,160     0.729      0.069    0.003             0.801      0.5         2.4
   u_pages (page tracker)                           514     0.721      0.020    0.001             0.742      0.4         2.2
   u_credits (request credits)                      328     0.490      0.032    0.001             0.523      0.3         1.6
   u_command_queue (command queue)                  723     0.179      0.000    0.002             0.181      0.1         0.5
   gates remapped by timing repair (remap)          903     0.063      0.101    0.008             0.172      0.1         0.5
   spare cells                                      598     0.127      0.001    0.001             0.129      0.1         0.4
   u_return_arbiter (return arbiter)                 64     0.094      0.009    0.000             0.104      0.1         0.3
   wire length repair buffers (max_length)          110     0.035      0.062    0.001             0.097      0.1         0.3
   u_streamer (prefetch streamer)                    66     0.090      0.003    0.000             0.094      0.1         0.3
   u_rename (rename table)                           64     0.085      0.000    0.000             0.085      0.0         0.3
   port buffers                                     116     0.018      0.025    0.000             0.043      0.0         0.1
   u_draws (draw table)                              24     0.031      0.000    0.000             0.031      0.0         0.1
   scan lockup latches                               16     0.013      0.004    0.000             0.017      0.0         0.0
   u_reset (reset control)                            6     0.008      0.000    0.000             0.008      0.0         0.0
   tap, fill and decap cells                    135,650     0.000      0.000    0.000             0.000      0.0         0.0
   total                                        201,683    17.725     15.685    0.252  141.622  175.284    100.0       100.0
   ===========================================  =======  ========  =========  =======  =======  =======  =======  ==========

.. table:: henna_cbc_1100-eco2 by cell class (mW)

   ===========================  =======  ========  =========  =======  =======  =======  =======  ==========
   class                          count  internal  switching  leakage    added    total  share %  of cells %
   ===========================  =======  ========  =========  =======  =======  =======  =======  ==========
   partitions                         8     0.000      0.000    0.000  141.622  141.622     80.8         0.0
   repeaters                     38,255     6.897     10.742    0.162            17.801     10.2        52.9
   registers (flops, latches)    12,331     7.769      0.828    0.035             8.632      4.9        25.6
   clock buffers                  1,207     1.663      2.299    0.003             3.966      2.3        11.8
   logic                         13,568     1.219      1.801    0.051             3.071      1.8         9.1
   spare cells                      598     0.127      0.001    0.001             0.129      0.1         0.4
   clock gates (ICG)                 66     0.050      0.013    0.000             0.063      0.0         0.2
   physical (tap, fill, decap)  135,650     0.000      0.000    0.000             0.000      0.0         0.0
   total                        201,683    17.725     15.685    0.252  141.622  175.284    100.0       100.0
   ===========================  =======  ========  =========  =======  =======  =======  =======  ==========

.. table:: henna_cbc_1100-eco2 by Vt (mW)

   ==============  =======  ========  =========  =======  =======  =======  =======  ==========
   Vt                count  internal  switching  leakage    added    total  share %  of cells %
   ==============  =======  ========  =========  =======  =======  =======  =======  ==========
   macros (no Vt)        8     0.000      0.000    0.000  141.622  141.622     80.8         0.0
   LVT              21,250    11.375      6.173    0.052            17.599     10.0        52.3
   SLVT              9,217     3.175      6.358    0.197             9.730      5.6        28.9
   RVT              35,558     3.174      3.154    0.004             6.332      3.6        18.8
   physical cells  135,650     0.000      0.000    0.000             0.000      0.0         0.0
   total           201,683    17.725     15.685    0.252  141.622  175.284    100.0       100.0
   ==============  =======  ========  =========  =======  =======  =======  =======  ==========
