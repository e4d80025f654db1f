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
The other variants put back one fault from the design review, and the target
also fails unless each of them stops with its counterexample. Those runs use
one thread, so that the checker reports the shortest trace, and the same one
every time.

Page lifetime
=============

``model/page_lifetime.m`` has one rule per message or event. The scheduler
sends draw-begin and draw-end into the fill FIFO, the prefetch streamer issues
prefetches, L1 returns their beats into the fill FIFO in any order, the FIFO
head moves draw-begins into the command queue, applies draw-ends and
dispatches beats, the command queue head starts a draw, the done pulse fires,
the collector issues reads and their returns come back later, and ending pages
are freed. A message that its state does not expect is an error, for example
a beat for a free page, a second outstanding prefetch with the same
``fill_id``, a done pulse while no draw-begin of that tag waits, or a
draw-begin started while the tag's previous draw is still mapped.

The rules are those of the specification. A draw-end comes only after that
draw's done pulse and does not stop the streamer. A page is freed when it is
ending, its outstanding reads are zero and its outstanding prefetches are
zero, and a prefetch counts as returned when its beat is dispatched from the
fill FIFO. The scheduler launches a draw on the first done pulse of its tag
after it sent that draw's draw-begin, and reads a draw only between its launch
and its draw-end.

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
credits, so a beat at the FIFO head is always dispatched, and ``pf_ready`` and
``fill_ready`` stalls, whose effect is covered by the free order of the rules.
It also leaves out read merging (each read is one return), draw-begins with an
empty mask, reset, and the parity preference of allocation, since the model
lets a draw take any free pages. A fault that needs more than two tags, three
pages or a draw of three or four ranges is outside what it can show.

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
     - as specified
     - no error
     - 2,650,725
     - 10,408,305
     - 75 s
   * - ``page_lifetime-v4``
     - free ignores prefetches
     - no error
     - 2,650,725
     - 10,408,305
     - 74 s
   * - ``page_lifetime-v1``
     - R3, done as a level
     - counterexample
     - 771
     - 1,534
     - under 1 s
   * - ``page_lifetime-v2``
     - R4, draw-end in mid-fill, free ignores prefetches
     - counterexample
     - 1,340
     - 2,947
     - under 1 s
   * - ``page_lifetime-v3``
     - S2, draw-end before done
     - counterexample
     - 2,251
     - 4,994
     - under 1 s
   * - ``pending_write-v0``
     - as specified
     - no error
     - 2,837
     - 21,195
     - under 1 s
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
themselves are explored in about 18 s. A counterexample run stops at its
first error, so its states are those explored up to that point. The whole
target, with generating and compiling the ten verifiers, took 3 min 11 s.

Counterexamples
===============

The traces are kept step by step in ``tests/cases/model_page_lifetime.txt``
and ``tests/cases/model_pending_write.txt``. Each one is a case that a bench
run drives or asserts.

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
     - A draw-end reaches the FIFO head while a beat of its draw waits behind
       it. The page has no reads and is freed, and the beat then arrives for
       a free page. Had the page been given to a new draw first, the beat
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
   rules, and its outcome is undefined. A beat for a free page, a beat for a
   page with no outstanding prefetch and a second outstanding prefetch with
   one ``fill_id`` cannot occur either.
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
