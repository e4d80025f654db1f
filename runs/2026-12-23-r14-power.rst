Where the power goes in release 1.4, at each bin
=================================================

Release 1.4 is one layout at 909 ps, signed off with the 1.0 and 1.1 GHz
limits. This record keeps its power breakdown as a committed source, so that
release 1.5 can be compared with it by unit and by cell class at each bin
(``make power-compare-r15``), and adds release 1.4 measured with the 1.2 GHz
limits, from which the 1.2 GHz bin's power ceiling was checked.

The 1.0 and 1.1 GHz sections at the end come from the four whole sign-offs of
release 1.4's release run of 08d63b6 (``cbc_bank``, ``cbc_bank_1100``,
``henna_cbc`` and ``henna_cbc_1100``, SIGNOFF PASS). They are the output of
``scripts/power_breakdown.py``, copied unchanged, and were made with::

  make power-breakdown-r14 R14_BUILD=BUILD

where BUILD is that run's build folder. Nothing was run again for them, and
they are the same, byte for byte, as the tables that the release run wrote
itself.

Release 1.4 with the 1.2 GHz limits
-----------------------------------

The 1.2 GHz sections come from the power check alone of ``cbc_bank_1200`` and
``henna_cbc_1200`` on release 1.4's final databases and views, made with::

  make power-r14-1200 R14_BUILD=BUILD

which runs ``signoff run signoff/cbc_bank_1200.toml --only power`` and the
top's with ``-D`` entries that point the configurations at release 1.4's
build, then the two breakdowns. Each run took 5 to 7 minutes on 3 cores, and
an earlier run of the same two checks on 4 cores gave the same figures to the
last digit. The workload runs ``clk`` at 0.834 ns against the bin's 0.833 ns, and the
partition's run adds 4.21 mW to each SRAM.

Neither run is a sign-off (verdict PARTIAL). Because the power check ran
alone, the top's ``levels`` check did not run, so the top counts its
partitions at nothing: its ``power_mw`` of 32.73 mW is its own power alone,
and its tables show the eight partitions at 0 mW. A top run that counts them
at the partition's figure needs a whole partition run that passes, which
release 1.4 does not have with the 1.2 GHz limits. The comparison of the tops
is therefore made on their own power, with the partitions' rows left out.

Block power against the ceilings
--------------------------------

The block's power is the eight partitions at their own bin's figure plus the
top's own power, summed by ``scripts/check_targets.py`` over the instances
outside ``u_bank0`` to ``u_bank7``. The first two rows are from ``make
check-block-power-r14`` (the plan's 126.8 and 139.2 mW, within 0.1 mW), the
third from the same script on the two power checks above.

.. table:: Release 1.4's block power at each bin (mW)

   ===  ======  =========  ==========  ======  =======
   bin  period  partition  top's own   block   ceiling
   ===  ======  =========  ==========  ======  =======
   1.0  1000    12.439     27.312      126.82  133.2
   1.1  909     13.650     30.005      139.20  146.2
   1.2  833     14.887     32.732      151.83  159.5
   ===  ======  =========  ==========  ======  =======

::

  PASS block power at 1000 ps: 8 x 12.44 mW (cbc_bank) + 27.31 mW of the top's own over 210,415 instances in BUILD/signoff/henna_cbc/power/instances.tsv = 126.82 mW; the top's sign-off counts each partition at 13.65 mW (126.8 mW expected, within 0.1 mW)
  PASS block power at 909 ps: 8 x 13.65 mW (cbc_bank_1100) + 30.00 mW of the top's own over 210,415 instances in BUILD/signoff/henna_cbc_1100/power/instances.tsv = 139.20 mW; the top's sign-off counts each partition at 13.65 mW (139.2 mW expected, within 0.1 mW)
  PASS block power at 833 ps: 8 x 14.89 mW (cbc_bank_1200) + 32.73 mW of the top's own over 210,415 instances in build/power/r14/signoff-1200/henna_cbc_1200/power/instances.tsv = 151.83 mW (at most 159.5 mW)

Both of release 1.4's tops count each partition at 13.65 mW, the 1.1 GHz
partition's figure, also under the 1.0 GHz limits. That is why the block power
is summed from the partition runs and the top's own instances, and not taken
from the top's ``power_mw``.

Dynamic power scales with the clock. From 1000 to 833 ps the partition grows
by 1.197 times and the top's own power by 1.198 times, against 1.200 for the
clock, and leakage stays at 0.274 and 0.078 mW. Release 1.4's layout would
therefore meet the 1.2 GHz ceiling with 7.7 mW to spare, which is what the
833 ps layout has for SLVT cells and repair before the ceiling binds.

What was not done
-----------------

Release 1.4 was not timed, checked for drop or signed off at 833 ps here, and
its 1.2 GHz top was not run with the partitions counted. Every figure comes
from the sign-off's workload at the typical corner, without glitches, and the
SRAM figures are only as good as the macro's Liberty and the limits' addition,
so they are estimates.

Partition with the 1.0 GHz limits (cbc_bank)
--------------------------------------------

.. table:: cbc_bank: the power check's figures (mW unless named), verdict PASS

   =========================  ========
   figure                        value
   =========================  ========
   power_mw                     12.439
   internal_power_mw             4.083
   switching_power_mw            1.082
   leakage_power_mw              0.274
   clock_power_mw                0.783
   sequential_power_mw           1.642
   combinational_power_mw        0.748
   macro_power_mw                9.266
   pad_power_mw                  0.000
   workload_ns                5382.500
   workload_energy_nj           66.951
   period_ns                     1.000
   sum of the instance table     5.439
   =========================  ========

* power:annotated pass: 100 % (at least 95), of 69917 pins
* power:total pass: 12.44 mW on the run test=workload, mode func, corner TT
* power:period/clk pass: the workload test=workload runs clk at 1 ns, and the mode func signs it off at 1 ns
* note: activity comes from a run without cell delays, so glitch power is left out
* note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
* 2 x fakeram_256x128: 3.500 mW added to each beyond the table (stated)
* clock buffers and clock gates: 0.783 mW, the sign-off's clock_power_mw 0.783 mW
* registers with the spare flops: 1.642 mW, the sign-off's sequential_power_mw 1.642 mW
* 40,462 instances in the table; clock buffers are the buffers and inverters that drive a USE CLOCK net of the DEF
* in the tables below, added is the power that the sign-off counts for a macro beyond the table, share is of power_mw and of cells is of the table's own sum

.. table:: cbc_bank by unit (mW)

   =============================================  ======  ========  =========  =======  =====  ======  =======  ==========
   unit                                            count  internal  switching  leakage  added   total  share %  of cells %
   =============================================  ======  ========  =========  =======  =====  ======  =======  ==========
   u_sram_even (even SRAM)                             2     1.123      0.022    0.129  3.500   4.773     38.4        23.4
   u_sram_odd (odd SRAM)                               2     0.858      0.018    0.129  3.500   4.505     36.2        18.5
   clock tree buffers                                319     0.272      0.464    0.001          0.737      5.9        13.6
   u_return_queue (return queue)                     705     0.381      0.044    0.002          0.427      3.4         7.8
   synthesized logic with no hierarchical name     6,773     0.143      0.275    0.001          0.419      3.4         7.7
   u_pending_write_buffer (pending-write buffer)   2,181     0.296      0.012    0.006          0.315      2.5         5.8
   g_port[*].u_queue (8 request queues)            1,032     0.302      0.002    0.003          0.307      2.5         5.6
   read pipeline (C5, C6)                            220     0.254      0.048    0.001          0.302      2.4         5.6
   input registers (C3)                              253     0.225      0.025    0.001          0.251      2.0         4.6
   hold buffers                                    3,003     0.104      0.041    0.000          0.145      1.2         2.7
   port buffers                                      440     0.041      0.094    0.000          0.134      1.1         2.5
   timing repair buffers (rebuffer)                  754     0.007      0.034    0.000          0.042      0.3         0.8
   spare cells                                       169     0.033      0.000    0.000          0.033      0.3         0.6
   credit outputs                                     10     0.014      0.001    0.000          0.015      0.1         0.3
   g_sram_clock[*]                                    10     0.013      0.000    0.000          0.013      0.1         0.2
   u_arbiter (slot arbiter)                            8     0.011      0.001    0.000          0.012      0.1         0.2
   gates remapped by timing repair (remap)            68     0.006      0.001    0.000          0.007      0.1         0.1
   tap, fill and decap cells                      24,513     0.000      0.000    0.000          0.000      0.0         0.0
   total                                          40,462     4.083      1.082    0.274  7.000  12.439    100.0       100.0
   =============================================  ======  ========  =========  =======  =====  ======  =======  ==========

.. table:: cbc_bank by cell class (mW)

   ===========================  ======  ========  =========  =======  =====  ======  =======  ==========
   class                         count  internal  switching  leakage  added   total  share %  of cells %
   ===========================  ======  ========  =========  =======  =====  ======  =======  ==========
   SRAMs                             2     1.979      0.030    0.258  7.000   9.266     74.5        41.7
   registers (flops, latches)    4,334     1.464      0.132    0.013          1.609     12.9        29.6
   clock buffers                   319     0.272      0.464    0.001          0.737      5.9        13.6
   repeaters                     5,674     0.163      0.266    0.001          0.429      3.5         7.9
   logic                         5,364     0.138      0.179    0.001          0.318      2.6         5.8
   clock gates (ICG)                87     0.035      0.011    0.000          0.046      0.4         0.8
   spare cells                     169     0.033      0.000    0.000          0.033      0.3         0.6
   physical (tap, fill, decap)  24,513     0.000      0.000    0.000          0.000      0.0         0.0
   total                        40,462     4.083      1.082    0.274  7.000  12.439    100.0       100.0
   ===========================  ======  ========  =========  =======  =====  ======  =======  ==========

.. table:: cbc_bank by Vt (mW)

   ==============  ======  ========  =========  =======  =====  ======  =======  ==========
   Vt               count  internal  switching  leakage  added   total  share %  of cells %
   ==============  ======  ========  =========  =======  =====  ======  =======  ==========
   macros (no Vt)       2     1.979      0.030    0.258  7.000   9.266     74.5        41.7
   LVT              4,976     1.774      0.614    0.014          2.403     19.3        44.2
   RVT             10,966     0.330      0.438    0.001          0.769      6.2        14.1
   SLVT                 5     0.000      0.000    0.000          0.001      0.0         0.0
   physical cells  24,513     0.000      0.000    0.000          0.000      0.0         0.0
   total           40,462     4.083      1.082    0.274  7.000  12.439    100.0       100.0
   ==============  ======  ========  =========  =======  =====  ======  =======  ==========

Partition with the 1.1 GHz limits (cbc_bank_1100)
-------------------------------------------------

.. table:: cbc_bank_1100: the power check's figures (mW unless named), verdict PASS

   =========================  ========
   figure                        value
   =========================  ========
   power_mw                     13.650
   internal_power_mw             4.487
   switching_power_mw            1.189
   leakage_power_mw              0.274
   clock_power_mw                0.861
   sequential_power_mw           1.803
   combinational_power_mw        0.821
   macro_power_mw               10.165
   pad_power_mw                  0.000
   workload_ns                4898.075
   workload_energy_nj           66.857
   period_ns                     0.909
   sum of the instance table     5.950
   =========================  ========

* power:annotated pass: 100 % (at least 95), of 69917 pins
* power:total pass: 13.65 mW on the run test=workload, mode func, corner TT
* power:period/clk pass: the workload test=workload runs clk at 0.91 ns, and the mode func signs it off at 0.909 ns
* note: activity comes from a run without cell delays, so glitch power is left out
* note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
* 2 x fakeram_256x128: 3.850 mW added to each beyond the table (stated)
* clock buffers and clock gates: 0.861 mW, the sign-off's clock_power_mw 0.861 mW
* registers with the spare flops: 1.803 mW, the sign-off's sequential_power_mw 1.803 mW
* 40,462 instances in the table; clock buffers are the buffers and inverters that drive a USE CLOCK net of the DEF
* in the tables below, added is the power that the sign-off counts for a macro beyond the table, share is of power_mw and of cells is of the table's own sum

.. table:: cbc_bank_1100 by unit (mW)

   =============================================  ======  ========  =========  =======  =====  ======  =======  ==========
   unit                                            count  internal  switching  leakage  added   total  share %  of cells %
   =============================================  ======  ========  =========  =======  =====  ======  =======  ==========
   u_sram_even (even SRAM)                             2     1.234      0.024    0.129  3.850   5.236     38.4        23.3
   u_sram_odd (odd SRAM)                               2     0.943      0.019    0.129  3.850   4.942     36.2        18.3
   clock tree buffers                                319     0.299      0.510    0.001          0.810      5.9        13.6
   u_return_queue (return queue)                     705     0.418      0.049    0.002          0.469      3.4         7.9
   synthesized logic with no hierarchical name     6,773     0.158      0.302    0.001          0.461      3.4         7.7
   u_pending_write_buffer (pending-write buffer)   2,181     0.325      0.014    0.006          0.345      2.5         5.8
   g_port[*].u_queue (8 request queues)            1,032     0.332      0.002    0.003          0.337      2.5         5.7
   read pipeline (C5, C6)                            220     0.279      0.052    0.001          0.332      2.4         5.6
   input registers (C3)                              253     0.247      0.028    0.001          0.276      2.0         4.6
   hold buffers                                    3,003     0.114      0.045    0.000          0.159      1.2         2.7
   port buffers                                      440     0.045      0.103    0.000          0.148      1.1         2.5
   timing repair buffers (rebuffer)                  754     0.008      0.037    0.000          0.046      0.3         0.8
   spare cells                                       169     0.036      0.000    0.000          0.036      0.3         0.6
   credit outputs                                     10     0.016      0.001    0.000          0.017      0.1         0.3
   g_sram_clock[*]                                    10     0.014      0.000    0.000          0.015      0.1         0.2
   u_arbiter (slot arbiter)                            8     0.012      0.001    0.000          0.014      0.1         0.2
   gates remapped by timing repair (remap)            68     0.006      0.002    0.000          0.008      0.1         0.1
   tap, fill and decap cells                      24,513     0.000      0.000    0.000          0.000      0.0         0.0
   total                                          40,462     4.487      1.189    0.274  7.700  13.650    100.0       100.0
   =============================================  ======  ========  =========  =======  =====  ======  =======  ==========

.. table:: cbc_bank_1100 by cell class (mW)

   ===========================  ======  ========  =========  =======  =====  ======  =======  ==========
   class                         count  internal  switching  leakage  added   total  share %  of cells %
   ===========================  ======  ========  =========  =======  =====  ======  =======  ==========
   SRAMs                             2     2.174      0.033    0.258  7.700  10.165     74.5        41.4
   registers (flops, latches)    4,334     1.609      0.145    0.013          1.767     12.9        29.7
   clock buffers                   319     0.299      0.510    0.001          0.810      5.9        13.6
   repeaters                     5,674     0.179      0.292    0.001          0.472      3.5         7.9
   logic                         5,364     0.152      0.197    0.001          0.349      2.6         5.9
   clock gates (ICG)                87     0.038      0.012    0.000          0.051      0.4         0.9
   spare cells                     169     0.036      0.000    0.000          0.036      0.3         0.6
   physical (tap, fill, decap)  24,513     0.000      0.000    0.000          0.000      0.0         0.0
   total                        40,462     4.487      1.189    0.274  7.700  13.650    100.0       100.0
   ===========================  ======  ========  =========  =======  =====  ======  =======  ==========

.. table:: cbc_bank_1100 by Vt (mW)

   ==============  ======  ========  =========  =======  =====  ======  =======  ==========
   Vt               count  internal  switching  leakage  added   total  share %  of cells %
   ==============  ======  ========  =========  =======  =====  ======  =======  ==========
   macros (no Vt)       2     2.174      0.033    0.258  7.700  10.165     74.5        41.4
   LVT              4,976     1.949      0.675    0.014          2.639     19.3        44.4
   RVT             10,966     0.363      0.481    0.001          0.845      6.2        14.2
   SLVT                 5     0.000      0.000    0.000          0.001      0.0         0.0
   physical cells  24,513     0.000      0.000    0.000          0.000      0.0         0.0
   total           40,462     4.487      1.189    0.274  7.700  13.650    100.0       100.0
   ==============  ======  ========  =========  =======  =====  ======  =======  ==========

Partition with the 1.2 GHz limits (cbc_bank_1200, power check alone)
--------------------------------------------------------------------

.. table:: cbc_bank_1200: the power check's figures (mW unless named), verdict PARTIAL

   =========================  =========
   figure                         value
   =========================  =========
   power_mw                      14.887
   internal_power_mw              4.896
   switching_power_mw             1.297
   leakage_power_mw               0.274
   clock_power_mw                 0.939
   sequential_power_mw            1.966
   combinational_power_mw         0.896
   macro_power_mw                11.086
   pad_power_mw                   0.000
   workload_ns                 4489.005
   workload_energy_nj            66.827
   period_ns                  not given
   sum of the instance table      6.467
   =========================  =========

* power:annotated pass: 100 % (at least 95), of 69917 pins
* power:total pass: 14.89 mW on the run test=workload, mode func, corner TT
* power:period/clk pass: the workload test=workload runs clk at 0.834 ns, and the mode func signs it off at 0.833 ns
* note: activity comes from a run without cell delays, so glitch power is left out
* note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
* 2 x fakeram_256x128: 4.210 mW added to each beyond the table (stated)
* clock buffers and clock gates: 0.939 mW, the sign-off's clock_power_mw 0.939 mW
* registers with the spare flops: 1.966 mW, the sign-off's sequential_power_mw 1.966 mW
* 40,462 instances in the table; clock buffers are the buffers and inverters that drive a USE CLOCK net of the DEF
* in the tables below, added is the power that the sign-off counts for a macro beyond the table, share is of power_mw and of cells is of the table's own sum

.. table:: cbc_bank_1200 by unit (mW)

   =============================================  ======  ========  =========  =======  =====  ======  =======  ==========
   unit                                            count  internal  switching  leakage  added   total  share %  of cells %
   =============================================  ======  ========  =========  =======  =====  ======  =======  ==========
   u_sram_even (even SRAM)                             2     1.346      0.026    0.129  4.210   5.711     38.4        23.2
   u_sram_odd (odd SRAM)                               2     1.029      0.021    0.129  4.210   5.389     36.2        18.2
   clock tree buffers                                319     0.326      0.556    0.001          0.884      5.9        13.7
   u_return_queue (return queue)                     705     0.456      0.053    0.002          0.511      3.4         7.9
   synthesized logic with no hierarchical name     6,773     0.172      0.330    0.001          0.503      3.4         7.8
   u_pending_write_buffer (pending-write buffer)   2,181     0.355      0.015    0.006          0.376      2.5         5.8
   g_port[*].u_queue (8 request queues)            1,032     0.363      0.002    0.003          0.367      2.5         5.7
   read pipeline (C5, C6)                            220     0.305      0.057    0.001          0.362      2.4         5.6
   input registers (C3)                              253     0.270      0.030    0.001          0.301      2.0         4.6
   hold buffers                                    3,003     0.124      0.049    0.000          0.173      1.2         2.7
   port buffers                                      440     0.049      0.112    0.000          0.161      1.1         2.5
   timing repair buffers (rebuffer)                  754     0.009      0.041    0.000          0.050      0.3         0.8
   spare cells                                       169     0.039      0.000    0.000          0.039      0.3         0.6
   credit outputs                                     10     0.017      0.001    0.000          0.018      0.1         0.3
   g_sram_clock[*]                                    10     0.016      0.000    0.000          0.016      0.1         0.2
   u_arbiter (slot arbiter)                            8     0.013      0.001    0.000          0.015      0.1         0.2
   gates remapped by timing repair (remap)            68     0.007      0.002    0.000          0.009      0.1         0.1
   tap, fill and decap cells                      24,513     0.000      0.000    0.000          0.000      0.0         0.0
   total                                          40,462     4.896      1.297    0.274  8.420  14.887    100.0       100.0
   =============================================  ======  ========  =========  =======  =====  ======  =======  ==========

.. table:: cbc_bank_1200 by cell class (mW)

   ===========================  ======  ========  =========  =======  =====  ======  =======  ==========
   class                         count  internal  switching  leakage  added   total  share %  of cells %
   ===========================  ======  ========  =========  =======  =====  ======  =======  ==========
   SRAMs                             2     2.373      0.036    0.258  8.420  11.086     74.5        41.2
   registers (flops, latches)    4,334     1.755      0.159    0.013          1.927     12.9        29.8
   clock buffers                   319     0.326      0.556    0.001          0.884      5.9        13.7
   repeaters                     5,674     0.195      0.319    0.001          0.515      3.5         8.0
   logic                         5,364     0.166      0.215    0.001          0.381      2.6         5.9
   clock gates (ICG)                87     0.042      0.014    0.000          0.055      0.4         0.9
   spare cells                     169     0.039      0.000    0.000          0.039      0.3         0.6
   physical (tap, fill, decap)  24,513     0.000      0.000    0.000          0.000      0.0         0.0
   total                        40,462     4.896      1.297    0.274  8.420  14.887    100.0       100.0
   ===========================  ======  ========  =========  =======  =====  ======  =======  ==========

.. table:: cbc_bank_1200 by Vt (mW)

   ==============  ======  ========  =========  =======  =====  ======  =======  ==========
   Vt               count  internal  switching  leakage  added   total  share %  of cells %
   ==============  ======  ========  =========  =======  =====  ======  =======  ==========
   macros (no Vt)       2     2.373      0.036    0.258  8.420  11.086     74.5        41.2
   LVT              4,976     2.127      0.737    0.014          2.878     19.3        44.5
   RVT             10,966     0.396      0.525    0.001          0.922      6.2        14.3
   SLVT                 5     0.000      0.000    0.000          0.001      0.0         0.0
   physical cells  24,513     0.000      0.000    0.000          0.000      0.0         0.0
   total           40,462     4.896      1.297    0.274  8.420  14.887    100.0       100.0
   ==============  ======  ========  =========  =======  =====  ======  =======  ==========

Top with the 1.0 GHz limits (henna_cbc)
---------------------------------------

.. table:: henna_cbc: the power check's figures (mW unless named), verdict PASS

   =========================  ========
   figure                        value
   =========================  ========
   power_mw                    136.508
   internal_power_mw            13.539
   switching_power_mw           13.694
   leakage_power_mw              0.078
   clock_power_mw                3.480
   sequential_power_mw           7.975
   combinational_power_mw       15.856
   macro_power_mw              109.196
   pad_power_mw                  0.000
   workload_ns                5382.500
   workload_energy_nj          734.753
   period_ns                     1.000
   sum of the instance table    27.311
   =========================  ========

* power:annotated pass: 100 % (at least 95), of 228205 pins
* power:total pass: 136.5 mW on the run test=workload, mode func, corner TT
* power:period/clk pass: the workload test=workload runs clk at 1 ns, and the mode func signs it off at 1 ns
* note: activity comes from a run without cell delays, so glitch power is left out
* note: each cbc_bank counts with the 13.65 mW of its own run
* 8 x cbc_bank: 13.650 mW added to each beyond the table (stated)
* clock buffers and clock gates: 3.480 mW, the sign-off's clock_power_mw 3.480 mW
* registers with the spare flops: 7.975 mW, the sign-off's sequential_power_mw 7.975 mW
* 210,423 instances in the table; clock buffers are the buffers and inverters that drive a USE CLOCK net of the DEF
* in the tables below, added is the power that the sign-off counts for a macro beyond the table, share is of power_mw and of cells is of the table's own sum

.. table:: henna_cbc by unit (mW)

   ===========================================  =======  ========  =========  =======  =======  =======  =======  ==========
   unit                                           count  internal  switching  leakage    added    total  share %  of cells %
   ===========================================  =======  ========  =========  =======  =======  =======  =======  ==========
   partitions (cbc_bank)                              8     0.000      0.000    0.000  109.196  109.196     80.0         0.0
   timing repair buffers (rebuffer)               9,851     2.164      7.182    0.019             9.365      6.9        34.3
   clock tree buffers                             1,000     1.327      2.094    0.003             3.424      2.5        12.5
   synthesized logic with no hierarchical name   17,935     0.950      1.908    0.010             2.868      2.1        10.5
   gen_skid[*].u_skid (8 return skids)            5,664     1.974      0.194    0.016             2.184      1.6         8.0
   hold buffers                                  22,080     1.488      0.670    0.002             2.159      1.6         7.9
   u_request (request path)                       1,040     1.183      0.147    0.003             1.333      1.0         4.9
   gen_port[*].u_select (8 return selects)        1,104     1.036      0.224    0.003             1.263      0.9         4.6
   slew repair buffers (load_slew)                  939     0.268      0.907    0.003             1.177      0.9         4.3
   u_fill_fifo (fill FIFO)                        1,624     0.714      0.045    0.005             0.764      0.6         2.8
   u_fill_dispatch (fill dispatch)                1,160     0.669      0.076    0.003             0.748      0.5         2.7
   u_pages (page tracker)                           514     0.656      0.015    0.001             0.672      0.5         2.5
   u_credits (request credits)                      328     0.446      0.029    0.001             0.477      0.3         1.7
   gates remapped by timing repair (remap)        1,187     0.059      0.107    0.005             0.170      0.1         0.6
   u_command_queue (command queue)                  723     0.168      0.000    0.002             0.170      0.1         0.6
   spare cells                                      598     0.115      0.000    0.001             0.116      0.1         0.4
   u_return_arbiter (return arbiter)                 64     0.086      0.007    0.000             0.093      0.1         0.3
   u_streamer (prefetch streamer)                    66     0.082      0.002    0.000             0.085      0.1         0.3
   u_rename (rename table)                           64     0.078      0.000    0.000             0.078      0.1         0.3
   wire length repair buffers (max_length)           65     0.013      0.050    0.000             0.064      0.0         0.2
   port buffers                                     124     0.017      0.035    0.000             0.052      0.0         0.2
   u_draws (draw table)                              24     0.028      0.000    0.000             0.028      0.0         0.1
   scan lockup latches                               16     0.011      0.003    0.000             0.014      0.0         0.1
   u_reset (reset control)                            6     0.008      0.000    0.000             0.008      0.0         0.0
   tap, fill and decap cells                    144,239     0.000      0.000    0.000             0.000      0.0         0.0
   total                                        210,423    13.539     13.694    0.078  109.196  136.508    100.0       100.0
   ===========================================  =======  ========  =========  =======  =======  =======  =======  ==========

.. table:: henna_cbc by cell class (mW)

   ===========================  =======  ========  =========  =======  =======  =======  =======  ==========
   class                          count  internal  switching  leakage    added    total  share %  of cells %
   ===========================  =======  ========  =========  =======  =======  =======  =======  ==========
   partitions                         8     0.000      0.000    0.000  109.196  109.196     80.0         0.0
   repeaters                     38,210     4.026      9.407    0.026            13.459      9.9        49.3
   registers (flops, latches)    12,331     7.093      0.732    0.035             7.860      5.8        28.8
   clock buffers                  1,000     1.327      2.094    0.003             3.424      2.5        12.5
   logic                         13,971     0.932      1.451    0.013             2.397      1.8         8.8
   spare cells                      598     0.115      0.000    0.001             0.116      0.1         0.4
   clock gates (ICG)                 66     0.045      0.010    0.000             0.056      0.0         0.2
   physical (tap, fill, decap)  144,239     0.000      0.000    0.000             0.000      0.0         0.0
   total                        210,423    13.539     13.694    0.078  109.196  136.508    100.0       100.0
   ===========================  =======  ========  =========  =======  =======  =======  =======  ==========

.. table:: henna_cbc by Vt (mW)

   ==============  =======  ========  =========  =======  =======  =======  =======  ==========
   Vt                count  internal  switching  leakage    added    total  share %  of cells %
   ==============  =======  ========  =========  =======  =======  =======  =======  ==========
   macros (no Vt)        8     0.000      0.000    0.000  109.196  109.196     80.0         0.0
   LVT              18,537     9.363      5.446    0.047            14.856     10.9        54.4
   RVT              46,130     3.903      7.581    0.005            11.489      8.4        42.1
   SLVT              1,509     0.273      0.667    0.027             0.966      0.7         3.5
   physical cells  144,239     0.000      0.000    0.000             0.000      0.0         0.0
   total           210,423    13.539     13.694    0.078  109.196  136.508    100.0       100.0
   ==============  =======  ========  =========  =======  =======  =======  =======  ==========

Top with the 1.1 GHz limits (henna_cbc_1100)
--------------------------------------------

.. table:: henna_cbc_1100: the power check's figures (mW unless named), verdict PASS

   =========================  ========
   figure                        value
   =========================  ========
   power_mw                    139.201
   internal_power_mw            14.878
   switching_power_mw           15.049
   leakage_power_mw              0.078
   clock_power_mw                3.824
   sequential_power_mw           8.760
   combinational_power_mw       17.420
   macro_power_mw              109.196
   pad_power_mw                  0.000
   workload_ns                4898.075
   workload_energy_nj          681.817
   period_ns                     0.909
   sum of the instance table    30.005
   =========================  ========

* power:annotated pass: 100 % (at least 95), of 228205 pins
* power:total pass: 139.2 mW on the run test=workload, mode func, corner TT
* power:period/clk pass: the workload test=workload runs clk at 0.91 ns, and the mode func signs it off at 0.909 ns
* note: activity comes from a run without cell delays, so glitch power is left out
* note: each cbc_bank counts with the 13.65 mW of its own run
* 8 x cbc_bank: 13.650 mW added to each beyond the table (stated)
* clock buffers and clock gates: 3.824 mW, the sign-off's clock_power_mw 3.824 mW
* registers with the spare flops: 8.760 mW, the sign-off's sequential_power_mw 8.760 mW
* 210,423 instances in the table; clock buffers are the buffers and inverters that drive a USE CLOCK net of the DEF
* in the tables below, added is the power that the sign-off counts for a macro beyond the table, share is of power_mw and of cells is of the table's own sum

.. table:: henna_cbc_1100 by unit (mW)

   ===========================================  =======  ========  =========  =======  =======  =======  =======  ==========
   unit                                           count  internal  switching  leakage    added    total  share %  of cells %
   ===========================================  =======  ========  =========  =======  =======  =======  =======  ==========
   partitions (cbc_bank)                              8     0.000      0.000    0.000  109.196  109.196     78.4         0.0
   timing repair buffers (rebuffer)               9,851     2.378      7.892    0.019            10.290      7.4        34.3
   clock tree buffers                             1,000     1.458      2.301    0.003             3.762      2.7        12.5
   synthesized logic with no hierarchical name   17,935     1.044      2.097    0.010             3.150      2.3        10.5
   gen_skid[*].u_skid (8 return skids)            5,664     2.169      0.213    0.016             2.398      1.7         8.0
   hold buffers                                  22,080     1.635      0.736    0.002             2.373      1.7         7.9
   u_request (request path)                       1,040     1.300      0.162    0.003             1.464      1.1         4.9
   gen_port[*].u_select (8 return selects)        1,104     1.138      0.246    0.003             1.387      1.0         4.6
   slew repair buffers (load_slew)                  939     0.294      0.996    0.003             1.294      0.9         4.3
   u_fill_fifo (fill FIFO)                        1,624     0.785      0.050    0.005             0.839      0.6         2.8
   u_fill_dispatch (fill dispatch)                1,160     0.735      0.083    0.003             0.822      0.6         2.7
   u_pages (page tracker)                           514     0.721      0.016    0.001             0.739      0.5         2.5
   u_credits (request credits)                      328     0.491      0.032    0.001             0.524      0.4         1.7
   u_command_queue (command queue)                  723     0.184      0.000    0.002             0.186      0.1         0.6
   gates remapped by timing repair (remap)        1,187     0.065      0.117    0.005             0.186      0.1         0.6
   spare cells                                      598     0.127      0.000    0.001             0.127      0.1         0.4
   u_return_arbiter (return arbiter)                 64     0.094      0.008    0.000             0.102      0.1         0.3
   u_streamer (prefetch streamer)                    66     0.090      0.003    0.000             0.093      0.1         0.3
   u_rename (rename table)                           64     0.085      0.000    0.000             0.085      0.1         0.3
   wire length repair buffers (max_length)           65     0.015      0.055    0.000             0.070      0.1         0.2
   port buffers                                     124     0.018      0.039    0.000             0.057      0.0         0.2
   u_draws (draw table)                              24     0.031      0.000    0.000             0.031      0.0         0.1
   scan lockup latches                               16     0.013      0.003    0.000             0.015      0.0         0.1
   u_reset (reset control)                            6     0.008      0.000    0.000             0.008      0.0         0.0
   tap, fill and decap cells                    144,239     0.000      0.000    0.000             0.000      0.0         0.0
   total                                        210,423    14.878     15.049    0.078  109.196  139.201    100.0       100.0
   ===========================================  =======  ========  =========  =======  =======  =======  =======  ==========

.. table:: henna_cbc_1100 by cell class (mW)

   ===========================  =======  ========  =========  =======  =======  =======  =======  ==========
   class                          count  internal  switching  leakage    added    total  share %  of cells %
   ===========================  =======  ========  =========  =======  =======  =======  =======  ==========
   partitions                         8     0.000      0.000    0.000  109.196  109.196     78.4         0.0
   repeaters                     38,210     4.424     10.338    0.026            14.788     10.6        49.3
   registers (flops, latches)    12,331     7.794      0.804    0.035             8.633      6.2        28.8
   clock buffers                  1,000     1.458      2.301    0.003             3.762      2.7        12.5
   logic                         13,971     1.024      1.595    0.013             2.632      1.9         8.8
   spare cells                      598     0.127      0.000    0.001             0.127      0.1         0.4
   clock gates (ICG)                 66     0.050      0.011    0.000             0.061      0.0         0.2
   physical (tap, fill, decap)  144,239     0.000      0.000    0.000             0.000      0.0         0.0
   total                        210,423    14.878     15.049    0.078  109.196  139.201    100.0       100.0
   ===========================  =======  ========  =========  =======  =======  =======  =======  ==========

.. table:: henna_cbc_1100 by Vt (mW)

   ==============  =======  ========  =========  =======  =======  =======  =======  ==========
   Vt                count  internal  switching  leakage    added    total  share %  of cells %
   ==============  =======  ========  =========  =======  =======  =======  =======  ==========
   macros (no Vt)        8     0.000      0.000    0.000  109.196  109.196     78.4         0.0
   LVT              18,537    10.289      5.985    0.047            16.321     11.7        54.4
   RVT              46,130     4.289      8.331    0.005            12.625      9.1        42.1
   SLVT              1,509     0.300      0.733    0.027             1.059      0.8         3.5
   physical cells  144,239     0.000      0.000    0.000             0.000      0.0         0.0
   total           210,423    14.878     15.049    0.078  109.196  139.201    100.0       100.0
   ==============  =======  ========  =========  =======  =======  =======  =======  ==========

Top with the 1.2 GHz limits (henna_cbc_1200, power check alone)
---------------------------------------------------------------

.. table:: henna_cbc_1200: the power check's figures (mW unless named), verdict PARTIAL

   =========================  =========
   figure                         value
   =========================  =========
   power_mw                      32.732
   internal_power_mw             16.233
   switching_power_mw            16.420
   leakage_power_mw               0.078
   clock_power_mw                 4.172
   sequential_power_mw            9.556
   combinational_power_mw        19.004
   macro_power_mw                 0.000
   pad_power_mw                   0.000
   workload_ns                 4489.005
   workload_energy_nj           146.933
   period_ns                  not given
   sum of the instance table     32.732
   =========================  =========

* power:annotated pass: 100 % (at least 95), of 228205 pins
* power:total pass: 32.73 mW on the run test=workload, mode func, corner TT
* power:period/clk pass: the workload test=workload runs clk at 0.834 ns, and the mode func signs it off at 0.833 ns
* note: activity comes from a run without cell delays, so glitch power is left out
* note: the power of cbc_bank is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
* 8 x cbc_bank: 0.000 mW added to each beyond the table (not stated, from macro_power_mw alone)
* clock buffers and clock gates: 4.172 mW, the sign-off's clock_power_mw 4.172 mW
* registers with the spare flops: 9.556 mW, the sign-off's sequential_power_mw 9.556 mW
* 210,423 instances in the table; clock buffers are the buffers and inverters that drive a USE CLOCK net of the DEF
* in the tables below, added is the power that the sign-off counts for a macro beyond the table, share is of power_mw and of cells is of the table's own sum

.. table:: henna_cbc_1200 by unit (mW)

   ===========================================  =======  ========  =========  =======  =====  ======  =======  ==========
   unit                                           count  internal  switching  leakage  added   total  share %  of cells %
   ===========================================  =======  ========  =========  =======  =====  ======  =======  ==========
   timing repair buffers (rebuffer)               9,851     2.595      8.612    0.019         11.226     34.3        34.3
   clock tree buffers                             1,000     1.591      2.510    0.003          4.105     12.5        12.5
   synthesized logic with no hierarchical name   17,935     1.139      2.288    0.010          3.437     10.5        10.5
   gen_skid[*].u_skid (8 return skids)            5,664     2.366      0.232    0.016          2.615      8.0         8.0
   hold buffers                                  22,080     1.784      0.803    0.002          2.589      7.9         7.9
   u_request (request path)                       1,040     1.418      0.176    0.003          1.598      4.9         4.9
   gen_port[*].u_select (8 return selects)        1,104     1.242      0.269    0.003          1.513      4.6         4.6
   slew repair buffers (load_slew)                  939     0.321      1.087    0.003          1.411      4.3         4.3
   u_fill_fifo (fill FIFO)                        1,624     0.856      0.054    0.005          0.915      2.8         2.8
   u_fill_dispatch (fill dispatch)                1,160     0.802      0.091    0.003          0.896      2.7         2.7
   u_pages (page tracker)                           514     0.787      0.018    0.001          0.806      2.5         2.5
   u_credits (request credits)                      328     0.535      0.035    0.001          0.571      1.7         1.7
   u_command_queue (command queue)                  723     0.201      0.000    0.002          0.203      0.6         0.6
   gates remapped by timing repair (remap)        1,187     0.071      0.128    0.005          0.203      0.6         0.6
   spare cells                                      598     0.138      0.000    0.001          0.139      0.4         0.4
   u_return_arbiter (return arbiter)                 64     0.103      0.008    0.000          0.111      0.3         0.3
   u_streamer (prefetch streamer)                    66     0.098      0.003    0.000          0.101      0.3         0.3
   u_rename (rename table)                           64     0.093      0.000    0.000          0.093      0.3         0.3
   wire length repair buffers (max_length)           65     0.016      0.060    0.000          0.076      0.2         0.2
   port buffers                                     124     0.020      0.042    0.000          0.063      0.2         0.2
   u_draws (draw table)                              24     0.034      0.000    0.000          0.034      0.1         0.1
   scan lockup latches                               16     0.014      0.003    0.000          0.017      0.1         0.1
   u_reset (reset control)                            6     0.009      0.000    0.000          0.009      0.0         0.0
   partitions (cbc_bank)                              8     0.000      0.000    0.000          0.000      0.0         0.0
   tap, fill and decap cells                    144,239     0.000      0.000    0.000          0.000      0.0         0.0
   total                                        210,423    16.233     16.420    0.078         32.732    100.0       100.0
   ===========================================  =======  ========  =========  =======  =====  ======  =======  ==========

.. table:: henna_cbc_1200 by cell class (mW)

   ===========================  =======  ========  =========  =======  =====  ======  =======  ==========
   class                          count  internal  switching  leakage  added   total  share %  of cells %
   ===========================  =======  ========  =========  =======  =====  ======  =======  ==========
   repeaters                     38,210     4.827     11.280    0.026         16.133     49.3        49.3
   registers (flops, latches)    12,331     8.505      0.877    0.035          9.417     28.8        28.8
   clock buffers                  1,000     1.591      2.510    0.003          4.105     12.5        12.5
   logic                         13,971     1.118      1.740    0.013          2.871      8.8         8.8
   spare cells                      598     0.138      0.000    0.001          0.139      0.4         0.4
   clock gates (ICG)                 66     0.054      0.012    0.000          0.067      0.2         0.2
   partitions                         8     0.000      0.000    0.000          0.000      0.0         0.0
   physical (tap, fill, decap)  144,239     0.000      0.000    0.000          0.000      0.0         0.0
   total                        210,423    16.233     16.420    0.078         32.732    100.0       100.0
   ===========================  =======  ========  =========  =======  =====  ======  =======  ==========

.. table:: henna_cbc_1200 by Vt (mW)

   ==============  =======  ========  =========  =======  =====  ======  =======  ==========
   Vt                count  internal  switching  leakage  added   total  share %  of cells %
   ==============  =======  ========  =========  =======  =====  ======  =======  ==========
   LVT              18,537    11.227      6.530    0.047         17.804     54.4        54.4
   RVT              46,130     4.680      9.090    0.005         13.775     42.1        42.1
   SLVT              1,509     0.327      0.799    0.027          1.153      3.5         3.5
   macros (no Vt)        8     0.000      0.000    0.000          0.000      0.0         0.0
   physical cells  144,239     0.000      0.000    0.000          0.000      0.0         0.0
   total           210,423    16.233     16.420    0.078         32.732    100.0       100.0
   ==============  =======  ========  =========  =======  =====  ======  =======  ==========
