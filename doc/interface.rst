====================
Henna-CBC interface
====================

Henna-CBC is seen from the shader core through four interfaces on its south
edge: eight request ports, eight return ports, the fill interface from L1 and
the prefetch request port to L1, together with ``clk``, ``rst_n`` and the scan
pins. This specification gives what is seen at every port of ``henna_cbc`` and
of its partition ``cbc_bank``, fully enough to verify the block from its ports.
The reasons behind the sizes are in the `Henna-CBC plan <plan.rst>`__.


Conventions
===========

There is one clock, ``clk``, and every port is sampled at its rising edge.
Edge k is the rising edge that ends cycle k-1. A transfer happens in a cycle in
which both the valid and the ready of an interface are high, and the block
takes it at the following edge. The return interface has no ready.

Buses of several ports are packed vectors, and port p's field of a width W
is ``[W*p +: W]``. For example, ``req_slot[8*p +: 8]`` is port p's slot.

Every output of ``henna_cbc`` is driven straight from a register.


Ports of ``henna_cbc``
======================

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - the only clock, 1.0 GHz in operation, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``req_valid``
     - in
     - 8
     - port p presents a read
   * - ``req_ready``
     - out
     - 8
     - port p can take a read this cycle (registered)
   * - ``req_draw``
     - in
     - 16
     - draw tag of the read, 2 bits per port
   * - ``req_range``
     - in
     - 16
     - range of the draw, 2 bits per port
   * - ``req_slot``
     - in
     - 64
     - slot offset in the range, 8 bits per port
   * - ``req_tag``
     - in
     - 32
     - collector tag, 4 bits per port, echoed with the return
   * - ``req_draw_done``
     - out
     - 4
     - one-cycle pulse per draw tag when that draw is completely filled
   * - ``ret_valid``
     - out
     - 8
     - a return for port p this cycle
   * - ``ret_tag``
     - out
     - 32
     - the collector tag of the read, 4 bits per port
   * - ``ret_data``
     - out
     - 1024
     - the slot, 128 bits per port
   * - ``fill_valid``
     - in
     - 1
     - a fill beat or configuration packet is presented
   * - ``fill_ready``
     - out
     - 1
     - the fill interface can take a transfer this cycle (registered)
   * - ``fill_config``
     - in
     - 1
     - the transfer is a configuration packet
   * - ``fill_id``
     - in
     - 11
     - {page[3:0], beat[6:0]} of a beat, copied from the ``pf_id`` of its
       prefetch
   * - ``fill_data``
     - in
     - 256
     - two slots of a beat, or a configuration packet
   * - ``pf_valid``
     - out
     - 1
     - a prefetch request is presented
   * - ``pf_ready``
     - in
     - 1
     - L1 takes the prefetch this cycle
   * - ``pf_addr``
     - out
     - 43
     - L1 address of 32 bytes, byte address bits [47:5]
   * - ``pf_id``
     - out
     - 11
     - {page[3:0], beat[6:0]}, to be returned as ``fill_id``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in operation
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs

There are 1,573 pins.


Address map
===========

A slot is 128 bits (16 bytes). A draw names a range by its 2-bit draw tag and
2-bit range number, and a slot inside the 4 KB range by an 8-bit offset. The
rename table maps {tag, range} to one of 16 physical pages.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - bank
     - ``slot[2:0]``
   * - sub-bank inside the bank
     - ``page[0]``, 0 for even and 1 for odd
   * - SRAM address inside the sub-bank
     - {``page[3:1]``, ``slot[7:3]``}
   * - L1 byte address of slot s of range r
     - base_r x 32 + s x 16
   * - beat b of a range
     - slots 2b and 2b+1, from ``pf_addr`` = base_r + b
   * - banks written by beat b
     - bank (2b mod 8) from ``fill_data[127:0]`` and bank (2b+1 mod 8) from
       ``fill_data[255:128]``, both at index {page, ``b[6:2]``}

For example, beat 22 of page 9 carries slots 44 and 45. It writes bank 4 and
bank 5, in their odd sub-banks, at SRAM address {3'b100, 5'b00101}.


Configuration packets
=====================

A transfer with ``fill_config`` high is a configuration packet. Its
``fill_id`` is ignored, and so are the bits of ``fill_data`` not listed here.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Field
     - Bits of ``fill_data``
     - Meaning
   * - kind
     - [0]
     - 0 draw-begin, 1 draw-end
   * - draw tag
     - [2:1]
     - the draw
   * - range mask
     - [6:3]
     - bit r marks range r (draw-begin only)
   * - base of range 0
     - [50:8]
     - L1 address of the range in 32-byte units (draw-begin only)
   * - base of range 1
     - [98:56]
     - as above
   * - base of range 2
     - [146:104]
     - as above
   * - base of range 3
     - [194:152]
     - as above

In general, the base of range r lies at ``fill_data[8 + 48*r +: 43]``. A
draw-end uses only the kind and the tag.


Request and return
==================

Handshake
---------

Port p transfers a read in a cycle with ``req_valid[p]`` and ``req_ready[p]``
high. While ``req_ready[p]`` is low, the port takes nothing, and the outside
may hold, change or withdraw its request.

Each transfer is answered exactly once by a cycle with ``ret_valid[p]`` high,
in which ``ret_tag[4*p +: 4]`` is the request's tag and
``ret_data[128*p +: 128]`` is the slot. The return port has no back-pressure,
and the collector takes every return. While ``ret_valid[p]`` is low,
``ret_tag`` and ``ret_data`` of port p carry no meaning (the block holds their
last value, except in cycles r+1 and r+2 of a reset (section Reset), when
returns that were under way may still load them).

Latency
-------

A read transferred in cycle 0 that meets no other traffic at its bank returns
in cycle 8, whichever bank it reads. Reads from several ports to one slot,
presented in the same cycle with no other traffic at that bank or for those
ports, all return in cycle 8. Traffic here is a read of another slot of that
bank transferred in cycle 0, or a read transferred earlier to that bank or by
one of those ports that is still outstanding in cycle 0 and returns more than
8 cycles after its transfer. Under contention a read returns later, and no
upper bound is specified.

Ordering
--------

The returns of one port are in request order among reads of one bank. Between
reads of different banks the order is free, and the tag tells them apart.

Return arbitration
------------------

Each bank's returns wait in a four-entry skid buffer at the top. An entry
holds the slot, the mask of the ports that it serves and their tags. In every
cycle each port takes at most one entry, from one of the skid heads whose
remaining mask holds the port. Each port chooses among those banks in
round-robin order, starting with the bank after the one it served last, and
after reset each port starts its search at bank 0. An entry leaves its skid
once every port in its mask has taken it, so one merged read may reach its
ports in different cycles. Every skid works out its own column of all ports'
grants from the registered skid-head masks and the ports' pointers.

The bank a port served last changes only in a cycle in which the port takes
an entry. An entry stands at its skid head from the cycle before the earliest
cycle in which it can return, which is cycle 7 for an uncontended read
transferred in cycle 0. For example, if port 0 last took an entry of bank 3,
and entries of banks 2 and 5 for port 0 stand at their skid heads in cycle 9
with no other entry for it, the return from bank 5 appears in cycle 10 and the
one from bank 2 in cycle 11.

Readiness
---------

The top keeps 8 request credits for each port and bank. A read takes one credit
of its bank at the second edge after its transfer and gets it back when it
leaves the bank's queue. ``req_ready[p]`` is high only while every bank holds
at least two credits for port p. One port can therefore keep one read per cycle
going to any mix of banks when it meets no contention, and eight ports can
together sustain eight reads per cycle. ``req_ready`` never drops for any
reason other than credits and reset.


Fill
====

Handshake
---------

L1 transfers a fill beat or a configuration packet in a cycle with
``fill_valid`` and ``fill_ready`` high. ``fill_ready`` is registered and
depends only on the occupancy of the six-entry fill FIFO. It is high in a
cycle when the FIFO holds fewer than six entries after the previous cycle's
push and pop, so a transfer taken while it is high always fits.

Every transfer enters the fill FIFO, and transfers are handled in the order in
which they arrived. At the head of the FIFO:

* a beat is dispatched to its two banks when the top holds a pending-write
  credit at both. Otherwise it waits, and everything behind it waits too.
* a draw-begin moves into the four-entry command queue at once. One that
  waits there for free pages holds up only the command queue, never the FIFO.
* a draw-end takes one cycle at the head and marks as ending the pages of
  the draw that its tag last started, using that draw's mask and rename
  entries. From ECO 2 it also clears that mask, and a draw-end whose tag's
  draw is still active marks nothing (Duplicate draw-ends below).

When the beats of a draw spread over the banks and the read traffic leaves
the sub-banks idle cycles, the fill interface takes one transfer per cycle,
32 bytes of fill per cycle.

A beat's ``fill_id`` must be the ``pf_id`` of the prefetch it answers. Beats
of different prefetches may come back in any order, with any delay.

Draw completion
---------------

``req_draw_done[t]`` pulses high for exactly one cycle once every beat of
every marked range of the draw of tag t has been dispatched to the banks and
the streamer has left the draw. If edge d dispatches the last beat, the pulse
is in cycle d+2 at the earliest. A beat transferred in cycle f is dispatched
at edge f+2 at the earliest, so the pulse comes at least four cycles after the
last beat of the draw was transferred. A draw-begin with an empty mask takes
its turn at the head of the command queue like any other, starts once the
streamer is idle, and pulses in the cycle in which a draw with ranges starting
at the same edge would present its first prefetch (cycle f+4 for a draw-begin
transferred in cycle f while the streamer is idle and the fill FIFO empty).

The first pulse of ``req_draw_done[t]`` after the cycle in which a draw-begin
of tag t was transferred belongs to that draw. A read transferred in the cycle
of that pulse or later sees the draw's data, because such a read reaches its
bank's C4 stage at least four edges after the last beat did.

Draw start and allocation
-------------------------

Draw-begins wait in the command queue in the order in which they arrived. The
head starts when the prefetch streamer is idle and at least as many pages are
free as its mask marks. For each marked range, in ascending order, the
streamer then spends one cycle with ``pf_valid`` low to take a free page and
write the rename entry, and sends the range's 128 prefetches. The command
leaves the queue one cycle after its last prefetch is taken. The next draw
then starts at edge c+3 at the earliest, where c is the cycle of that last
prefetch transfer, and presents its first prefetch in cycle c+4.

The page is the lowest-numbered free page of the preferred parity, or the
lowest-numbered free page if none of that parity is free. The preferred
parity is the opposite of the parity of the last page allocated to the
previous draw that had a range, and it is even after reset. Page choice is
seen outside only in ``pf_id``.

The top counts per page the outstanding reads (11 bits), the outstanding
prefetches (8 bits) and the dispatched beats (8 bits), each updated one cycle
late from registered inputs. A page is freed when it is ending, both its
outstanding counts are zero and no read or prefetch of it is still waiting to
be counted. An ending page whose prefetches have all been answered can be
taken by an allocation from cycle max(e, R) + 2, where e is the cycle in which
its draw-end is at the FIFO head and R the cycle in which its last read
returns. A read transferred no later than the cycle in which its draw-end
is transferred therefore still holds the page.


Prefetch
========

The streamer presents one prefetch at a time. ``pf_valid`` stays high, with
``pf_addr`` and ``pf_id`` unchanged, until a cycle with ``pf_ready`` high,
which is the transfer. The next prefetch follows in the cycle after a
transfer, so inside a range the streamer sends one prefetch in every cycle in
which ``pf_ready`` is high. For each marked range, in ascending order of
range, it requests beats 0 to 127, with ``pf_addr`` = base_r + beat and
``pf_id`` = {page, beat}, with one cycle of ``pf_valid`` low before each
range. The prefetches of one draw are all sent
before those of the next draw start. While ``pf_valid`` is low, ``pf_addr``
and ``pf_id`` carry no meaning.

L1 must answer each prefetch transfer with exactly one beat on the fill
interface, carrying the 32 bytes at ``pf_addr`` (lower address in
``fill_data[127:0]``) and ``fill_id`` equal to ``pf_id``.


Scheduler rules
===============

The following are obligations of the shader core's scheduler and of L1. The
testbench checks them with assertions on its own stimulus.

1. Reads of a draw use only the ranges marked in its draw-begin, and are
   transferred from the cycle of its done pulse on. The last read of a draw
   is transferred at least one cycle before its draw-end is presented.
2. A draw-end of tag t is presented from the cycle of the done pulse of the
   draw of tag t on, never earlier.
3. A draw-begin of tag t is transferred only after the draw-end of the
   previous draw of tag t. No draw survives a reset, and after reset every
   tag may begin.
4. L1 returns exactly one beat for each prefetch transfer, in any order, and
   nothing for a prefetch transferred before a reset (the L1 side is reset
   together with the block). From release 1.1 a beat for a page with no
   prefetch outstanding is dropped (Stray fill beats below).
5. A range's base address does not wrap within the range, so base_r + 127 is
   below 2^43.
6. The collector takes every return.

The block keeps ``pf_valid``, ``pf_addr`` and ``pf_id`` unchanged until
``pf_ready``, and the testbench checks that too.

A read that breaks rule 1 because its draw has not had its done pulse yet is
still answered exactly once with its tag, at the usual latency. Its data is
undefined. It may be the page's old contents, part of the new fill, or, in
simulation, unknown where the SRAM word was never written. A fill beat that
breaks rule 4 is handled as the next section describes, and a draw-end that
breaks rule 2 as Duplicate draw-ends describes. If any other rule is broken,
the block's behaviour is undefined until the next reset.


Stray fill beats (change of release 1.1)
========================================

Release 1.0 dispatched every fill beat to its two banks. A beat that answers no
prefetch (a stray) could then overwrite constants of a draw that is still being
read, and it took its page's prefetch count below zero, so the page was never
freed and later draw-begins waited for pages until the next reset. Release 1.1
drops such a beat when it can tell that nothing waits for it.

A fill beat (``fill_config`` low) at the head of the fill FIFO is dropped when
its page, the page field of ``fill_id``, has no prefetch outstanding. A dropped
beat is popped in one cycle, like a draw-end. It takes no pending-write credit,
writes no bank and changes no count. All other beats are dispatched as before.

The page tracker counts a prefetch and a dispatched beat one cycle after the
event, so the test adds what is still waiting to be counted. For page p in
cycle c:

    outstanding(p) = count(p) + prefetch(p) - beat(p)

where count(p) is the tracker's prefetch count, prefetch(p) is 1 if a prefetch
of p was transferred in cycle c-1, and beat(p) is 1 if a beat of p was
dispatched in cycle c-1. The beat is dropped when outstanding(p) is zero. Some
cases:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - a stray beat for a free page, or for a page whose prefetches have all
       been answered (a finished draw that is still being read)
     - Dropped. The draw's reads return its own data, and the page is freed
       once its draw-end and reads drain.
   * - a copy of a page's last beat, right behind it at the FIFO head
     - Dropped. The first beat's dispatch is still waiting to be counted, and
       outstanding(p) is 1 - 1 = 0.
   * - a beat answering a prefetch transferred in the cycle before
     - Dispatched. That prefetch is still waiting to be counted, and it counts.
   * - a stray beat in the first cycles after a reset
     - Dropped, since a reset leaves every page without prefetches.
   * - a stray beat for a page with a prefetch truly outstanding (a duplicate,
       or a stray for a page just given to a new draw)
     - Undefined, as in release 1.0. The beat is dispatched and counted as an
       answer, so the real answer that follows may be dropped, and a word of
       the page may hold the stray's data until it is filled again. The page
       is still freed.

The drop changes no pin, latency, throughput, reset or scan behaviour. The
fill registers beside each partition take the head's index and data whenever
its credits are held, and only their valid bit carries the drop, so a partition
sees a dropped beat as no beat.


Duplicate draw-ends (change of ECO 2)
=====================================

The draw table holds a range mask for each tag, written when the tag's draw
starts. A draw-end marks as ending the pages that the mask and the tag's
rename entries name. Releases 1.0 to 1.2 keep the mask after the draw ends,
so a second draw-end of the same draw from L1 (a duplicate, which breaks rule
2) marks those pages again. A page that has since gone to another draw is then
freed as soon as its counts drain, while that draw still uses it, and the next
draw-begin can take it and overwrite it. For example, draw A of tag 0 ends and
frees page 3, and draw B of tag 1 takes page 3 and starts its fill. A duplicate
of A's draw-end marks page 3 ending, and page 3 is freed and given to draw C
while B is still being read. A duplicate that arrives after the next draw of
tag 0 has started does the same harm. That draw writes its rename entries one
range at a time, so the entries of its later ranges still name A's pages for
about 130 cycles per range.

From ECO 2 the draw table decides at the FIFO head, from its own state alone.
A draw is active from the edge at which it starts until its done pulse.

* A draw-end whose tag's draw is active is dropped. It marks no page and
  leaves the mask as it is.
* Any other draw-end marks its pages as before and clears its tag's mask, so
  a later duplicate of it marks nothing.
* A draw of the same tag that starts in the same cycle writes its mask over
  the clear.
* Every draw-end still takes exactly one cycle at the head.

Legal traffic never presents a draw-end while its draw is active (rule 2), so
it sees no change. Pins, latency, throughput, reset and scan are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - a duplicate after the draw's own draw-end, also once its pages have
       gone to another draw
     - Marks no page, since the first draw-end cleared the mask. The other
       draw keeps its pages and its data.
   * - a duplicate while the tag's next draw is active, including the cycles
       before that draw's later ranges have rename entries
     - Dropped. The next draw fills, pulses done and is freed by its own
       draw-end as usual.
   * - a duplicate while the tag's next draw-begin waits in the command queue
     - Marks no page. If that draw starts in the same cycle, its mask stands.
   * - several duplicates back to back at the head
     - Each takes one cycle and marks no page.
   * - a draw-end of a tag with no draw since reset, including one taken in
       the first cycle after a reset
     - Marks no page, since reset clears every mask.
   * - a duplicate after the done pulse of the tag's next draw and before that
       draw's own draw-end
     - Undefined. The table cannot tell it from the real draw-end, so it ends
       that draw early. The draw's pages are marked ending while the scheduler
       may still read them, and its own draw-end then marks nothing. Only that
       draw's pages can be affected.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - two or more ports read one slot
     - Each read is answered once, with its own port's tag and the slot's
       data. Reads that stand at the heads of their queues in one bank in the
       same cycle share one SRAM read (a merge). Only heads merge, and a read
       that arrives behind a non-empty queue of its port waits there. One
       merged entry may be delivered to its ports in different cycles, since
       each port takes at most one bank per cycle.
   * - two ports read different slots of one bank in one cycle
     - The bank serves one slot per cycle, choosing among the ports in
       round-robin order. The other read returns at least one cycle later. The
       order between the two ports is free.
   * - one port reads one slot twice
     - Two SRAM reads, answered in request order.
   * - two reads of one bank that fall in different sub-banks
     - Still one read per cycle, since the bank serves one slot per cycle.
   * - a read and a fill of one slot reach the bank's C4 stage in the same
       cycle
     - The read returns the data held before that fill. Under rule 1 this
       cannot happen at the top's ports, since a legal read reaches C4 at
       least one cycle after the last beat of its draw.
   * - a read and a fill of one sub-bank in the same cycle, different slots
     - The read wins the SRAM. The fill is held in the pending-write buffer
       and written in a later cycle in which the sub-bank has no read. This is
       seen outside only through ``fill_ready``, when the bank's pending-write
       credits run out and the beat at the FIFO head waits.
   * - a read and a pending-write drain of one slot
     - The read returns the youngest write of that slot that reached C4 before
       the read did, whether it is still in the buffer or already in the SRAM.
       The matched entry's data is registered at the end of the match cycle,
       so a drain or reuse of that entry in the next cycle does not change
       the result.
       A drain and a read never use one sub-bank in the same cycle, since the
       read wins.
   * - two fills of one slot (a reused page)
     - They are written in the order in which they reached the bank. A fill is
       written straight to its sub-bank only when the sub-bank has no read and
       the buffer holds no entry for that sub-bank, so it never overtakes an
       older pending write.
   * - a fill and a draw-end
     - Handled in arrival order at the FIFO head. Under rule 2 no beat of the
       ending draw can follow its draw-end. A draw-end never stops the
       streamer.
   * - a draw-end and reads of the same draw
     - Reads transferred before the draw-end (rule 1) return the draw's data,
       since its pages stay allocated until their outstanding reads are zero.
       The block also keeps the pages for a read transferred in the cycle in
       which the draw-end is transferred.
   * - tag reuse
     - The rename entries of tag t are written when the new draw starts. Reads
       of the new draw wait for the first pulse of ``req_draw_done[t]`` after
       its draw-begin was transferred, which cannot be the previous draw's.
   * - page reuse
     - A freed page can be given to the next draw at once. No beat of the old
       draw can land in it, because it was freed only after every prefetch
       sent for it was answered, and its old pending writes reach the SRAM
       before the new draw's writes.
   * - a read of a draw that has not had its done pulse
     - Answered once with its tag and undefined data, as in Scheduler rules.
   * - a reset in mid-traffic
     - As in Reset below.
   * - a draw-begin that finds the streamer busy or too few free pages
     - It waits in the command queue. The fill interface keeps taking beats
       and packets behind it.
   * - a request and a configuration packet in one cycle
     - Independent. The packet acts in its turn at the FIFO head.

Back-pressure
-------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Interface
     - Back-pressure
   * - request
     - ``req_ready[p]`` low when a bank holds fewer than two credits for port
       p, and in reset
   * - return
     - none, the collector takes every return
   * - fill
     - ``fill_ready`` low when the fill FIFO is full, which follows a beat
       waiting at the head for pending-write credits, and in reset
   * - prefetch
     - ``pf_ready`` low holds the prefetch with ``pf_addr`` and ``pf_id``
       unchanged


Reset
=====

The block has one clock and one reset. No part of it can be reset alone.

Let cycle r be the first cycle in which ``rst_n`` is low, so that edge r+1 is
the first edge to sample it low. Let cycle h be the first cycle after that in
which ``rst_n`` is high again, so that edge H = h+1 is the first edge to
sample it high. The pulse may be as short as one cycle.

.. list-table:: Reset as seen at the ports of ``henna_cbc``
   :header-rows: 1
   :widths: 22 78

   * - When
     - What happens
   * - cycle r
     - A transfer made in this cycle, which the readies may still allow, is
       lost.
   * - edge r+1
     - The internal reset and the partitions' reset register go active.
       ``req_ready``, ``fill_ready``, ``pf_valid``, ``ret_valid`` and
       ``req_draw_done`` are cleared on the raw pin, so they are low from
       cycle r+1.
   * - edge H+3
     - The reset sent to the partitions is released.
   * - edge H+11
     - The top's internal reset is released.
   * - edge H+12
     - ``req_ready`` and ``fill_ready`` rise, so they are high from cycle
       h+13.

The outside may rely on these bounds, which the testbench checks:

.. list-table:: Reset bounds
   :header-rows: 1
   :widths: 40 60

   * - Output
     - Bound
   * - ``req_ready``, ``fill_ready``, ``pf_valid``, ``ret_valid``,
       ``req_draw_done``
     - low from cycle r+1 while ``rst_n`` is low
   * - ``req_ready``, ``fill_ready``
     - low through cycle h+8, high again by cycle h+17

Of the release edges, only that of the readies can be seen at the ports. A
partition that has had one edge of reset stays in its reset state while its
inputs are idle, and the top's registers that drive those inputs are held in
reset until edge H+11. Releasing the partitions at any edge from H to H+3
therefore gives the same behaviour at the ports.
The testbench sees only the ports, so the project's own reset bench
(``make xcheck``) checks the partitions' reset pins against this table, also
after a one-cycle reset and a reset asserted again at edge H+2. It fails on a
release at edge H and at edge H+4.

Every transfer made in cycle r or earlier whose answer has not appeared by
cycle r is lost. No return of such a read and no done pulse of such a draw
appears from cycle r+1 on. The outside forgets its outstanding reads and
prefetches. A ``rst_n`` low sample before the readies have returned starts
the reset again.

A transfer in the first cycle in which a ready is high again is taken
normally. A read returns at the usual latency, with undefined data until a
draw has been filled.

After reset all request, pending-write and return credits are full, the fill
FIFO and command queue are empty, the streamer is idle and all 16 pages are
free. No draw is mapped, and the rename table holds no defined value until a
draw starts.


Scan and modes
==============

In operation ``scan_en`` is held low. In scan shift ``scan_en`` is high,
``clk`` runs at 100 MHz, and each of the 16 chains shifts from ``scan_in[k]``
to ``scan_out[k]``. Every clock gate is open while ``scan_en`` is high.

Chain k passes through a slice of the top's flops, a lockup latch on ``clk``
that is open while the clock is low, and then one of the two chains of
partition ``u_bank<k/2>``, from its ``scan_in[k%2]`` to its ``scan_out[k%2]``.
Every scan flop has only an inverted output, and the latch does not invert,
so a chain inverts once per flop.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Top flops
     - Partition flops
     - Length
     - ``scan_out[k]`` after length cycles
   * - 0, 1, 2, 4, 6, 8, 10, 12, 14
     - 775
     - 2,180
     - 2,955
     - the inverse of the bit shifted in
   * - 3, 5, 7, 9, 11, 13, 15
     - 776
     - 2,180
     - 2,956
     - the bit shifted in

The figures are those of release 1.5's layout, read from its stitched
netlist. A full load takes 2,956 shift cycles. The order of the flops in each
chain comes from the stitched netlist.


Registers seen at the ports
===========================

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Output
     - In reset
     - Driven by
   * - ``req_ready[p]``
     - 0
     - register, high when every bank will hold at least two credits for port
       p after this cycle's credit take
   * - ``req_draw_done[t]``
     - 0
     - register, one-cycle pulse per draw, cleared on the raw ``rst_n``
   * - ``ret_valid``, ``ret_tag``, ``ret_data``
     - valid 0
     - return output register of each port (C8)
   * - ``fill_ready``
     - 0
     - register, from the fill FIFO's occupancy
   * - ``pf_valid``, ``pf_addr``, ``pf_id``
     - valid 0
     - prefetch output register
   * - ``scan_out[k]``
     - any
     - the last flop of chain k

Data outputs (``ret_tag``, ``ret_data``, ``pf_addr``, ``pf_id``) are not
reset and carry no meaning while their valid is low. ``ret_tag`` and
``ret_data`` hold their last value then, except in cycles r+1 and r+2 of a
reset, when returns that were under way may still load them. No control
output is unknown after reset.

Internal state shows at the ports only as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - State
     - Seen through
   * - request credits, 8 per port and bank
     - ``req_ready``
   * - fill FIFO, 6 entries
     - ``fill_ready``
   * - pending-write credits, 14 per bank
     - ``fill_ready``, when a beat waits at the FIFO head
   * - command queue, 4 entries
     - the order and timing of prefetches
   * - free list and page allocation
     - ``pf_id``
   * - rename table
     - the data that reads return
   * - return skids and return credits
     - return latency only


South-edge pin order
====================

All 1,573 pins leave the south edge. From west to east they stand in this
order: port groups 0 to 3, the centre group, then port groups 4 to 7. Each row
below is one bus or pin, in west-to-east order, and inside a bus the bits run
from the lower index in the west to the higher in the east.

.. list-table:: Port group p (151 pins)
   :header-rows: 1
   :widths: 40 40 20

   * - Pin or bus
     - Bits
     - Pins
   * - ``req_valid``
     - [p]
     - 1
   * - ``req_ready``
     - [p]
     - 1
   * - ``req_draw``
     - [2p] to [2p+1]
     - 2
   * - ``req_range``
     - [2p] to [2p+1]
     - 2
   * - ``req_slot``
     - [8p] to [8p+7]
     - 8
   * - ``req_tag``
     - [4p] to [4p+3]
     - 4
   * - ``ret_valid``
     - [p]
     - 1
   * - ``ret_tag``
     - [4p] to [4p+3]
     - 4
   * - ``ret_data``
     - [128p] to [128p+127]
     - 128

.. list-table:: Centre group (365 pins)
   :header-rows: 1
   :widths: 40 40 20

   * - Pin or bus
     - Bits
     - Pins
   * - ``scan_in``
     - [0] to [7]
     - 8
   * - ``scan_out``
     - [0] to [7]
     - 8
   * - ``req_draw_done``
     - [0] to [3]
     - 4
   * - ``fill_valid``
     -
     - 1
   * - ``fill_ready``
     -
     - 1
   * - ``fill_config``
     -
     - 1
   * - ``fill_id``
     - [0] to [10]
     - 11
   * - ``fill_data``
     - [0] to [127]
     - 128
   * - ``rst_n``
     -
     - 1
   * - ``clk``
     -
     - 1
   * - ``scan_en``
     -
     - 1
   * - ``fill_data``
     - [128] to [255]
     - 128
   * - ``pf_valid``
     -
     - 1
   * - ``pf_ready``
     -
     - 1
   * - ``pf_id``
     - [0] to [10]
     - 11
   * - ``pf_addr``
     - [0] to [42]
     - 43
   * - ``scan_in``
     - [8] to [15]
     - 8
   * - ``scan_out``
     - [8] to [15]
     - 8

``clk`` is the 768th pin from the west and lies at x = 218.844 um, in the
centre channel. Pins under a partition are on M7 and pins in a channel on M5.
The flow's pin-order file ``flow/henna_cbc/pin_order.txt`` holds this order,
and a script checks the placed pins against it.

The 441 pins of ``cbc_bank`` lie on its south edge, on M3 and M5, in the
order of ``flow/cbc_bank/pin_order.txt``. In the partition's own frame, from
west to east:

.. list-table:: Pin order of ``cbc_bank`` (441 pins)
   :header-rows: 1
   :widths: 60 20 20

   * - Pins, one bus or pin after another
     - Bits
     - Pins
   * - for each port p from 0 to 3: ``req_valid[p]``,
       ``req_index[9p +: 9]``, ``req_tag[4p +: 4]``, ``req_credit[p]``
     - low to high
     - 60
   * - ``ret_valid``, ``ret_mask``, ``ret_tag``, ``ret_page``,
       ``ret_data``, ``ret_credit``
     - low to high
     - 174
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``clk``, ``scan_out``
     - low to high
     - 7
   * - ``fill_valid``, ``fill_index``, ``fill_data``, ``fill_credit``
     - low to high
     - 140
   * - for each port p from 4 to 7, as for ports 0 to 3
     - low to high
     - 60


Ports of ``cbc_bank``
=====================

The partition is instantiated as ``u_bank0`` to ``u_bank7`` with no parameter
overridden. Its ports are seen only inside ``henna_cbc``, and the testbench
reaches them through the top.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - the top's registered, stretched reset, registered again at the pin
       edge
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 2
     - scan chain inputs
   * - ``scan_out``
     - out
     - 2
     - scan chain outputs, tied low in the RTL and driven by the chains
       stitched in the layout
   * - ``req_valid``
     - in
     - 8
     - a read of port p, high only at the addressed bank
   * - ``req_index``
     - in
     - 72
     - 9 bits per port, {page[3:0], slot[7:3]}
   * - ``req_tag``
     - in
     - 32
     - 4 bits per port, the collector tag
   * - ``req_credit``
     - out
     - 8
     - one pulse for each read of port p that leaves C4, queued or bypassed
   * - ``fill_valid``
     - in
     - 1
     - a fill slot for this bank
   * - ``fill_index``
     - in
     - 9
     - {page[3:0], slot[7:3]}
   * - ``fill_data``
     - in
     - 128
     - the slot. Even banks get beat lane 0 (``fill_data[127:0]`` of the
       beat), odd banks lane 1
   * - ``fill_credit``
     - out
     - 2
     - bit s pulses once for every SRAM write of sub-bank s from a fill,
       direct or drained. Both bits may pulse in one cycle
   * - ``ret_valid``
     - out
     - 1
     - a return entry is presented
   * - ``ret_mask``
     - out
     - 8
     - the ports served by this entry
   * - ``ret_tag``
     - out
     - 32
     - the collector tag of port p at ``[4*p +: 4]`` where ``ret_mask[p]``
       is set
   * - ``ret_page``
     - out
     - 4
     - the page of the read, for the top's per-page read counts
   * - ``ret_data``
     - out
     - 128
     - the slot
   * - ``ret_credit``
     - in
     - 1
     - one pulse when an entry of this bank leaves the top's skid buffer

Inside the bank, ``index[5]`` (``page[0]``) selects ``u_sram_even`` or
``u_sram_odd``, and the SRAM address is {``index[8:6]``, ``index[4:0]``}.

Timing at the partition
-----------------------

For a read transferred at the top's pins in cycle 0 that meets no contention:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - At the bank's pins
   * - 2
     - ``req_valid[p]``, ``req_index``, ``req_tag`` (from the top's
       distribution register)
   * - 4
     - ``req_credit[p]`` high (the SRAM sampled the read at edge 4)
   * - 6
     - ``ret_valid`` high with the entry (return queue empty and a credit
       held)
   * - 8
     - ``ret_credit`` high (every port in the mask took the entry at edge 8)
   * - 10
     - the earliest cycle in which the bank can present an entry with that
       credit

The partition's rules at its ports are these.

.. list-table:: Rules at the ports of ``cbc_bank``
   :header-rows: 1
   :widths: 22 78

   * - Port
     - Rule
   * - ``req_credit[p]``
     - High in cycle k for a read of port p that left C4 at edge k, as a lone
       read or as part of a merge. The top captures it at edge k+1 and adds
       it back to the count at edge k+2.
   * - ``fill_credit[s]``
     - High in cycle k for each SRAM write of sub-bank s from a fill at edge
       k, direct or drained. A fill at the pins in cycle d that finds its
       sub-bank free is written at edge d+2, so the pulse is in cycle d+2.
       The top captures it at edge k+1 and adds it at edge k+2.
   * - ``ret_valid``
     - The output register is the head of the four-entry return queue.
       ``ret_valid`` is high for exactly one cycle per entry, its send cycle,
       and only while the bank holds a return credit. The bank holds 4
       credits after reset.
   * - ``ret_credit``
     - Registered at the pin. A pulse in cycle k lets the bank present an
       entry with that credit in cycle k+2 at the earliest. The top raises
       it in the cycle after the edge at which the entry leaves its skid.
   * - ``rst_n``
     - Registered at the pin edge. A transfer at the pins in cycle c is
       taken only if ``rst_n`` was high there in cycle c-1. When ``rst_n``
       is low at the pins in cycle t, ``ret_valid``, ``req_credit`` and
       ``fill_credit`` are low from cycle t+2. Cycle t+1 may still show old
       activity, which the top's stretched reset ignores.

Inside the bank these rules hold.

* The arbiter starts a read only if the output register, the entries
  waiting behind it and the reads in C5 and C6 together number fewer than 4.
* Only queue heads merge. A read that arrives behind a non-empty queue of its
  port waits in that queue.
* A fill that enters the pending-write buffer takes the lowest-numbered free
  entry.

The top's obligations toward the bank are these.

* At most 8 reads of each port are outstanding at a bank, counted from the
  top's credit take at C2 until they leave C4.
* The fills in the bank's C3 register and its pending-write buffer never
  number more than the buffer's 14 entries. The top holds 14 pending-write
  credits per bank.
* ``ret_credit`` pulses once for each entry that the bank presented, and only
  after every port in its mask has taken it.
* ``req_valid[p]`` and ``fill_valid`` are high only at the bank that the
  index addresses.

Some values at the partition's ports carry no meaning, and the testbench must
not check them.

.. list-table:: Values without meaning at ``cbc_bank``
   :header-rows: 1
   :widths: 35 30 35

   * - Ports
     - When
     - What the block does
   * - ``req_index``, ``req_tag`` of port p
     - ``req_valid[p]`` low
     - the top loads all lanes of a bank whenever any port sends to it
   * - ``fill_index``, ``fill_data``
     - ``fill_valid`` low
     - hold their last value, except in release 1.1 after a dropped stray beat
       that held its banks' credits, whose index and data they then carry
   * - ``ret_mask``, ``ret_tag``, ``ret_page``, ``ret_data``
     - ``ret_valid`` low
     - hold their last value, unknown before the first entry

The partition's pins lie on its south edge in the order given in section
South-edge pin order.
