=================
Henna-CBC plan
=================

Henna-CBC is the constant-buffer cache of one GPU shader core. It keeps the
uniform constants of up to four draws in sixteen physical pages of 4 KB and
answers eight operand-collector ports with one 128-bit slot each per cycle,
while it fills from L1 at 32 bytes per cycle. It is built in ASAP7 at 1.0 GHz
as one hardened bank partition, ``cbc_bank``, placed eight times around a
crossbar top, ``henna_cbc``. Every wide interface leaves the top's south edge,
which faces the operand-collector and L1 strip of the shader core.

The ports, packet formats and ordering rules are specified in
`Henna-CBC interface <interface.rst>`__.


Normal operation
================

Before a draw launches, the scheduler sends a draw-begin packet on the fill
interface. It names the draw tag (0 to 3), marks up to four ranges of 4 KB and
gives an L1 base address for each. The top takes one free page per marked
range, writes the rename table entry {tag, range} with that page, and its
prefetch streamer sends 128 L1 reads of 32 bytes per range. The beats come
back in any order. Each beat names its page and beat number and carries two
slots, which are written to a pair of neighbouring banks. Once every beat of
the draw has been dispatched to the banks, ``req_draw_done[tag]`` pulses for
one cycle, and the collector may read the draw's constants.

A read names the draw tag, the range and a slot offset (0 to 255). The rename
table turns {tag, range} into a page, the low three bits of the slot select
the bank, and inside the bank ``page[0]`` selects the even or odd sub-bank.
Reads of one slot by several ports are merged into one SRAM read whose data is
broadcast to all of them. Without contention a read returns 8 cycles after it
was presented, for every bank. When the draw is finished the scheduler sends
draw-end, and each page of the draw is freed once its reads have drained and
every prefetch sent for it has returned.

As an example, port 3 reads slot 0x2d of range 1 of draw 2, and the rename
table holds page 9 for {2, 1}. The bank is 0x2d mod 8 = 5, the sub-bank is odd
(page 9 is odd) and the SRAM address is {page[3:1], slot[7:3]} = {3'b100,
5'b00101} = 0x85. That slot was written by beat 22 of page 9, which carried
slots 44 and 45 into banks 4 and 5 at index {9, 22 >> 2}.

While one draw is being read, the next one is usually being filled. Page
allocation prefers the parity that the previous draw did not use, so the fill
of the new draw writes the sub-bank that the reads of the running draw leave
idle. A fill that does find its sub-bank busy with a read is held in the
partition's pending-write buffer and written in a later idle cycle. Every read
is matched against that buffer, in the way that the multi-context register
file keeps write-back buffers and looks them up in parallel with each register
read ("GPU Architecture with Multi-Context Register File", section 4.3.2,
Context Mismatch between Pipeline Stages).


Block structure
===============

The top holds everything that serves all banks.

* The request path has a C1 input register per port, placed above that port's
  pins, the rename table (16 entries of 4 bits), the bank decode, 64 request
  credit counters (one per port and bank) and a distribution register along
  each partition's pin edge.
* The fill path has the six-entry fill FIFO, which alone drives
  ``fill_ready``, the configuration decode, the four-entry command queue of
  waiting draw-begins, the page allocator with its free list, the per-page
  counters, the prefetch streamer and one pending-write credit counter per
  bank. A beat at the head of the FIFO is dispatched to the fill registers
  of its two banks, which stand beside the partitions.
* The return path has a four-entry skid buffer per bank at that bank's edge,
  the return arbiter, and for each port an 8:1 slot select and output
  register above its pins. Each skid works out its own column of every
  port's grant from the registered masks of all skid heads and the ports'
  round-robin pointers, so its pop needs no round trip through a central
  arbiter.
* The reset control registers ``rst_n``, stretches the internal reset and
  sends a registered copy to the partitions.

Each partition holds one bank.

* C3 input registers at the pin edge for the eight request lanes, the fill
  lane and ``ret_credit``.
* One request queue of 8 entries per port, bypassed when empty.
* The same-slot arbiter, which picks one index per cycle among the queue heads
  in round-robin order of ports and serves every port whose head holds that
  index.
* The pending-write buffer of 14 entries.
* Two ``cbc_sram`` sub-banks of 256 x 128 bits, ``u_sram_even`` and
  ``u_sram_odd``.
* The C5 read data and forward registers, the C6 select and the four-entry
  return queue, whose head register drives the return pins.
* Registered ``req_credit`` and ``fill_credit`` outputs.


Read pipeline
=============

Edge k is the rising edge that ends cycle k-1. A request presented at the top
pins in cycle 0 returns at the top pins in cycle 8 when there is no contention,
whichever bank it reads. The far banks get no extra stages, so the pipeline is
set by the slowest wire, and every partition port is driven by or captured in
a register next to the partition's edge.

.. list-table:: Read pipeline
   :header-rows: 1
   :widths: 8 10 22 60

   * - Edge
     - Level
     - Place
     - Work
   * - C1
     - top
     - band, above the port's pins
     - request input register
   * - C2
     - top
     - band centre, then the bank's edge
     - rename lookup, bank decode, request credit check and take, distribution
       register, which drives the bank's request pins in cycle 2
   * - C3
     - partition
     - pin edge
     - request and fill input registers
   * - C4
     - partition
     - south strip and the foot of the column
     - queue write or bypass, same-slot arbiter, pending-write match. The
       SRAM samples address and enable
   * - C5
     - partition
     - top of the column, between the SRAMs
     - SRAM read and sub-bank select into the read data register. The
       matched buffer entry's data and hit flag are registered beside it
   * - C6
     - partition
     - pin edge
     - 2:1 forward select, return queue write. The queue head drives the
       return pins in cycle 6
   * - C7
     - top
     - band, at the bank's edge
     - return skid buffer write, four entries per bank
   * - C8
     - top
     - band, above the port's pins
     - return arbiter, 8:1 slot select, return output register

Fills enter the same partition pipeline at C3. A beat accepted at the fill
pins in cycle f is written into the fill FIFO at edge f+1, dispatched at edge
f+2 at the earliest, captured by its banks at edge f+3 and written to the SRAM
at edge f+4 when the sub-bank is free.


Sizes and margins
=================

All loops below are counted in cycles of 1 ns, from the edge at which a credit
is taken to the edge at which it can be taken again.

Request credits
---------------

The top keeps 8 credits for each port and bank. A credit is taken at edge 2,
the request leaves C4 at edge 4, the partition's ``req_credit`` is high in
cycle 4, the top captures it at edge 5 and adds it back at edge 6, and the
next request can take it at edge 7. That is a five-cycle loop. At one request
per cycle from one port to one bank, the credits taken at the last four edges
are outside the counter, so 4 are out. ``req_ready`` is registered, and one
request can sit in C1 before its credit is counted while another is being
accepted, so ready needs 2 credits in hand at every bank. One request per cycle
therefore needs 4 + 2 = 6 credits, and 8 leave 2 spare.

The credits also bound the request queue. A credit is held from C2 until the
request leaves C4, so the requests in C3 and in the queue never exceed 8, and
the 8-entry queue cannot overflow when the arbiter serves other ports for a
while.

Return credits and skid buffer
------------------------------

An entry presented on the bank's return pins in cycle t is written into the
skid at edge t+1 and can leave it at edge t+2. The top registers
``ret_credit`` at that edge, so it is high in cycle t+2. The bank captures it
at edge t+3 and can present the next entry with that credit in cycle t+4. The
loop is four cycles, so four credits and four skid entries sustain one entry
per cycle, and since the skid has one entry per credit it never overflows.
That is the fix of review finding R1.

Return queue
------------

The arbiter starts a read only when the return queue entries plus the reads
in C5 and C6 leave room for it in the queue's four entries. At one read per
cycle the queue holds one entry (its head, which drives the pins), and one
read each is in C5 and C6, so a fourth place is free for the read being
started. When the credits run out, the reads already started in C4 to C6 all
find a place, and the arbiter holds further reads back. Four entries are
therefore the least that keeps one read per cycle, and no read is ever lost.

Fill FIFO
---------

``fill_ready`` is registered. It is high in a cycle when the FIFO holds
fewer than six entries after the previous cycle's push and pop, so a transfer
taken while it is high always fits. Three entries would sustain one beat per
cycle, since the ready and the first new beat take three cycles to come back
after a stall of the head. We double that to six, so that a head waiting for
pending-write credits for a few cycles does not lower ``fill_ready``, and gaps
in L1's returns overlap with such waits instead of adding to them.

The streamer leaves ``pf_valid`` low for one cycle before each later range of
a draw, to allocate its page, and for three cycles between the last prefetch
of one draw and the first of the next, the last of which allocates the first
range (`Henna-CBC interface <interface.rst>`__, section Draw start and
allocation). So a draw of four ranges loses six cycles of fill when draws
follow back to back, and the sustained fill is at most 512 / 518 x 32 = 31.63
bytes per cycle, above the 30.4-byte target. The ``+test=workload`` run counts
from the 32nd to the 480th accepted beat of one draw, which leaves the gap
between draws out, and measures 31.787 fill bytes per cycle inside a draw.

Command queue and pages
-----------------------

A tag alternates between draw-begin and draw-end, and the scheduler sends a
draw-end only from that draw's done pulse on. So at most one draw-begin per tag
waits, four in all, and the command queue has four entries. Sixteen pages are
exactly four draws of four ranges. A draw-begin that finds too few free pages
waits at the head of the command queue while the pages of an ended draw drain.
It never holds fill data behind it, because it leaves the fill FIFO at once.

Pending-write buffer
--------------------

At the full fill rate of 32 bytes per cycle, two slots are written per cycle
across eight banks, so each bank receives one fill every four cycles. A
sub-bank that is read in every cycle therefore gains one buffer entry every
four cycles. Fourteen entries hold 56 cycles of such a read burst before fill
stops, where 8 entries hold 32 cycles and 12 hold 48. L1 returns out of order,
so consecutive beats can also hit one bank pair, up to one per cycle, and 14
entries then absorb 14 cycles.

The top keeps one pending-write credit per entry for each bank. A beat takes
one at each of its two banks at dispatch (edge d), it is written at edge d+2
when its sub-bank is free, ``fill_credit`` is high in cycle d+2, the top
captures it at edge d+3 and adds it at edge d+4, and the next dispatch can
use it at edge d+5. This loop is five cycles, so one beat per cycle into one
bank pair keeps 4 credits out and leaves 10 entries for blocked fills. Spread
over the four bank pairs, about one credit per bank is out and 13 entries can
hold blocked fills. Because the credits equal the depth, every entry can be
filled and the buffer never overflows. The ``+test=fill_pressure`` run reads
every sub-bank that the fill writes, and 62 beats are taken before
``fill_ready`` falls, which is 4 x 14 buffered beats (two slots of a beat in
each of four bank pairs) and 6 in the fill FIFO.

The depth is the design's sizing parameter, planned at 12 and accepted from 8
to 14. Below 12, sustained fill drops under read-heavy draws. Each entry adds
about 150 flops and one 9-bit comparator to the C4 match, so the depth moves
the partition's area and the C4 path more than anything else.

Chosen depth
------------

The first synthesis of ``cbc_bank`` at the three depths that matter, with scan
flops and taps counted at the floorplan, is recorded in the run record
`2026-12-21-bank-place <../runs/2026-12-21-bank-place.rst>`__.

.. list-table:: First synthesis of ``cbc_bank``
   :header-rows: 1

   * - Buffer depth
     - Cells
     - Registers
     - Cells, taps and SRAMs (um2)
     - Square core at 54%
   * - 8
     - 8,770
     - 3,427
     - 4,711
     - 93.4 um
   * - 12
     - 10,317
     - 4,021
     - 5,049
     - 96.7 um
   * - 14
     - 11,185
     - 4,324
     - 5,243
     - 98.5 um

The estimate of the statement of work is about 21,000 cells per partition,
and every depth comes out far under it. From 12 to 14 entries each entry adds
(11,185 - 10,317) / 2 = 434 cells, so reaching 21,000 would take about
(21,000 - 11,185) / 434 = 23 more entries, some 37 in all, far outside the
accepted range. Depth 14, the largest accepted, is therefore the one nearest
the estimate, and it also gives the most room for blocked fills. The depth is
set to 14 in the RTL package.

Cell counts and planned sizes
-----------------------------

The design is off the estimates. The partition is about half of its estimate
of 21,000 cells and the top about 1.8 times its estimate of 18,000. We
therefore correct the planned sizes to about 11,200 cells per partition and
about 31,000 at the top, and every later figure is judged against these.
Nothing is padded or cut to meet the original estimates.

.. list-table:: Cell counts against the estimates
   :header-rows: 1

   * - Level
     - Estimate
     - First synthesis
     - Planned size
     - Placed
   * - ``cbc_bank``
     - 21,000
     - 11,185 (depth 14)
     - about 11,200
     - 15,428 with scan, clock tree and 2,690 hold buffers
   * - ``henna_cbc``
     - 18,000
     - 32,159, partitions as black boxes
     - about 31,000
     - 43,852 with scan and repair, and 3,482 taps

The partition's counts come from the run records
`2026-12-21-bank-place <../runs/2026-12-21-bank-place.rst>`__ and
`2026-12-21-bank-route <../runs/2026-12-21-bank-route.rst>`__. The sign-off of
the routed partition counts 11,183 cells in its own synthesis. The top's
32,159 cells and 12,303 registers come from the synthesis of the committed top
RTL. The placed count is from
`2026-12-21-top-scan <../runs/2026-12-21-top-scan.rst>`__, whose top RTL was a
little earlier and held 12,315 flops (31,023 cells in
`2026-12-21-top-place <../runs/2026-12-21-top-place.rst>`__).

The sign-off's own synthesis, which keeps every register, counts 31,015 cells
at the top. The locked limits hold a ceiling of twice each planned size,
22,400 cells for the partition and 62,000 for the top. The statement of
work's total of about 186,000 counts placed cells, which include taps, clock
buffers and repair, so the README gives the placed count of each level beside
it.

Register count
--------------

Before synthesis the registers that this plan names gave about 3,900 flops
for ``cbc_bank`` (with a 12-entry buffer) and about 12,000 for ``henna_cbc``.
The first synthesis gave 4,324 registers for the partition at depth 14 and
12,303 for the top. The top's storage is fixed by the depths above.

.. list-table:: Main register groups of ``henna_cbc`` (first synthesis)
   :header-rows: 1

   * - Group
     - Size
     - Flops
   * - return skid buffers
     - 8 x 4 x 172
     - 5,504
   * - fill FIFO
     - 6 x 268
     - 1,608
   * - fill registers beside the partitions
     - 8 x 138
     - 1,104
   * - return output registers
     - 8 x 133
     - 1,064
   * - request distribution registers
     - 8 x 8 x 14
     - 896
   * - command queue
     - 4 x 178
     - 712
   * - C1 request input registers
     - 8 x 17
     - 136

These groups make 11,024 flops, and the page counters, credits, rename table
and control make up the rest. The 18,000-cell estimate left about 6,000 cells
of logic beside some 12,000 flops. The ASAP7 flops have only an inverted
output, and keeping the register polarity alone adds 4,236 inverters, so the
logic comes out far larger than that.


Partition floorplan
===================

SRAM and its pins
-----------------

The kit's LEF gives ``fakeram_256x128`` an outline of 16.72 x 84 um. All its
signal pins lie on one long edge on M4. In the macro's own frame, read data
occupies the lowest 36.6 um, write data 39.2 to 75.8 um, and the address,
write enable, chip enable and clock 78.4 to 83.6 um. Its power pins are M4
straps across the macro.

In the partition's frame, the even SRAM sits against the west edge in R180,
so its pins face east, and the odd SRAM against the east edge in MX, so its
pins face west. Both stand at the north edge. In both orientations the
address and clock pins come to the macro's south end, facing the arbiter in
the south strip, and the read data pins come to its northern 36.6 um, facing
each other across the column.

The macros' pins are short M4 stubs 48 nm apart, and the M4 tracks lie at
y = 0.012 + 0.048k um. Placed flush with the core's north edge at 99.63 um,
every pin stood 6 nm above a track, and the router found no access point for
534 SRAM pins (run record
`2026-12-21-bank-sram-tracks <../runs/2026-12-21-bank-sram-tracks.rst>`__).
The macro placement script therefore lowers each SRAM by the distance from its
clock pin to the M4 track below, which puts both origins at y = 15.624 um and
their north edges 6 nm inside the core. The floorplan check takes a macro as
flush when its north edge lies within one M4 pitch (0.048 um) of the core's.

Regions
-------

Each SRAM has a 2 um halo where it does not touch the outline. For a square
of side S:

* the column between the halos is S - 2 x (16.72 + 2) = S - 37.44 um wide,
  61.1 um in the chosen core of 98.55 um. It holds the bit-sliced sub-bank
  select, the C5 registers, the pending-write buffer, the C6 select and the
  return queue, with the read data registers at its north end.
* the strip along the south edge, below the SRAM halos, is S - 84 - 2 =
  S - 86 um tall. It holds the input registers, the request queues and the
  arbiter, close to the SRAMs' address pins. In the chosen core it is 12.5 um
  tall, and the queues and the arbiter spread from it into the column.

The strip needs 15 um, so the SRAMs, the halo and the strip need 101 um. This
is the minimum of review finding R8.

Outline at 54% utilization
--------------------------

Standard cells (with scan), taps and the two SRAMs fill 54% of the core at the
start, and that fixes the outline at RTL freeze. Halos are not counted. The
SRAMs take 2 x 16.72 x 84 = 2,809 um2. For a standard-cell area A, the square
side is::

   S = sqrt((A + 2,809) / 0.54)

At depth 14 the cells, taps and SRAMs take 5,243 um2 (A = 2,434 um2), so
S = sqrt(5,243 / 0.54) = 98.54 um. The core is fixed at 98.55 um square
(365 rows of 0.27 um and 1,825 sites of 0.054 um) inside a die of 100.71 um
square, and it is 54.0% full at the start (run record
`2026-12-21-bank-place <../runs/2026-12-21-bank-place.rst>`__).

This side is under the 101 um of review finding R8, so we took the fallback
that R8 names. The strip under the SRAM halos is 98.55 - 86 = 12.5 um tall,
and the request queues and the arbiter spread from the strip into the central
column. The C4 paths into the SRAMs met with +192.6 ps after placement, before
the clock tree. In the routed partition the worst setup path is still a C4
path, from a pending-write entry's index through the match and the write data
select into the odd SRAM, at +68.4 ps in sign-off (run record
`2026-12-21-bank-route <../runs/2026-12-21-bank-route.rst>`__). The C4 figures
use the derated SRAM setup and are estimates.

The table below was the reasoning before the first synthesis.

.. list-table:: Partition side against standard-cell area
   :header-rows: 1
   :widths: 30 25 45

   * - Side S
     - Cell area A
     - At 21,000 cells
   * - 100 um (trial)
     - 2,591 um2
     - 0.123 um2 per cell
   * - 101 um (R8 minimum)
     - 2,700 um2
     - 0.129 um2 per cell

The trial outline of 100 x 100 um was 1 um under the R8 minimum, with a
14 um strip. The rule was that a side of 101 um or more keeps the 15 um strip,
and a smaller side moves the request queues into the column and shrinks the
strip to S - 86 um. The first synthesis gave the smaller side, and at
11,185 cells the partition uses about 0.22 um2 of cell and tap area per cell.

Pins
----

``cbc_bank`` has 441 pins, all on its south edge on M3 and M5, with ``clk``
near the centre. The flow's partition pin-order file holds their order from
west to east. The request lanes of ports 0 to 3 come first, then the return
group, the clock, reset and scan pins, the fill group, and the request lanes
of ports 4 to 7, as `Henna-CBC interface <interface.rst>`__ lists them. The
return and fill groups thus sit below the column, which holds their data
paths. The 100.71 um edge has about 2,797 M3 tracks and 2,098 M5 tracks, so
the pins use 9% of them. The partition routes on M1 to M6 and
leaves M7 free for the top.


Top floorplan
=============

Outline
-------

The partitions face the crossbar band in two rows of four. The north row
(``u_bank0`` to ``u_bank3``) is placed in R0, and the south row (``u_bank4`` to
``u_bank7``) in MX, so that every partition's pin edge faces the band. The
plan started from S = 100 um, 12 um channels and a 91 um band, which gave
436 x 291 um at 1.50 to 1. The top as built is floorplanned around the
100.71 um partition die::

   width  = 4 x 100.71 + 3 x 11.61           = 437.67 um
   height = 2 x 100.71 + 91.26 + 2 x 0.27    = 293.22 um

The ratio is 437.67 / 293.22 = 1.49. Each partition stands 0.27 um inside the
north or south edge, and the core stops one row short of those edges, because
supply shapes of the outermost rows reached outside a core that filled the
die. The column pitch (width plus channel) is 112.32 um, 260 times 0.432 um,
the least common multiple of the site width and the M3 and M5 pitches, so that
every copy lands on the same site and track phase and keeps its pins on the
top's M3 and M5 tracks. These figures are those of the run records
`2026-12-21-top-place <../runs/2026-12-21-top-place.rst>`__ and
`2026-12-21-top-scan <../runs/2026-12-21-top-scan.rst>`__.

Channels
--------

The six channels between partitions are 11.61 um wide and hold no rows, so
they carry only wires. They carry the south-edge pins that fall between
partitions and the clock, which enters through the centre channel. No
partition pin faces a channel. In a first trial with rows in the channels,
timing repair put 3,135 buffers there on the nets of pins under the south
row, and a trial global route then overflowed on 86,812 gcell edges, because
from a channel such a net can only reach its pin by a horizontal wire over a
partition, where M1 to M6 are blocked and M8 is power.

Band
----

The band is 91.26 um high. It holds all of the top's logic and carries its
horizontal buses. Before placement we estimated the busiest cut, just beside
the centre, at about 2,250 wires: 1,344 from the eight skid heads to the port
selects (8 x 168 bits of data, mask and tags), about 270 of the fill bus, 448
from C2 to the distribution registers of four banks, and about 190 of credits,
arbitration and request lanes. In 91 um there are 1,895 M4 tracks and 1,421 M6
tracks, and about 1,210 of the M6 tracks are left beside the power straps, so
the buses take about 70% of M4 and M6. M2 is left to local wiring.

The trial global route of the placed top in
`2026-12-21-top-scan <../runs/2026-12-21-top-scan.rst>`__, with a quarter of
each layer's tracks held back, ended with 686 tracks over on 561 gcell edges,
at most 4 on one edge. Of its 189 congested places, 180 lie in the first 5 um
above the south edge, where the pin wires under the south row meet, and few
lie in the band.

Placement regions
-----------------

Two kinds of placement region hold the top's port-side registers where the
pipeline expects them.

.. list-table:: Placement regions of ``henna_cbc``
   :header-rows: 1

   * - Region
     - Holds
     - Place
   * - port strip, one per port
     - the port's 150 request and return registers (C1 and C8)
     - a 12 um strip along the band's south edge above the port's pins
   * - skid strip, one per bank
     - the bank's C7 skid registers, 692 scan flops at 40% of the rows
     - along the bank's pin edge, 6.5 um high and ending 1 um short of the
       partition for the north row, above the port strips for the south row

The port strips took the first placements from -764 ps to -220 ps, since the
return output registers had been pulled into the channels towards their pins.
The skid strips give C7 another 135 ps and cost the C8 return outputs 10 ps.
Grouping each port's select logic into its strip lost 37 ps once repair ran
freely, so it was left out.

South-edge pins
---------------

All 1,573 top pins leave the south edge in the order given in
`Henna-CBC interface <interface.rst>`__. Pins under the south row are on M7
and run straight north over the partition to the band, about 110 um from pin
to register. Pins in a channel are on M5. ``clk`` lies at x = 218.844 um, in
the centre channel.

.. list-table:: Vertical tracks at the south edge
   :header-rows: 1
   :widths: 40 20 20 20

   * - Span
     - Layer
     - Pitch
     - Tracks
   * - under the south row, 4 x 100.71 um
     - M7
     - 0.064 um
     - 6,294
   * - channels, 3 x 11.61 um
     - M5
     - 0.048 um
     - 725

The pins take 1,573 of about 7,000 tracks, about 22%. The pins west of
``clk`` are spread evenly between the west edge and ``clk``, and those east of
it likewise, so they stand 0.27 to 0.29 um apart, more than four M7 tracks,
and about 125 of them fall in the channels. We keep at least three M7 tracks
(0.192 um) between pin centres.


Power grid
==========

The partition has M1 and M2 rails on every row, vertical M5 straps and
horizontal M6 straps. Over the SRAMs, the M5 straps join the macros' M4 power
pins. The M6 straps are the partition's power pins. They are laid out
symmetrically about the partition's horizontal centre line, so that the R0 and
MX copies present the same strap positions.

The top's own cells in the band get the same M1, M2, M5 and M6 grid. Over
the whole outline the top has a mesh of horizontal M8 and vertical M9 straps,
1.6 um wide. On M8, VDD and VSS take turns every 10 um. On M9 a strap stands
every 5 um, in a pattern that repeats every 40 um (VDD, VSS, VDD, VSS, VSS,
VDD, VSS, VDD). There are no M7 power straps, so that M7 stays free for the
south-edge pin wires.

Bumps
-----

The chip puts one VDD and one VSS bump in every 40 x 40 um tile over the
block, and the block is signed off at exactly that grid. The two rails are
staggered by 20 um in x and in y: VDD pads are centred at
(8.8 + 40i, 16.6 + 40j) um and VSS pads at (28.8 + 40i, 36.6 + 40j) um, 11
columns and 7 rows of each. A pad of up to 16 um sits above M9 over a strap of
the other net, and joins by V9 only the two straps of its own net 5 um either
side. With straps alternating strictly every 5 um, a 20 um step in x would land
both rails' pads over straps of the same net, which is why the M9 pattern
swaps its order every 20 um. Each bump gives its net one pin of two M9 boxes
(1.6 x 16 um) under its pad, and the drop check feeds it at ten points along
each of the two straps, over the pad's footprint. The bump list
(``flow/henna_cbc/bumps.txt``) and the check's feed points are both written by
``scripts/bump_map.py``.

Stacked vias
------------

Each M9 strap joins the partitions' M6 pin straps and the top's own M6 straps
of its net by a stacked via where it crosses them. The M7 landing of a stack
may be at most 0.64 um wide, and a V6 cut must be exactly as wide as the M7
above it, so a stack cannot use one wide M7 landing. The grid generator's own
stacks therefore had one V7 cut and three V6 cuts, about 11 ohm a stack. Our
stacks (``flow/henna_cbc/power_stacks.tcl``) instead have 20 minimum-width M7
landings at a 78 nm pitch, each with a column of four V6 and four V7 cuts
(80 cuts a level), and an M8 landing as wide as the strap with 14 x 2 V8
cuts. At 8.2 ohm a V6 or V7 cut and 6.3 ohm a V8 cut that is 0.43 ohm a
stack. A stack whose M8 landing would come within 0.5 um of an M8 strap of
the other net is left out, and one that falls inside an M8 strap of its own
net lands in it. That leaves about 1,770 stacks a net, 126 to 156 over each
partition. ``flow/scripts/check_power_stacks.tcl`` proves them in the
database after the floorplan and again on the final layout: cut spacing on
V6, V7 and V8, no M7 supply shape over 0.64 um, every V6 cut as wide as its
M7, and at least 80 cuts a level in every stack.

Static drop
-----------

The static IR-drop limit is 3% per rail. The drops of the two levels add at
the partition's M6 pins, so it is divided as 0.5% for the partition, measured
from its M6 pins, and 2.5% for the top, measured from the bumps to the
partitions' pins and the top's cells. At 0.70 V (typical corner) that is
3.5 mV and 17.5 mV. Each SRAM counts 3.5 mW while active, which is 5.0 mA. In
the sustained workload both sub-banks of a bank work in most cycles, so we
count all 16 SRAMs as always active. The routed partition draws 15.9 mW
(22.7 mA a rail), 12.7 mW of it in its two SRAMs, and its own drop is 0.19%
(1.3 mV), which leaves it 2.6 times margin (run record
`2026-12-21-bank-route <../runs/2026-12-21-bank-route.rst>`__).

The top's check joins each partition's supply pin shapes to one node by
near-zero resistances, so the partition's current is drawn through all of its
M6 pin straps and the stacks above them, and the node's drop is the drop at
the partition's pins. The budget below comes from the check's own voltage
and per-segment current tables, read by ``scripts/ir_budget.py``: the stack
figure is the current of the best-fed stack times its resistance, and the
rest is the drop from the bumps to the top of that stack. Before the fix the
wires near the worst partition dissipated 78% of their power in M9, the mark
of a single feed point per bump.

.. list-table:: Drop at the worst partition's pins (mV at 0.70 V)
   :header-rows: 1

   * - Component
     - One cut a level, one feed point a bump
     - 80 cuts a level, pads on two straps
   * - stacked vias, best-fed stack
     - 9.3 (0.82 mA at 11.4 ohm)
     - 0.4 (0.93 mA at 0.43 ohm)
   * - bumps to stack top (M9, M8 and their crossings)
     - 14.2
     - 7.9 VDD, 11.0 VSS
   * - at the partition's pins (top's check)
     - 23.6 (3.36%) VDD, 22.3 (3.19%) VSS
     - 8.3 (1.18%) VDD, 11.4 (1.63%) VSS
   * - partition's own grid (its own check)
     - 1.3 (0.19%)
     - 1.3 (0.19%)

The estimate from the plan's figures before the fix (stacks 0.1 mV, spreading
1.8 to 3.5 mV, partition 1.3 mV) explained only 11 to 14 mV of the 23.6 mV.
The rest was the single V7 cut of each stack and the single feed point of
each bump, and the table shows both gone. The figures after the fix come from
run record `2026-12-21-top-drop <../runs/2026-12-21-top-drop.rst>`__. The SRAM
figures rest on the typical-only abstract model and are estimates.


Clocking, reset and scan
========================

Clock
-----

There is one clock, ``clk``, at 1.0 GHz, and no asynchronous clock. The
``clk`` pin lies in the centre channel, and the top's clock tree starts at the
centre of the band. Each partition builds its own tree from its ``clk`` pin at
the centre of its south edge. The SRAMs hang on the partition's register tree,
not on a separate macro tree, so that they are clocked together with the
registers that drive their address.

The partition's tree uses LVT buffers (BUFx4 to BUFx12). The SRAMs' clock
pins are taken off the clock net before the
tree is built, so that the tree builder gives them no macro tree of their own,
and afterwards each SRAM is hung on a copy of the nearest leaf buffer of the
ungated tree. The routed partition has a latency of 186 ps at SS and a skew of
12.8 ps at its registers (run record
`2026-12-21-bank-route <../runs/2026-12-21-bank-route.rst>`__).

The top's tree drives the top's registers and the eight partition ``clk``
pins. The partition pins are reached earlier than the top's registers by the
partition's insertion delay, as its timing views give it, so that the
registers on both sides of every partition port see the same arrival. The
views are written one corner per session. The flat timing run across both
levels checks the result.

Reset
-----

``rst_n`` is active low and synchronous. The top registers it, holds its
internal reset until a stretch counter expires, and sends a registered copy to
the partitions, which register it again at their pin edge. Let H be the first
edge that samples ``rst_n`` high. The copy for the partitions is released at
edge H+3 and the top's internal reset at edge H+11, and ``req_ready`` and
``fill_ready`` rise at edge H+12. The stretch makes sure the partitions have
been reset and their old outputs have passed before the top leaves reset,
however short the pulse (review case S4). The behaviour seen at the ports, with
the margins that the outside may rely on, is specified in
`Henna-CBC interface <interface.rst>`__.

Scan
----

Scan is full scan with muxed scan flops. There are 16 chains, and chains 2b
and 2b+1 pass through ``u_bank<b>``. Each chain is a slice of the top's
registers followed by one chain of a partition, and both are stitched by
location in the layout. Each partition has two chains. At the top, every flop
becomes an LVT ``SDFH`` scan flop of its own drive, and the top's flops are
cut by location into 16 slices that differ by at most one flop.

Chain j runs from ``scan_in[j]`` through its top slice to the lockup latch
``scan_lockup_j``, then into ``u_bank(j/2)/scan_in[j%2]``, through the
partition's chain and out of ``u_bank(j/2)/scan_out[j%2]`` to
``scan_out[j]``. The latch (``DLLx1``) hangs on ``clk`` ahead of any clock
gate and is open while the clock is low. The partition's first flop therefore
takes at its next rising edge what the top's last flop launched at the
previous one, however late the partition's own tree is within half a period.

The plan's first estimate was about 2,000 flops per chain. The chains as
built, with their flops, lengths and outputs, are given in the table Scan
chains of `Henna-CBC interface <interface.rst>`__, section Scan and modes. The
kit's scan flop has only an inverted output, so every flop inverts. The chains
hold no other inverter and the latch does not invert, so a chain inverts once
per flop, and a bit shifted into a chain of odd length comes out inverted.
In run `2026-12-21-top-scan <../runs/2026-12-21-top-scan.rst>`__, ``scan_en``
reached all 12,315 scan enables of the top through a buffer tree of 829 nets
with at most 32 loads on a net.

Clock gates are ``cbc_clock_gate`` instances, built on the kit's ICG, on
register arrays of 64 bits or more that load under an enable. Their test
enable is ``scan_en``, so every register is clocked in shift.


Timing budgets
==============

Clock and corners
-----------------

The clock period is 1,000 ps at SS, 0.63 V, 100 C, and hold is also checked at
FF. Setup uncertainty is 30 ps and hold uncertainty 8 ps. Cells and nets carry
5% OCV derates, early and late. The SRAM has only a typical timing view, so
its delays are derated by 10%. Its 218 ps clock-to-output is timed as
240 ps. The derate does not reach the SRAM's 50 ps setup check, which the
routed reports show unchanged, so the 5 ps that a 55 ps setup would add must
come out of the C4 slack. The partition's worst setup slack of +68.4 ps covers
it. Every figure that depends on the SRAM model is an estimate.

Critical stages
---------------

.. list-table:: Stage budgets (estimates before placement)
   :header-rows: 1
   :widths: 10 45 45

   * - Stage
     - Path
     - Budget
   * - C4
     - queue head or C3 register, 8-way arbiter, 9-bit compare of every head
       with the winner, sub-bank and drain selection, to the SRAM address,
       enable and write data pins. The 14-entry match runs beside it into
       the C5 forward register
     - 1,000 - 30 - 55 = 915 ps at the SRAM pins. The launching LVT flop's
       60 ps clock-to-output, 63 ps derated, leaves 852 ps, about 811 ps of
       nominal logic and wire
   * - C5
     - SRAM read, read data wire, 2:1 sub-bank select, read data register
     - about 330 ps, so about 640 ps spare
   * - C8
     - the registered masks of every skid head and the ports' pointers to
       the far skid's own grant column and pop logic, and the far bank's
       return entry (about 450 um of repeated wire, about 250 ps) through the
       port's 8:1 select
     - about 800 ps with uncertainty and OCV, about 200 ps spare
   * - C2
     - a port's C1 register to the rename table at the centre and on to the
       farthest bank's distribution register, up to about 400 um of wire
     - about 220 ps of wire plus the lookup and credit check

C4 and C8 are the tight stages. The C4 figures use the derated SRAM setup and
are estimates.

The SRAM also needs 50 ps of hold on its inputs at every corner, 55 ps
derated. Some paths into the SRAM are short, so hold repair adds delay cells
on many of its 138 inputs at the fast corner, and we leave room for them in
the strip and the column. The routed partition holds 2,690 hold buffers.

.. list-table:: Stage slacks as placed and routed
   :header-rows: 1

   * - Stage
     - Slack
     - Where measured
   * - C4
     - +192.6 ps placed, ideal clock; +68.4 ps routed (SRAM write data)
     - `2026-12-21-bank-place <../runs/2026-12-21-bank-place.rst>`__,
       sign-off in `2026-12-21-release <../runs/2026-12-21-release.rst>`__
   * - C5
     - 591 ps placed, ideal clock
     - `2026-12-21-bank-place <../runs/2026-12-21-bank-place.rst>`__
   * - C7, into the skids
     - +419.6 ps placed, ideal clock
     - `2026-12-21-top-scan <../runs/2026-12-21-top-scan.rst>`__
   * - C8, return outputs
     - +97.3 ps placed, ideal clock
     - `2026-12-21-top-scan <../runs/2026-12-21-top-scan.rst>`__
   * - C8, skid heads to a skid's pop
     - +161.6 ps placed, ideal clock, earlier top RTL
     - `2026-12-21-top-place <../runs/2026-12-21-top-place.rst>`__
   * - top, worst (per-page read counters)
     - +59.7 ps placed, ideal clock, TNS 0, hold +40.4 ps; +50.4 ps routed
       (prefetch address register), hold +8.2 ps at FF
     - `2026-12-21-top-scan <../runs/2026-12-21-top-scan.rst>`__,
       sign-off in `2026-12-21-release <../runs/2026-12-21-release.rst>`__

The partition signs off with +68.4 ps of setup at SS and +9.0 ps of hold at
FF, and the top with +50.4 ps and +8.2 ps. Every figure through the SRAM is an
estimate.

South edge
----------

The south-edge budgets are the delays outside the block, counted from the mean
clock arrival at the port registers. What is left of the period goes to the
wire from the pin to the register, about 110 um of M7.

.. list-table:: South-edge budgets of ``henna_cbc``
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - Outside
     - Left inside (after 30 ps uncertainty)
   * - request inputs, ``rst_n``
     - 400 ps
     - 570 ps to the C1 register
   * - ``req_ready``, ``req_draw_done``, return outputs
     - 400 ps
     - 570 ps from the output register
   * - fill inputs, ``fill_ready``
     - 450 ps
     - 520 ps to the fill FIFO, from the ready register
   * - ``pf_ready``, prefetch outputs
     - 500 ps
     - 470 ps
   * - scan pins in ``func``
     - 500 ps
     - 470 ps (they carry no data in this mode)

The minimum delay outside is 0 ps on every port.

Partition ports
---------------

Every partition input comes from a top register next to the partition's edge,
and every partition output goes to a top register next to its edge. On the
top's side a path is the register's 60 ps clock-to-output, at most about 30 um
of wire from the register to the pin (about 20 ps) and perhaps one buffer,
about 100 ps in all. On the partition's side it is at most about 20 um of wire
through the strip and the hold buffers. Neither side needs much, so we split
the period evenly.

.. list-table:: Port budgets of ``cbc_bank``
   :header-rows: 1
   :widths: 35 20 45

   * - Ports
     - Outside (top)
     - Inside (partition)
   * - inputs: ``req_*``, ``fill_*``, ``ret_credit``, ``rst_n``,
       ``scan_in``
     - 500 ps max, 0 ps min
     - 470 ps from pin to register, after 30 ps uncertainty
   * - outputs: ``req_credit``, ``fill_credit``, ``ret_*``, ``scan_out``
     - 500 ps max, 0 ps min
     - 470 ps from register to pin

The same budgets apply in ``shift``. The top's share covers its 100 ps with
room for the difference between the two clock trees. In flat timing, hold
inside a block reads a few ps worse than in the block alone, so the partition
keeps about 10 ps of extra hold margin at its port registers.

Budgets at the clock pin
------------------------

A reader without the layout cannot find the mean clock arrival that the
budgets count from, so the hand-off views also give every budget as a port
delay against the clock at the level's ``clk`` pin (`Henna-CBC hand-off views
<views.rst>`__). Each delay is the budget above plus the mean arrival for an
input, and the budget less the mean arrival for an output. Setup budgets are
taken at SS and hold budgets at FF.

.. list-table:: Budgets against the ``clk`` pin
   :header-rows: 1
   :widths: 16 36 12 18 18

   * - Level
     - Ports
     - Outside
     - Max delay at SS
     - Min delay at FF
   * - ``henna_cbc``
     - request inputs, ``rst_n``
     - 400 ps
     - 835.8 ps
     - 250.2 ps
   * - ``henna_cbc``
     - fill inputs
     - 450 ps
     - 885.8 ps
     - 250.2 ps
   * - ``henna_cbc``
     - ``pf_ready``, scan inputs
     - 500 ps
     - 935.8 ps
     - 250.2 ps
   * - ``henna_cbc``
     - ``req_ready``, ``req_draw_done``, return outputs
     - 400 ps
     - -35.8 ps
     - -250.2 ps
   * - ``henna_cbc``
     - ``fill_ready``
     - 450 ps
     - 14.2 ps
     - -250.2 ps
   * - ``henna_cbc``
     - prefetch outputs, ``scan_out``
     - 500 ps
     - 64.2 ps
     - -250.2 ps
   * - ``cbc_bank``
     - every input
     - 500 ps
     - 687.4 ps
     - 106.1 ps
   * - ``cbc_bank``
     - every output
     - 500 ps
     - 312.6 ps
     - -106.1 ps

For example, a request must reach the block's pin by 835.8 ps after the clock
edge at its ``clk`` pin at SS, and may change there no earlier than 250.2 ps
after it at FF.

The clock arrivals behind these delays are below. An arrival is taken midway
between the early and the late one, as the sign-off does, and the port
registers are those that an input reaches or that drive an output (the scan
enable left out). They were measured by ``make views`` on the routed
databases (stage ``6_final``, with the hand-off extraction) of both levels in
`2026-12-21-release <../runs/2026-12-21-release.rst>`__.

.. list-table:: Clock arrival that the budgets assume
   :header-rows: 1
   :widths: 16 10 18 24 16 16

   * - Level
     - Corner
     - Mean over the registers
     - Port registers
     - Skew at the port registers
     - Furthest from the mean
   * - ``cbc_bank``
     - SS
     - 187.4 ps
     - 438, from 182.9 to 192.5 ps
     - 9.6 ps
     - 5.1 ps
   * - ``cbc_bank``
     - FF
     - 106.1 ps
     - 438, from 100.6 to 110.2 ps
     - 9.6 ps
     - 5.5 ps
   * - ``henna_cbc``
     - SS
     - 435.8 ps
     - 2,903, from 414.7 to 449.3 ps
     - 34.6 ps
     - 21.1 ps
   * - ``henna_cbc``
     - FF
     - 250.2 ps
     - 2,903, from 240.7 to 260.5 ps
     - 19.7 ps
     - 10.3 ps

Threshold voltages
------------------

SLVT cells may make up at most 28% of the cells of each level. Flops and
clock buffers are LVT, which keeps their clock-to-output and hold behaviour
alike in both levels. Other logic is LVT, with SLVT only on the critical
paths (C4, C8 and C2), and RVT where leakage can be recovered without losing
slack. The routed partition holds one SLVT cell of 15,428, and the routed top
5,527 of 64,030 (8.6%), in run
`2026-12-21-release <../runs/2026-12-21-release.rst>`__.

Modes
-----

.. list-table:: Timing modes
   :header-rows: 1
   :widths: 12 18 35 35

   * - Mode
     - Clock
     - Case analysis
     - Ports
   * - ``func``
     - ``clk``, 1,000 ps
     - ``scan_en`` = 0, so the scan muxes take functional data and the
       clock gates follow their enables
     - budgets above
   * - ``shift``
     - ``clk``, 10,000 ps
     - ``scan_en`` = 1, so every scan flop takes its scan input and every
       clock gate is open
     - every top port at 4,000 ps of the 10,000 ps period, partition ports
       as in ``func``

Synthesis and sign-off hold ``scan_en`` at 0 in ``func``. The layout flow
alone leaves it free in ``func``, so that timing repair also sees the shift
paths, and times it at the shift period with a multicycle of 10 cycles for
setup and 9 for hold. Timed at one cycle, the path from ``scan_en`` into the
partitions' scan enable trees missed by about 200 ps, and repair judged the
clock out of reach and gave up on the real paths (run record
`2026-12-21-top-scan <../runs/2026-12-21-top-scan.rst>`__). Since ``scan_en``
changes only in shift, the multicycle matches its use.


Targets
=======

.. list-table:: Targets
   :header-rows: 1
   :widths: 30 40 30

   * - Figure
     - Target
     - Judged by
   * - clock
     - 1.0 GHz at SS 0.63 V 100 C, hold also at FF, uncertainty 30 ps setup
       and 8 ps hold, 5% OCV
     - sign-off at each level, flat timing script
   * - south-edge delays
     - request in 400 ps, return out 400 ps, fill in 450 ps, prefetch out
       500 ps
     - sign-off of ``henna_cbc``
   * - partition port budgets
     - 500 ps outside on every port
     - sign-off of ``cbc_bank``
   * - read latency
     - 8 cycles at most without contention, equal for all banks
     - testbench (``+test=latency``)
   * - throughput
     - at least 7.6 reads and 30.4 fill bytes per cycle
     - testbench (``+test=workload``)
   * - cells
     - about 21,000 per partition and 18,000 at the top (estimates), planned
       after the first synthesis at about 11,200 and 31,000, with ceilings of
       22,400 and 62,000 synthesized cells; placed counts against about
       186,000 in all
     - first synthesis, run records
   * - die area
     - at most 10,143 um2 for ``cbc_bank`` and 128,334 um2 for
       ``henna_cbc``, the outlines fixed at RTL freeze
     - sign-off (goal)
   * - partition utilization
     - 54% at the start, 54.0% in the 98.55 um core
     - own script
   * - channels
     - 12 um at most
     - own script
   * - SLVT share
     - 28% of cells at most
     - own script
   * - static IR drop
     - 3% per rail, 0.5% partition and 2.5% top, 3.5 mW per active SRAM
     - sign-off
   * - routing layers
     - partition M1 to M6, top M1 to M7, power M8 and M9
     - sign-off and own script
   * - south-edge pin order
     - as in `Henna-CBC interface <interface.rst>`__
     - pin check script


RTL freeze
==========

The RTL is frozen as of now. The pending-write buffer depth is 14, and the
outlines that follow from it are fixed.

.. list-table:: Outlines fixed at RTL freeze
   :header-rows: 1

   * - Level
     - Core
     - Die
     - Run record
   * - ``cbc_bank``
     - 98.55 x 98.55 um, 54.0% at the start
     - 100.71 x 100.71 um
     - `2026-12-21-bank-place <../runs/2026-12-21-bank-place.rst>`__
   * - ``henna_cbc``
     - one row inside the north and south edges
     - 437.67 x 293.22 um
     - `2026-12-21-top-place <../runs/2026-12-21-top-place.rst>`__

After freeze, a change of the RTL needs a reason from a report, a review or
a failing test, and that reason is recorded with the change. A change that
would move either outline is an architecture change and is reviewed as one.


Verification
============

Two small Murphi models check the ordering rules that the block depends on.
``model/page_lifetime.m`` covers
draw-begin, fill, done, read, draw-end, drain and free, and
``model/pending_write.m`` follows the pending-write buffer cycle by cycle. What
they check, at what size, what they leave out and what they found is in
`Model checking <model_checking.rst>`__.

The self-checking testbench of ``henna_cbc`` is written from
`Henna-CBC interface <interface.rst>`__, and the partition is tested where it
stands, through the top. Its runs and the review cases that each one covers
are listed in `Henna-CBC design review <design_review.rst>`__. All twelve
runs pass in Verilator and in the simulator. The uncontended latency is 8
cycles for every bank, and the workload run gives 8.000 reads and 31.787 fill
bytes per cycle inside a draw, the figures that the partition's sign-off records in
`2026-12-21-bank-route <../runs/2026-12-21-bank-route.rst>`__. The hand-off
to the chip team is described in
`Henna-CBC integration notes <integration.rst>`__.

The SRAM-based timing, power and IR-drop figures in this plan rest on the
kit's typical-only abstract model of the SRAM and are estimates.


Release 1.4: a second stepping
==============================

Release 1.3 is the shipped layout, signed off at both grades. The next
tape-out of the block is a new set of base layers, so release 1.4 takes the
work that a metal fix can't do: power recovery, a full equivalence proof of
the top, and the RTL mainline brought up to the shipped function. It keeps
release 1.3's function (ECO 1 and ECO 2 included), pins, pin order, outline,
bump map and spare-cell scheme, and the one layout for both grades, built at
909 ps and signed off with the 1.0 GHz and the 1.1 GHz limits. Each level's
sign-off holds its final DEF to release 1.3's (pins, pin order, outline), so
the stepping is a drop-in for release 1.3 at both levels.

The RTL in ``rtl/`` carries release 1.3's function with ECO 1 and ECO 2
written into the modules, and ``diff -r`` against release 1.3's patched
sources is empty (commit 4d32275). The stepping's changes follow, each in a
commit of its own with its report as the reason: the read counts as kept
sums, the SRAM clock gates, the gated-clock simulation, and the power
recovery. The testbench (``tb/`` with both ECO bench patches) stays held for
the whole job, and new bench cases go in files of their own.

Where the power goes
--------------------

These figures come from the sign-off of run
`2026-12-23-r13-release <../runs/2026-12-23-r13-release.rst>`__, at TT in the
sustained workload.

.. list-table:: Power of release 1.3
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - 1.0 GHz limits
     - 1.1 GHz limits
   * - whole block, as signed off
     - 172.3 mW
     - 175.3 mW
   * - one partition
     - 16.13 mW
     - 17.70 mW
   * - the partition's two SRAMs
     - 12.70 mW
     - 13.94 mW
   * - the top's own logic (outside the eight partitions)
     - 30.7 mW
     - 33.7 mW

The top's sign-off counts each partition at the figure of the partition run
that judged its GDS, and that is the 909 ps run also under the 1.0 GHz
limits. The top's own logic therefore reads 172.3 - 8 x 17.70 = 30.7 mW at
1.0 GHz, and the block about 159.7 mW with each partition at its own 1.0 GHz
figure of 16.13 mW.

Of a partition's 16.13 mW, 12.70 mW is in its two SRAMs. 7.0 mW of that is
the 3.5 mW per active macro that the limits add, and about 5.7 mW comes from
the macro's own Liberty, almost all of it on the clock pin. The pin costs
1.345 pJ on each edge whatever ``ce_in`` does, which is about 2.69 mW a macro
at 1.0 GHz and 43 mW over the block's 16 macros. The partition's logic draws
about 3.4 mW. The top's own logic holds 65,427 placed cells against 30,994
synthesized.

Before any change we measure a breakdown of release 1.3 at both levels: the
sign-off's internal, switching, leakage, clock, sequential, combinational and
macro figures, and its per-instance table grouped by unit and by cell class,
with repeaters and clock buffers apart. It is recorded in
`2026-12-23-r13-power <../runs/2026-12-23-r13-power.rst>`__, and the
recovery below is chosen from it.

Power goals
-----------

The goals take at least 10% off release 1.3 at each level and grade. They
were set before the first layout run.

.. list-table:: Power goals of release 1.4
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Release 1.3, 1.0 GHz
     - Goal, 1.0 GHz
     - Release 1.3, 1.1 GHz
     - Goal, 1.1 GHz
   * - one partition
     - 16.13 mW
     - 14.5 mW
     - 17.70 mW
     - 15.9 mW
   * - the top's own power
     - 30.7 mW
     - 27.6 mW
     - 33.7 mW
     - 30.3 mW

The top's own power is not a figure of the sign-off. The target script sums it
from the sign-off's per-instance power table over the instances outside the
eight partitions. The sum is first checked on release 1.3's reports against
30.7 and 33.7 mW, and ``make check-power-probe`` must see the script fail on a
top own power over its goal. A goal on the top's whole figure is not used,
because it would pass with the top's own logic unchanged once the partitions
drop. Every other target of release 1.3 holds.

SRAM clock gates
----------------

The largest single item is the SRAM clock, so each macro's clock goes through
a clock gate of its own, a ``cbc_clock_gate``. The gate must
be open in every cycle in which its macro may be read or written. The macro's
``ce_in`` (``read_sub_bank | write_enable``) is combinational from the
same-slot arbiter and the pending-write buffer's drain in the cycle before
the edge, and a registered copy of it would gate the wrong edge. For example,
a request that bypasses its empty queue in cycle 10 needs edge 11, and a
registered enable would still hold cycle 9's 0 at that edge. So the gate's
enable is a superset of the accesses, built from registers.

.. list-table:: Terms of a sub-bank's gate enable (any one opens the gate)
   :header-rows: 1
   :widths: 40 60

   * - Term
     - Access that it covers
   * - a request queue head that names the sub-bank
     - a queued read that the arbiter can pick in C4
   * - an arriving request in the C3 registers that names the sub-bank
     - a read that bypasses its empty queue
   * - a pending-write entry held for the sub-bank
     - a drain into an idle sub-bank
   * - an arriving fill in the C3 registers for the sub-bank
     - a direct write
   * - ``scan_en``
     - every edge in ``shift``, as for every other clock gate

The enable is a few gates after flops, with no arbiter in its path, so the
SRAM read cycle still carries only the macro's wire and the sub-bank select,
and ``ce_in`` still decides whether the macro is accessed. The enable may open
the gate in a cycle without an access, which costs power only. It must never
close the gate in a cycle with an access.

The gate drives the macro's 25 fF clock pin, which must see its clock within
the macro's 227 ps slew limit at SS and the level's clock slew limit at TT.
An ICGx1 gives about 355 ps and 200 ps there, so the wrapper offers an ICG of
about x4 or larger, and the SRAM gates use it. Before the clock tree is
built, the clock step takes each macro's clock pin off the clock net, and
afterwards it hangs a copy of the nearest leaf buffer of the ungated tree in
its place. With the gates, the gate's clock input goes on that copy and the
macro stays on the gate's output, so the tree still balances the macro's
clock pin against the registers that it talks to. The macro pin's arrival and
the SRAM's 50 ps hold at FF are recorded before and after the change.

In the sustained workload each bank gets one read a cycle, all on the parity
of the draw that is being read, so the read macro is accessed in every cycle
and the fill macro in about two cycles of eight. The gate then holds the fill
macro's clock in about three cycles of four and saves about
0.75 x 2.69 = 2.0 mW a partition at 1.0 GHz. The partition's goal needs
16.13 - 14.5 = 1.63 mW, so the gate alone leaves about 0.4 mW of margin, and
the recovery in the logic below gives the rest. We do not know whether the
kit's model of the macro's clock pin stands for a real macro, so the saving
is an estimate like every SRAM figure.

An always-enabled gate changes no data, and the testbench sees only the
ports, so the gating is checked by a simulation of our own beside the scan
shift simulation (``make gated-clock-sim``). Each macro's gated clock must
have an edge in every cycle with an access, and none in a cycle in which no
request, fill or pending-write entry names its sub-bank. The check must be
seen to fail on an always-enabled gate (``make gated-clock-probe-open``) and
on a gate that misses an access (``make gated-clock-probe-miss``). It also
checks the table of enable terms above: outside ``shift``, any term that
names the sub-bank must give an edge, so a term left out fails even where
no access needs it (``make gated-clock-probe-term``, the arriving-request
term left out).

Read counts
-----------

Release 1.3's RTL writes each page's read-count update as 16 conditional
steps, which synthesis builds as one adder tree, and the top's RTL comparison
leaves bits 1 to 10 of every count (160 compare points) on random cycles
(run record `2026-12-22-r13-equiv <../runs/2026-12-22-r13-equiv.rst>`__). We
write the count as two port sums that synthesis keeps, a form that gave a full
proof in a trial on release 1.3's base. The function is unchanged.

The cost is in timing. The count's delivery inputs come straight from the
eight ports' return selects across the band, and that was the top's worst
path before repair in the grade's trials. The kept sums cost about 19 ps of
flat setup at 909 ps on the base (+18.6 ps to -0.3 ps), and release 1.3 as
shipped reads +13.2 ps flat, so the change alone would leave about -6 ps. The
count change is therefore laid out first, as a routed step of its own with no
power recovery in it, and it must read a flat setup margin of at least 0 ps
at 909 ps before recovery starts. A fix there must keep the ports' behaviour
as specified. A register on the delivery inputs, for example, moves a page's
release by a cycle, which the interface and the page-lifetime model must then
allow. If the step can't close after three well-founded attempts, release 1.4
keeps release 1.3's form and the 160 points stay listed with their cause.

Power recovery
--------------

The rest of the saving is physical and synthesis work, chosen from the
measured breakdown: the clock tree's buffers and their sizes, the repeaters
of the band's long buses (layer assignment on M6 and M7, so that fewer are
needed), gate sizing and Vt on paths with slack, and the leakage of SLVT cells
at the typical corner. The one layout must still meet 909 ps, where release
1.3's flat setup margin was +13.2 ps. Recovery therefore touches only paths
with at least 30 ps of setup slack at 909 ps in the flow's own extraction, and
leaves every other path as it is.


Release 1.5: the 1.2 GHz bin
============================

Release 1.4 is signed off with the 1.0 and 1.1 GHz limits from one layout
built at 909 ps. The product adds a 1.2 GHz bin of the same part, so release
1.5 is a third stepping: one new layout of both levels, built at 833 ps and
signed off with the 1.0, 1.1 and 1.2 GHz limits. The period is 1.2 GHz
rounded down to the picosecond (833.3 ps gives 833 ps), so the bin's
constraints are never looser than its clock. Release 1.5 keeps release 1.4's
function, the SRAM clock gates with their enable, the kept read sums, the
spare-cell scheme, the pins, pin order, outline and bump map, and it is a
drop-in for release 1.4 at both levels.

Read latency stays 8 cycles for every bank, and throughput 8 reads and 32
bytes of fill per cycle. No stage is added or moved, so the read pipeline
table above holds as it stands. Every other target holds in every bin: the
south-edge budgets of 400, 400, 450 and 500 ps, uncertainty of 30 and 8 ps,
5% OCV, SLVT at most 28% of each level's cells, the drop split of 0.5% and
2.5%, the layers, channels and outlines, and scan shift at 100 MHz. An SRAM
draws the same energy per access, so it counts 3.5 / 0.833 = 4.20 mW while
active at 833 ps, which the bin's limits round up to 4.21 mW.

What is short at 833 ps
-----------------------

Hold does not depend on the period. The SRAM read (C5) took about 380 ps as
placed (591 ps of slack at 1,000 ps), so it keeps about 420 ps at 833 ps.
Everything else loses 909 - 833 = 76 ps against release 1.4. The scan pins
carry no data in ``func`` and are timed at half a period each way, so their
paths lose half as much, 38 ps. As in the 1.1 GHz grade, each shortfall is
taken from the extraction that the next level reads, so a partition that
closes in its own sign-off must also close in the top's views and in the flat
run.

Before any layout we timed release 1.4's routed databases of both levels
with the bin's constraints (run record
`2026-12-23-r15-start <../runs/2026-12-23-r15-start.rst>`__). The expected
figures below are release 1.4's less 76 ps, or 38 ps for the scan outputs,
and the measured ones are that record's.

.. list-table:: Release 1.4's layout timed at 833 ps
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Expected
     - Measured
   * - partition setup, own sign-off
     - about -25 ps
     - -25.1 ps
   * - partition setup, flow's extraction that the top reads
     - about -36 ps
     - -35.6 ps
   * - SRAM input setup at SS, even / odd, with the 5 ps SRAM derate
     - about -36 / -32 ps
     - -35.7 / -32.2 ps
   * - top setup, own sign-off
     - about -50 ps
     - -50.3 ps
   * - flat setup across both levels
     - about -53 ps
     - -52.5 ps
   * - prefetch outputs, flat
     - about -40 ps
     - -45.6 ps
   * - scan outputs in ``func``, flat
     - about -11 ps
     - -14.6 ps
   * - port register clock spread at SS (limit 41.65 ps)
     - 39.4 ps
     - 39.4 ps
   * - hold at FF, partition / top / flat
     - unchanged
     - +7.5 / +15.5 / +8.3 ps

No path between the two levels fails. In the partition the failing paths are
the request queues' pointers and the SRAM inputs. At the top they are inside
``u_request``, at the fill, prefetch and reset inputs, and at the outputs,
which read worse flat. Release 1.4's power recovery raised thresholds wherever
30 ps remained at 909 ps, so most of these paths now run through RVT cells,
and LVT on them is the first lever before SLVT (the partition holds 9 SLVT
cells).

The flat run reads output paths tighter than the top's own run. It counts the
south-edge budgets from the mean clock arrival of every register, and the
partitions' registers clock 31.1 ps earlier than the top's at SS, so that
mean falls from 430.8 to 408.8 ps. That is why the prefetch outputs read
-45.6 ps flat against -6.0 ps in the flow. The scan outputs in ``func`` are
kept as a class of their own, because they lose only 38 ps, and they too read
worse flat. Their one failing path runs from a partition's chain end to the
south edge through seven SLVT repeaters.

The SRAM inputs close in the logic ahead of the macro's pins. The C4 budget at
the pins is 833 - 30 - 55 = 748 ps, 685 ps after the launching flop's 63 ps.
A later macro clock would buy setup there, but the macro's clock moves at FF by
about 0.56 of its move at SS. Delaying the even macro's clock by the 35.7 ps
that it needs would take about 19.8 ps of its +22.4 ps of hold at FF (with the
derate, so against the 55 ps window) and leave +2.6 ps. The macro clock
therefore stays where it is, and any later move of it records the SRAM's hold
at FF. The hold buffers on the SRAM inputs cost setup on the same pins (110 ps
of three buffers on the worst path), so they belong on the short branches
ahead of the selects where the logic allows.

Budgets at 833 ps
-----------------

The south-edge budgets outside the block are unchanged, so every data port
keeps 76 ps less inside the block, and the scan pins 38 ps less.

.. list-table:: South-edge budgets of ``henna_cbc`` at 833 ps
   :header-rows: 1
   :widths: 40 25 35

   * - Ports
     - Outside
     - Left inside (after 30 ps uncertainty)
   * - request inputs, ``rst_n``
     - 400 ps
     - 403 ps to the C1 register
   * - ``req_ready``, ``req_draw_done``, return outputs
     - 400 ps
     - 403 ps from the output register
   * - fill inputs, ``fill_ready``
     - 450 ps
     - 353 ps
   * - ``pf_ready``, prefetch outputs
     - 500 ps
     - 303 ps
   * - scan pins in ``func``
     - 416.5 ps, half the period
     - 386.5 ps

The partition's ports keep half the period on each side, 416.5 ps outside and
386.5 ps inside after uncertainty. The layout flow times ``scan_en`` in
``func`` with a multicycle of 10 cycles, which is 8.33 ns at 833 ps, tighter
than the 10 ns shift period that it stands for, so the flow's check stays on
the safe side.

The clock spread at the port registers is held to 5% of each bin's period,
50, 45.45 and 41.65 ps. With one layout the spread in ps is the same in every
bin, so only the 833 ps limit binds. Release 1.4's layout reads 39.4 ps,
2.25 ps inside it.

A drop-in also keeps the clock reference of the south-edge budgets. The chip
clocks its facing registers at the ``clk`` pin's arrival plus the mean arrival
at the block's port registers. That mean moved from 445.9 to 430.8 ps at SS
between releases 1.3 and 1.4, and a mean 15 ps later would turn the chip's
400 ps return-output budget into 385 ps. Release 1.5 therefore holds the mean
in the budget files within 10 ps of release 1.4's, 430.8 ps at SS and
247.1 ps at FF (review finding D1).

Flow changes for 833 ps
-----------------------

The causes in the first record set the following changes to the flow. Each
cause was measured on release 1.4's layout in that record, and what each
gained at 833 ps in the four development builds of run 2026-12-23-r15-layout.

.. list-table:: Flow changes of release 1.5
   :header-rows: 1
   :widths: 40 45 15

   * - Change
     - Cause, as measured on release 1.4's layout
     - Effect
   * - Hold repair at the top with the clock paths underated
       (``flow/scripts/hold_repair.tcl``, ``HOLD_CLOCK_UNDERATED``). The
       repair times hold without clock reconvergence pessimism removal, so
       the derates on the tree that launch and capture share read as skew.
       It now runs with the clock paths' derates at 1 and an aim that covers
       their unshared part, and the constraints are read again afterwards.
       The routed repair's second pass at SS (40 ps aim) is left out.
     - 22,080 hold buffers on 12,741 endpoints. Without CRPR the worst hold
       at FF is -14.4 ps with 11,318 endpoints under the 20 ps aim, and with
       CRPR, as sign-off times it, +15.8 ps with 277. The buffers cost
       171 ps of setup on the worst fill input and 79 ps on
       ``req_ready[2]``.
     - The top's hold buffers fell to 8,539 (run 4), with hold +2.1 ps at FF through the views and flat.
   * - The partition's tree is built with ``-max_skew 12`` (was 25).
     - The partition's worst path loses 32.6 ps to the clock, 13.8 ps of
       it real skew between two branches, which ``-max_skew 25`` allows.
     - The partition reads +59.0 ps setup and +8.4 ps hold at 833 ps in its own sign-off, with 11.9 ps of skew.
   * - A margin on the south-edge ports in the flow's constraints alone
       (``FLOW_PORT_MARGIN``: output setup and input hold). Sign-off reads
       the same constraints without it.
     - The flat run's mean arrival is 22.0 ps earlier at SS (408.8 against
       430.8 ps), and on ``pf_addr[39]`` the flat required time is 39.7 ps
       tighter than the flow's.
     - With 35 ps on outputs and 15 ps on inputs' hold (run 2) the flat outputs passed, but the input margin padded the fill FIFO's gate enables (-20.2 ps); kept at 15 ps on outputs alone.
   * - The prefetch registers are placed in a strip of their own above the
       prefetch pins.
     - ``pf_ready`` to the address registers fails by 45.8 ps in the flow,
       and ``pf_addr[39]`` carries 72 ps of wire.
     - ``pf_ready`` still missed by 9.5 ps in run 2; the path met once the tree's aim moved (run 3).
   * - The top's tree aims at the partitions' mean register arrival. The
       flow reads its own copy of the partition's views
       (``scripts/cts_view.py``), whose clock insertion is lowered to the mean
       arrival that the partition's budget file states. Timing arcs, checks
       and the views that sign-off reads are unchanged.
     - Balanced on the partition's latest register (222.8 ps from its pin),
       the partition's registers (199.6 ps on average) clock about 23 ps
       early, about 31 ps with the derates.
     - Budgets' mean arrival 427.7 / 252.4 ps (463.5 / 272.8 ps before it), port register spread 33.1 ps (49.5 ps before), flat setup +14.0 ps.
   * - Hold buffers at capturing pins in the top's routed repair. An endpoint
       still under its hold margin at FF, timed with the full derates and
       CRPR, gets one buffer before its pin, where setup keeps a margin at
       SS. A buffer at the pin leaves other paths through the same logic and
       the clock gates' enables as they are.
     - Follows from the two changes above. The underated repair leaves the
       derate on the unshared tree to its aim, and the flat run's earlier
       reference takes hold from the inputs.
     - 154 pins in run 3 and 232 in run 4; the flat run's hold at FF +2.1 ps.

Moving the top's tree costs partition-to-top hold, which must be read at FF,
and it can move the mean arrival that review finding D1 holds, so the target
script checks each bin's budget files against release 1.4's. The record's
other proposals (LVT on the failing paths before SLVT, the SRAM inputs' hold
buffers on the short branches, and placement of the reset, return valid and
bank index registers towards their pins) are not among these changes. One
more change came from the third build: the fill FIFO's six clock gates sit
halfway down the tree, so their enables have 150 ps less than a register's
input, and the routed repair swaps a gate whose enable keeps less than 10 ps
of setup to SLVT, which took the top from -15.0 to +5.8 ps.

Power ceilings
--------------

One layout serves every bin, so what the faster layout costs in power the
1.0 and 1.1 GHz parts pay too. The block's power is the eight partitions at
their own bin's figure plus the top's own power, summed by the target script
from each bin's sign-offs. The top's whole figure is not used, because it
counts each partition at whichever partition report its sign-off reads
(review findings C5 and D3).

Release 1.4 reads 8 x 12.44 + 27.31 = 126.8 mW with the 1.0 GHz limits and
8 x 13.65 + 30.00 = 139.2 mW with the 1.1 GHz limits. The ceilings allow 5%
more, and the 1.2 GHz ceiling is the 1.1 GHz one scaled by 909 / 833.

.. list-table:: Block power ceilings of release 1.5
   :header-rows: 1
   :widths: 25 25 25 25

   * - Limits
     - Release 1.4
     - Ceiling
     - Derivation
   * - 1.0 GHz
     - 126.8 mW
     - 133.2 mW
     - 1.05 x 126.82
   * - 1.1 GHz
     - 139.2 mW
     - 146.2 mW
     - 1.05 x 139.20
   * - 1.2 GHz
     - 151.8 mW
     - 159.5 mW
     - 146.2 x 909 / 833

Release 1.4's 151.8 mW with the 1.2 GHz limits comes from the power check
alone on its layout (8 x 14.89 mW and 32.73 mW of the top's own, run record
`2026-12-23-r14-power <../runs/2026-12-23-r14-power.rst>`__), so the 833 ps
layout has 7.7 mW for SLVT cells and repair before the ceiling binds. ``make
check-block-power`` holds each bin to its ceiling, and ``make
check-block-power-probe`` fails on a block over its ceiling and on a missing
sign-off. Power recovery on the new layout touches
only paths with at least 30 ps of setup slack at 833 ps in the flow's
extraction, and paths to output ports are held to more, as in release 1.4.

Sign-off and drop-in
--------------------

Sign-off has six configurations, ``cbc_bank``, ``cbc_bank_1100``,
``cbc_bank_1200``, ``henna_cbc``, ``henna_cbc_1100`` and
``henna_cbc_1200``. Each includes its locked limits unchanged and reads its
own bin's constraints. Each top configuration points its partition at the
report of its own bin's partition sign-off, so that the top's levels check,
power and drop count the partitions at that bin's figure and not at whichever
partition run finished last (review finding D3).

Each level's frozen table keeps pins, pin order and outline against release
1.4's final database of that level. ``make r14-finals`` rebuilds both from
08d63b6 at the thread counts of release 1.4's release run (4 for the
partition and 8 for the top) and holds both final DEFs to the full sha256 in
``flow/release_14_finals.sha256``. Both repeat. Release 1.4 stays buildable
from its commit, as the earlier releases are.

The project's own checks run at all three periods: flat timing across both
levels, the targets with the clock spread at 5% of each period and the mean
arrival against release 1.4's, the power ceilings, scan shift, the
gated-clock simulation, the spare grid, pin order, floorplan and chains.
