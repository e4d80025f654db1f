==============
Model checking
==============

Two protocols decide whether a read of Henna-CBC returns the right constant:
the life of a physical page from draw-begin to its return to the free list,
and the partition's pending-write pipeline, which lets fills wait behind reads
and forwards them to later reads. Both are model-checked in Murphi with the
rumur checker before the RTL is trusted. Each model is kept at the smallest
size at which requests collide, and fields that hold nothing are undefined, so
that equal states compare equal.

``make model`` builds and runs both models in ``build/model/``. It installs
nothing, and CI does not run it. The checker comes from the Debian package
``rumur`` (``apt-get install -y rumur``). The make target generates each
verifier with four threads, compiles it with ``cc -O2 -mcx16``, stops any run
after five minutes and fails if a model that must pass finds an error.

Every model has a constant ``VARIANT``. Variant 0 is the design as specified.
The variants that must fail put back one fault from the design review or from
release 1.0, and the target also fails unless each of them stops with its
counterexample. Those runs use one thread, so that the checker reports the
shortest trace, and the same one every time.

Page lifetime
=============

``model/page_lifetime.m`` has one rule per message or event. The scheduler
sends draw-begin and draw-end into the fill FIFO, the prefetch streamer issues
prefetches, L1 returns their beats into the fill FIFO in any order, the FIFO
head moves draw-begins into the command queue, applies draw-ends and
dispatches beats, the command queue head starts a draw, the done pulse fires,
the collector issues reads and their returns come back later, and ending pages
are freed. A message that its state does not expect is an error, for example
a beat dispatched into a free page, a second outstanding prefetch with the same
``fill_id``, a done pulse while no draw-begin of that tag waits, or a
draw-begin started while the tag's previous draw is still mapped.

The rules are those of the specification. A draw-end comes only after that
draw's done pulse and does not stop the streamer. A page is freed when it is
ending, its outstanding reads are zero and its outstanding prefetches are
zero. A prefetch counts as returned when its beat is dispatched from the fill
FIFO, and the page tracker counts it one cycle later, as described in Stray
fill beats below. The scheduler launches a draw on the first done pulse of its
tag after it sent that draw's draw-begin, and reads a draw only between its
launch and its draw-end.

.. list-table:: Size of the page-lifetime model
   :header-rows: 1

   * - Item
     - Design
     - Model
   * - draw tags
     - 4
     - 2 (symmetric)
   * - pages
     - 16
     - 3 (symmetric)
   * - ranges per draw
     - 0 to 4
     - 1 or 2
   * - beats per range
     - 128
     - 2
   * - fill FIFO
     - 6 entries
     - 2 entries
   * - command queue
     - 4 entries
     - 2 entries, one per tag
   * - outstanding reads
     - credit-limited
     - 2

Three pages for two tags of up to two ranges means that a draw-begin often
waits for the pages of an ended draw, and two FIFO entries are enough for a
draw-end and the next draw-begin of one tag to wait together behind
back-pressure.

The model checks four properties:

- Ownership. Every launched draw's rename entries name allocated pages that
  the draw owns and that are not ending, and a page is only allocated from the
  free list.
- Data. Every outstanding read's page holds the reading draw's own beats in
  every word, from the read's issue to its return, and a launched draw's pages
  hold all of its beats.
- Order. A done pulse comes only while its tag's draw-begin waits, and only
  for the draw that the scheduler waits for, after every beat of that draw
  has been dispatched.
- Deadlock. From every reachable state, a state can be reached in which every
  draw has ended, every page is free and nothing is in flight (a rumur
  liveness property).

A draw's data is kept as its identity, the tag and a one-bit generation, and
each word holds only whether it carries its owner's beat. Cover properties
show that the checks are not vacuous: both tags launched at once, a draw-begin
waiting for pages, a page of an ended draw still being read, two reads of one
page, and a draw-end with the next draw-begin of its tag in the fill FIFO are
all reached.

The model leaves out the partition pipeline, which has its own model below,
and so treats a dispatched beat as written. It leaves out pending-write
credits, so a beat at the FIFO head that passes the stray test is always
dispatched, and ``pf_ready`` and ``fill_ready`` stalls, whose effect is
covered by the free order of the rules.
It also leaves out read merging (each read is one return), draw-begins with an
empty mask, reset, and the parity preference of allocation, since the model
lets a draw take any free pages. A fault that needs more than two tags, three
pages or a draw of three or four ranges is outside what it can show.

Stray fill beats
================

Release 1.1 drops a fill beat that answers no prefetch. A beat whose page has
no prefetch outstanding when it is at the fill FIFO head is popped in one
cycle without being dispatched, so it takes no pending-write credit, writes no
bank and changes no count. The page tracker counts a prefetch and a dispatched
beat one cycle late, through its input registers, so the head adds both
waiting updates to the registered count::

   page_open[g] = count[g] + (prefetch_valid_q && prefetch_page_q == g)
                           > (dispatch_valid_q && dispatch_page_q == g)

The page-lifetime model holds these registers as ``prefetch_q`` and
``dispatch_q`` beside each page's registered prefetch count. Every rule of the
top (the FIFO head, the streamer, a draw start, a done pulse and a page free)
is a clock edge. It takes its decision on the values from before the edge,
counts the waiting updates and then loads the register with its own prefetch
or dispatch. One more rule is an edge at which the top does nothing else. The
scheduler and L1 still act freely between edges. The dispatched-beat count,
from which the done pulse comes, is also updated from ``dispatch_q``, and a
freed page keeps its prefetch count, as in the RTL. A beat reaches the head at
least two cycles after its prefetch was transferred, so L1 returns a beat only
after its prefetch has been counted.

A stray beat, for any page and beat index, is sent only while its page has no
prefetch at L1 and the fill FIFO is empty, and the model takes it at the head
in the same step. Only the counts at the head decide a stray's fate, and the
model reaches the head with every set of counts that a stray queued behind
other entries could see. In particular, a stray can follow a dispatched beat
of its page in the next cycle, while that beat is still in ``dispatch_q``. A
stray for a page that has a prefetch outstanding, such as a duplicate or a
stray for a page just given to a new draw, is outside the model (design
review E4). The specification leaves that case undefined, and variant 7 shows
its outcome.

The model adds these checks to those of Page lifetime:

- No answered beat is dropped.
- A dropped beat changes nothing. After the edge's own count updates,
  ``dispatch_q`` stays empty, and the page and every prefetch count stay as
  they were. ``dispatch_q`` stands for the dispatch strobe, which in the RTL
  also drives the bank write and the credit take. The model's drop path
  writes nothing, so this check only guards the model, and the testbench must
  assert the same on the RTL.
- No page is lost. No prefetch count goes below zero or above the beats of a
  range, no beat is dispatched into a free page or into a page that has all
  its beats, and the liveness property now also asks that every prefetch count
  is zero and both registers are empty. Deadlock checking stays on.

Cover statements in the stray rule show that a stray meets a dispatched beat
of its page that is still waiting to be counted (the case of design review
E1), a page that is being read, a page that is still being filled and a free
page. A cover also shows a beat at the head while a later prefetch of its page
waits to be counted.

.. list-table:: Variants for release 1.1
   :header-rows: 1
   :widths: 10 50 40

   * - Variant
     - Change
     - Error
   * - 5
     - stray beats dispatched, as in release 1.0
     - beat for a free page
   * - 6
     - stray test on the registered count alone (design review E1)
     - prefetch count wraps below zero
   * - 7
     - strays also for pages with a prefetch outstanding (design review E4)
     - answered beat dropped

Two more runs were made by hand, with the liveness property taken out, and
are not part of ``make model``. Without the prefetch term the stray test finds
no error in 4,080,591 states, because L1 never returns a beat before its
prefetch is counted. When the model also lets L1 return a beat in the cycle
after its prefetch, the same test drops an answered beat after 51 states. The
prefetch term therefore only guards against a faster fill path than the RTL
has.

The first version of this model queued strays in the fill FIFO like other
beats, one at a time. It reached 22.6 million states and did not finish its
liveness check in ten minutes, and with strays only into an empty FIFO it
still had 15.6 million. Taking the stray at the head in one step brought the
model back to 4.1 million states. Apart from that, the model
leaves out what Page lifetime leaves out, including reset. Its start state
stands for the state after reset, so a stray there is a beat in the first
cycles after reset.

Duplicate draw-ends (release 1.3)
---------------------------------

ECO 2 gives a duplicate draw-end from L1 a defined outcome (*Henna-CBC
interface*, section Duplicate draw-ends). The scheduler may now send a
duplicate of any draw-end at any time, except in the one case that stays
undefined: after the done pulse of the tag's next draw and before that draw's
own draw-end, where a duplicate cannot be told from the real one. Like a stray
beat, a duplicate is sent only into an empty fill FIFO and is taken at the
head at once. With duplicates allowed to queue, the passing variant took
502 s, over the five-minute limit.

.. list-table:: Variants for release 1.3
   :header-rows: 1
   :widths: 10 36 24 30

   * - Variant
     - Change
     - States
     - Result
   * - 8
     - duplicates, with ECO 2's rule (must pass)
     - 4,080,591 (181 s)
     - no error
   * - 9
     - duplicates, with the draw table of releases 1.0 to 1.2
     - 19
     - draw-end marked a page of a draw still in use
   * - 10
     - as 9, with duplicates only after the draw has ended
     - 4,412
     - draw-end marked a page of a draw still in use

Variant 8 reaches exactly the states of variant 0, because under the new rule
a duplicate changes no state. The two counterexamples, step by step, and the
bench run that each became are in ``tests/cases/model_duplicate_draw_end.txt``
(``+test=duplicate_next_draw`` and ``+test=duplicate_reused``).

Counterexamples of release 1.1
------------------------------

The tables give each trace in the RTL's cycles, with the fill FIFO empty,
credits held and ``fill_ready`` high. Every fill beat has ``fill_config`` low.
A fill transfer in cycle n is at the FIFO head in cycle n+1. A prefetch
transferred or a beat dispatched in cycle n waits in the tracker's input
register in cycle n+1 and is in its count from cycle n+2. P is any page and b
any beat index.

Variant 5, release 1.0. A stray after reset is dispatched into a free page.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Cycle
     - At the pins
     - In the top
   * - 0
     - fill beat with ``fill_id`` {P, b}, every page free
     -
   * - 1
     -
     - beat at the head, P's count is 0. Release 1.0 dispatches it, so it
       writes P's banks and takes a credit. Release 1.1 pops it with
       ``dispatch_valid`` low.
   * - 2
     -
     - 1.0: ``dispatch_valid_q`` for P
   * - 3
     -
     - 1.0: P's count is 255, so P is never freed after its next draw-end.
       1.1: P's count stays 0.

Variant 6, design review E1. A copy of a beat that leaves its page with no
prefetch outstanding arrives one cycle behind it. In the model the draw has
one range and the copy follows beat 0 while the streamer waits for
``pf_ready``. The bench can use the same sequence on beat 127 instead, as the
review does.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Cycle
     - At the pins
     - In the top
   * - 0
     - prefetch {P, b}, the only one of P outstanding, then ``pf_ready``
       low
     -
   * - 1
     - fill beat {P, b}
     - ``prefetch_valid_q`` for P
   * - 2
     - fill beat {P, b} again (the copy)
     - P's count is 1, the beat is at the head and is dispatched
   * - 3
     -
     - P's count is 1 and ``dispatch_valid_q`` is set for P. The copy is at
       the head. Release 1.1 finds 1 + 0 > 1 false and drops it. Variant 6
       finds 1 > 0 and dispatches it over word b.
   * - 4
     -
     - P's count is 0. Variant 6: ``dispatch_valid_q`` for the copy.
   * - 5
     -
     - Variant 6: P's count wraps to 255 (the model stops here). 1.1: P's
       count stays 0, and P is freed after its draw-end once its reads are
       done.

Variant 7, design review E4. A stray for a page with a prefetch outstanding
is taken for an answer, and a later answered beat of the page finds the count
at zero and is dropped. This is the outcome of the undefined case in release
1.1.
With more prefetches of P outstanding, the dropped beat is the last of P's
beats to reach the head.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Cycle
     - At the pins
     - In the top
   * - 0
     - prefetch {P, 0}, then ``pf_ready`` low, and a fill beat {P, b} that
       answers nothing
     -
   * - 1
     - fill beat {P, 0}
     - P's count is 0 and ``prefetch_valid_q`` is set for P. The stray is at
       the head, finds 0 + 1 > 0 and is dispatched over word b.
   * - 2
     -
     - P's count is 1 and ``dispatch_valid_q`` is set for P. The real beat
       is at the head, finds 1 + 0 > 1 false and is dropped.
   * - 3
     -
     - P's count is 0 and its beat count is 1. The counts agree, so P is
       still freed, but word b holds the stray and beat 0 is lost.

Pending-write pipeline
======================

``model/pending_write.m`` has one rule, a clock edge, whose parameters choose
the cycle's inputs: which slot, if any, leaves the arbiter into C4, which
fill, if any, the top dispatches while it holds a credit, its data value, and
which free buffer entry a buffered fill takes. Every edge does the work of all
stages in order. C6 selects and returns, C5 registers the SRAM data and the
matched entry's data, and C4 matches the read against the buffer and then
handles the arriving fill, the drains and the credit pulses.

The stalls and bypasses are those of the specification. A read always wins its
sub-bank. A fill is written straight to its sub-bank only when the sub-bank
has no read and the buffer holds no entry for it, and otherwise it is
appended to the buffer as the youngest entry. Every sub-bank with no read and
no direct write drains its oldest entry. A read matches the youngest entry of
its slot, whose data is registered in C5, and C6 selects it over the SRAM
data. A fill reaching C4 in the same cycle as a read is not seen by that read.
The top takes a credit at dispatch and gets one back for every SRAM write of a
fill, both sub-banks in one cycle included.

.. list-table:: Size of the pending-write model
   :header-rows: 1

   * - Item
     - Design
     - Model
   * - sub-banks
     - 2
     - 2
   * - slots
     - 512 per partition
     - 2, one in each sub-bank (and a second run with 4)
   * - buffer depth
     - 14
     - 2
   * - data values
     - 128 bits
     - 2 per slot
   * - reads leaving the arbiter
     - 1 per cycle
     - 0 or 1 per cycle, any slot

The model checks these properties:

- Data. Every read returns the newest value written to its slot before the
  read's C4, and the matched entry is still valid and holds the read's slot
  when C5 registers its data.
- No overflow. A fill never finds the buffer full, and the top's credits plus
  the credit pulses in flight, the buffer entries and the fill in the input
  register always equal the depth.
- Deadlock. After as many cycles as the depth without a read or a fill
  reaching C4, the buffer is empty (an invariant), and from every state an
  empty buffer can be reached (a liveness property).

Cover properties show that the buffer fills, that reads are forwarded from it,
that a matched entry drains and is taken by a fill of the other slot before
its read reaches C6, and that both sub-banks are written in one cycle.

The model leaves out the request queues, the same-slot arbiter and the
return path. Any sequence of reads can leave the arbiter, so a return queue
that stops the arbiter is covered as cycles without a read. It shortens the
dispatch path to the partition's input register and returns a credit one
cycle after the write, while the design takes two cycles on each side. The
credit count is conserved for any such delay, so freedom from overflow does
not depend on it. Reset, scan and the values of more than one draw are left
out.

Results
=======

All runs are from ``make model`` on the project machine, with rumur
2025.02.02. Time is the verifier's own figure, without generating and
compiling it.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Variant
     - Result
     - States
     - Rules fired
     - Time
   * - ``page_lifetime-v0``
     - release 1.1 as specified
     - no error
     - 4,080,591
     - 21,895,219
     - 162 s
   * - ``page_lifetime-v4``
     - free ignores prefetches
     - no error
     - 4,080,591
     - 21,895,219
     - 178 s
   * - ``page_lifetime-v1``
     - R3, done as a level
     - counterexample
     - 1,966
     - 5,264
     - under 1 s
   * - ``page_lifetime-v2``
     - R4, draw-end in mid-fill, free ignores prefetches
     - counterexample
     - 1,499
     - 3,971
     - under 1 s
   * - ``page_lifetime-v3``
     - S2, draw-end before done
     - counterexample
     - 2,637
     - 6,992
     - under 1 s
   * - ``page_lifetime-v5``
     - stray beats dispatched, as in release 1.0
     - counterexample
     - 3
     - 4
     - under 1 s
   * - ``page_lifetime-v6``
     - E1, stray test on the registered count alone
     - counterexample
     - 222
     - 626
     - under 1 s
   * - ``page_lifetime-v7``
     - E4, strays also for pages with a prefetch outstanding
     - counterexample
     - 101
     - 316
     - under 1 s
   * - ``pending_write-v0``
     - as specified
     - no error
     - 2,837
     - 21,195
     - 1 s
   * - ``pending_write-slots4``
     - as specified, 4 slots
     - no error
     - 80,273
     - 1,138,685
     - 4 s
   * - ``pending_write-v1``
     - R2, data taken in C6
     - counterexample
     - 2,719
     - 8,004
     - under 1 s
   * - ``pending_write-v2``
     - S1, direct write past an older entry
     - counterexample
     - 2,423
     - 14,172
     - under 1 s
   * - ``pending_write-v3``
     - S3, one credit for two writes
     - counterexample
     - 291
     - 449
     - under 1 s

Most of the page-lifetime run is the liveness proof, and the states
themselves are explored in about 35 s. Release 1.0's model had 2,650,725
states and took 75 s. A counterexample run stops at its first error, so its
states are those explored up to that point. The whole target, with generating
and compiling the thirteen verifiers, took 6 min 34 s, with other jobs on
the machine (load about 4).

Counterexamples
===============

The traces are kept step by step in ``tests/cases/model_page_lifetime.txt``
and ``tests/cases/model_pending_write.txt``. Each one is a case that a bench
run drives or asserts. The counterexamples of release 1.1 are given as cycle
tables in Stray fill beats.

.. list-table:: Counterexamples and the bench runs that cover them
   :header-rows: 1
   :widths: 8 52 20

   * - Review
     - Counterexample
     - Bench run
   * - R3
     - A draw of tag T is filled and launched. The scheduler sends its
       draw-end and the tag's next draw-begin, which both wait in the fill
       FIFO. The done level of T is still high, so the new draw is launched
       and its rename entry names the old draw's page.
     - ``+test=draw_reuse``
   * - R4
     - A draw-end reaches the FIFO head before a beat of its draw. The page
       has no reads and is freed, and the beat then arrives for a free
       page. Had the page been given to a new draw first, the beat
       would have counted toward that draw.
     - ``+test=draw_reuse``
   * - S2
     - A draw-end overtakes the start of its own draw and finds no page of
       it to mark. The draw then starts and its pages are never freed, and
       the tag's next draw is started while it is still mapped. With more
       errors allowed, the same variant also launches a draw on the done
       pulse of the tag's previous draw.
     - ``+test=draw_reuse``
   * - R2
     - A read matches entry 0 in C4. In the next cycle the entry drains into
       the idle sub-bank, and a newer fill of the same slot takes it at the
       same edge. C6 then selects the newer value, which the read must not
       see.
     - ``+test=pending_reuse``
   * - S1
     - A fill waits in entry 0 behind reads. A newer fill of the same slot
       finds the sub-bank idle and is written straight to the SRAM, which
       also keeps entry 0 from draining. The next read matches entry 0 and
       returns the older value, and entry 0 would later overwrite the SRAM.
     - ``+test=pending_reuse``
   * - S3
     - A direct write into one sub-bank and a drain into the other happen in
       one cycle, and one credit pulse goes back for two writes.
     - ``+test=fill_pressure``, ``+test=workload``

Variant 4 of the page-lifetime model frees a page without waiting for its
prefetches but keeps the rule that a draw-end comes only after the done
pulse. It finds no error, in exactly the states of variant 0. Under that rule
every prefetch of a draw has returned before its done pulse, so the prefetch
count never delays a free. The count stays in the design as a second guard,
and the testbench can assert that it is zero at every draw-end.

Decisions for the specification
===============================

Writing the models required these decisions. The specification must state
each of them, and the RTL must follow them.

#. A page is freed in the first cycle in which it is ending and both its
   outstanding-read and outstanding-prefetch counts are zero. A read counts
   from its dispatch at C2 until its return is delivered.
#. A draw-end whose tag has no started draw cannot occur under the scheduler
   rules. Its outcome was undefined until release 1.3, and from ECO 2 it marks
   no page, since that tag's mask is clear. A second outstanding prefetch with
   one ``fill_id`` cannot occur either. From release 1.1 a beat for a page
   with no outstanding prefetch, which includes every free page, is dropped
   at the FIFO head.
#. A draw-begin at the fill FIFO head always moves into the command queue at
   once. The queue needs one entry per tag and never overflows, which the
   model checks. With an early draw-end a tag can have two draw-begins
   waiting. Before the faulty variants were made to hold a draw-begin at a
   full queue, variant 3 overflowed the two-entry queue in this way.
#. A draw-begin that waits for free pages at the command queue head blocks
   only the draw-begins behind it, never the fill FIFO, so the beats and
   draw-ends of running draws still pass. This is what makes every draw able
   to end.
#. The done pulse of a draw fires once, after the last beat of its last
   marked range has been dispatched. Correctness does not depend on which
   free pages a draw takes, so the parity preference is a performance choice
   only.
#. A read is matched against the buffer as it stands before the read's C4
   edge. A fill reaching C4 at that edge is not seen, and the read's value is
   the newest one written before that cycle.
#. A buffered fill is appended after that edge's drains, so it never drains in
   the cycle in which it arrives. The model lets it take any entry that is
   free after the drains, including one that drains at the same edge, and the
   design is correct for any such choice.
#. Because a read holds its sub-bank at its C4 edge, its matched entry can
   drain at the C5 edge at the earliest, and C5 registers its data from the
   entry as it stood before that edge.
#. A direct write needs a sub-bank with no read and no buffered entry, so a
   direct write and a drain never compete for one sub-bank, while a direct
   write into one sub-bank and a drain into the other can happen in one cycle.
   ``fill_credit`` therefore carries one bit per sub-bank.
#. With no reads and no fills, the buffer is empty after as many cycles as the
   entries of its fuller sub-bank, at most the depth.
#. The stray test counts a page's prefetch as outstanding from the cycle
   after its transfer, and a dispatched beat as answered from the cycle after
   its dispatch, whatever the tracker's registered count shows in those
   cycles.
#. A beat for a page that has a prefetch outstanding is dispatched even when
   it answers none. That case stays undefined, and its outcome is the one of
   variant 7. The stray is taken for an answer, one answered beat of the page
   is dropped, and the page's counts stay consistent.
