Bank partition stopped at global routing on the SRAM pins
=========================================================

This was the first run of ``cbc_bank`` past placement, with the clock tree and
timing repair at the slow and fast corners in place. It was run stage by stage
with the flow's own targets (``do-cts``, then ``do-5_1_grt``) on the placement
of the same day.

The clock tree and the repair behind it worked. After the tree and repair, the
placed design had +79.5 ps of setup slack at SS and +9.95 ps of hold slack at
FF (the hold margin is 10 ps), with 2,238 hold buffers.

What failed
-----------

Global routing stopped before it routed a net. The router's pin access found
no access point for 534 SRAM pins, every signal and clock pin of both macros
(the excerpt is in ``tools/logs/2026-12-21-bank-pin-access.log``).

The SRAM pins are short M4 stubs on the macro's edge, 48 nm apart. M4 runs
horizontally, and its tracks lie at y = 0.012 + 0.048k um. The floorplan put
both macros flush with the core's north edge at y = 99.63 um, so their origin
was at y = 15.63 um and the clock pin's centre at 16.050 um. That is 6 nm
above a track, and every other pin is off by the same 6 nm, so the router had
no track to reach them on.

Fix
---

The macro placement script now drops each SRAM by the distance from its clock
pin to the M4 track below, which it reads from the block's track grid. Both
macros moved down by 6 nm, to y = 15.624 um, and their north edge now lies at
99.624 um, 6 nm inside the core. No other pin or cell moved.

============================ ======================== ==========================
figure                       SRAMs flush (this run)   SRAMs on the M4 tracks
============================ ======================== ==========================
SRAM origin y                15.630 um                15.624 um
SRAM pins without access     534                      0
global routing               stopped                  0 overflow
============================ ======================== ==========================

The run that followed is recorded in the bank routing run of the same day.

Known miss
----------

The floorplan check (``make check-bank-place``) wants each SRAM's north edge
within 1 nm of the core's, so it now fails on both macros at 6 nm. A macro
whose pins lie on tracks can only be 6 nm below or 42 nm above the edge in
this outline. The check needs a tolerance of one M4 pitch (48 nm) below the
edge, and the miss stands in the pending list until then.
