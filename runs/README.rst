Runs
====

One row for each run that decided something. Slacks are at the slow corner in
functional mode, with 30 ps setup uncertainty and 5% OCV (10% on the SRAMs).
Before the clock tree they rest on ideal clocks.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - `2026-12-21-bank-place <2026-12-21-bank-place.rst>`_
     - ``cbc_bank``
     - detailed placement
     - +192.6
     - 0
     - +15.8 (ideal clock)
     - 0.099 (global placement)
     - not routed
     - 5,356 (cells, taps, SRAMs) in a 98.55 um square core
