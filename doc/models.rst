Models
======

The ordering rules of the engine are checked on two Murphi models, one of the message protocol
between the units and one of the slice pipeline cycle by cycle. Both were written from the
*Interface specification* and the specification, before the RTL of the ordering logic. A Python
model at byte level gives the testbench its expected memory image and semaphore writes.

``make -f model/Makefile model`` generates each checker with rumur (Debian package ``rumur``),
compiles it with ``cc -O2 -mcx16`` and runs it on 4 threads with a limit of five minutes. The
target fails unless both checkers report no error. ``make -f model/Makefile faults`` switches
each fix off in turn and fails unless every such copy is caught. Scratch files go to
``build/model/``.

Every model state that carries no meaning is left undefined (an empty pipeline stage, a free
queue entry, the tag of an invalid line), so the state count stays small. A read of an undefined
value is itself an error in rumur, which catches any use of a stale field.

Message protocol model
----------------------

``model/protocol.m`` has two slices and follows the stream from the sender to the semaphore bus.
Its agents act in any order, one message at a time:

* the sender, with a credit count equal to a 2-entry ingress FIFO,
* the top's steering into one link register per slice, the configuration drain and the
  configuration write with the invalidation of every cache,
* the miss arbiter (one outstanding miss per slice) and a region table with two lookups in
  flight that merges equal handles and pages,
* each slice with a one-slot front end, a 2-way cache of one set, a one-line write-combining
  buffer, a one-entry write-out queue and one message entry (bitmap, packet count, error flag,
  outstanding counter, sweep and done event),
* AXI with two writes in flight, answered in any order with OKAY or an error,
* the completion writer and the semaphore bus, with back-pressure.

The region has two pages of one line each, and a line has two byte groups. Message 0 uses slice 0.
Its packet 0 writes group 0 of page 0, and its packet 1 is an unaligned beat over group 1 of
page 0 whose flush slot writes group 0 of page 1. Message 1 uses slice 1. Its packet 0 writes
group 1 of page 1, the physical line of message 0's flush slot, and its packet 1 names the region
with a wrong key. Message 1 is used again after its semaphore. One configuration packet moves
page 1 to another frame. The sender may send the packets in any order and put the configuration
packet anywhere between them.

The checks are:

* unexpected messages: a fill without a miss or a second fill, a write response with nothing
  outstanding or for another message, an invalidation with a fill in flight, a configuration
  access with a lookup in flight, a beat of a new message before the old one was reported,
* ownership: every write holds only bytes of its own message and is counted against it,
* data: memory only ever holds bytes that were placed, and ends equal to the reference,
* order: each slot is translated with the tables of its side of the configuration packet, and
  a semaphore is taken only after every write of the message was answered and its data is in
  memory, with the right count and status,
* deadlock: from every state a state is reachable in which every message has been reported and
  memory is final (a rumur liveness property).

Eight cover properties make sure that the collisions happen (a shared lookup, lookups of two
keys, a configuration packet waiting for a held slot and for a beat on the link, two messages on
one physical line, responses out of order, a semaphore held while placement goes on, a message
number used again). An unreached cover fails the run.

The model leaves out cycle timing (the pipeline model has it), the join of a residual with the
next contiguous beat, a second message entry in one slice, the line limit within a page,
configuration reads and error events, and reset. The two AXI ports are one pool of writes in
flight, which allows every order that two ports can give.

Slice pipeline model
--------------------

``model/pipeline.m`` is one slice, S0 to S6 as in the specification's stage table. One rule
firing is one clock edge, and its parameters are the inputs of that cycle: which beat the top
steers (only while ``beat_hold`` is low), whether the top grants the write-out head, which write
in flight is answered, whether the miss answer arrives, whether the done event is taken, and the
victim way when both ways are valid.

It holds, at reduced width:

* the steering register, the spine register and a 2-entry skid with ``beat_hold`` from a flop,
* S0 with slot formation and the flush slot of an unaligned packet end,
* the translation cache SRAM of 2 sets by 2 ways, its valid flops, and the row register in S2
  and S3; the SRAM output is defined only in the cycle after a read,
* the miss flop, the answer registers and the fill,
* the bitmap SRAM (2 entries of 2 packets) with row-valid flags and the same output rule,
* a write-combining buffer of one index with tag, owner and valid flops and a register file
  whose read gives garbage when the same word is written in that cycle,
* a write-out queue of 2 entries, two writes in flight, a counter per entry and a slice total
  with a limit of 4,
* the freeze flop, decided in each cycle for the next from the queue and the total as they
  stand after the cycle, with the queue counted without the grant of the cycle and the total
  without its response,
* completion: the sweep slot through S4 to S6, the drain of the counter and the done event.

The sizes keep the rules that matter at full size. The limit of 4 is the one buffer line plus
three, as 256 is more than the 128 lines plus three. The queue pops on any cycle the top chooses,
so its depth of 2 says nothing about throughput. The model's freeze is raised by a full queue or
the limit, and leaves out the RTL's further terms (a full line in S4 and the side buffer),
which only narrow it.

Eight scenarios of three to five beats each give the collisions: packet ends back to back on
one line, two messages on one line and an eviction by another address, a cold page with a slot
of the same page behind and one of another set in S1, an invalidation followed by a refill with
a stale row behind, enough writes to reach the limit and fill the queue, a page that fails
translation, unaligned packet ends that fill the skid, and a completion sweep requested while a
fill is due. The beats of a scenario go in any order the sender rules allow (a packet's end beat
after its other beats, nothing across a configuration packet), with any gaps.

The checks are:

* ownership: a write never carries bytes of another message or bytes that were never placed,
* data: memory only ever holds placed bytes, a done event finds every byte of the message in
  memory and none of its writes queued or in flight, and memory ends equal to the reference,
* order: no stale translation hit, no miss on a page that the cache already holds, the bitmap
  keeps the bit of every ended packet, no counter wraps, the write-out queue and the skid never
  overflow, no slot uses an undefined SRAM or register-file output, and the error flag agrees
  with the translations,
* deadlock: from every state the end of the scenario is reachable.

Nineteen cover properties make sure that every corner above is reached, among them the limit,
a full queue, packet ends back to back, a freeze with a packet end in S5, both forwards, two
owners on one address, a fill with slots of the same and of another set in S1 to S3, a full
skid with two beats on their way, and a sweep request on the fill edge.

The model leaves out the data path (rotation, residual join, byte width), the top's grant loop,
the region table (an answer may come any time after the request), more than one buffer index,
error events and reset. With scenarios of at most five beats, at most two beats wait in the skid,
so a hold rule that ignores one of the two beats on their way is shown only with a skid of one.

Decisions
---------

Writing the models needed the rules below. Each is proposed for the specification as it stands.

#. A message entry's counter is incremented once for every write the slice will issue, in the
   cycle the slot that creates it leaves S4. That is a full line, or a partial line that
   allocates a write-combining entry. A partial line that merges into a line of the same address
   and owner is not counted again, and neither is a line when it is evicted or swept.
#. A slot with no enabled bytes, or one that failed translation, touches neither the buffer nor
   the counters but still carries its packet end to the bitmap.
#. Every line enters the write-out queue from S6, at most one a cycle. A full line passes S5 and
   S6 without touching the buffer. A slot in S6 pushes the line it evicted, the line its merge
   filled, or the line it swept.
#. A write-combining entry matches only on valid, address and owner. An allocation evicts the
   old line under the address and owner that S4 read from the flops.
#. The S5 merge takes its line from the slot in S6 if that slot used the same index, else from
   the line that the slot leaving S6 wrote as this one left S4, else from the register file. The
   forwarded line carries whether it is still in the buffer, so a slot behind a line that was
   filled and pushed, or swept, evicts nothing.
#. A merge that fills the line pushes it and clears its valid flop, unless S4 writes the flops
   in the same cycle.
#. A message completes when its bitmap is full and the slot that filled it has left S6. Its lines
   are then swept, one a cycle. A swept line takes S4 for one cycle (S0 to S3 hold), and the
   sweep slot checks the owner again in S4. A sweep slot that finds the line taken by another
   message is an empty slot and forwards nothing.
#. The done event is raised when the sweep has ended and the counter is zero.
#. The freeze is decided one cycle ahead and held in a flop. The grant of that cycle is not known
   in time, so the queue is counted with the line that the grant may pop and with the line
   pushed in the cycle. The total is counted without the cycle's response in the same way.
#. The freeze at more than 250 writes outstanding stops S0 to S6 and the sweep. It is free of
   deadlock only because the limit exceeds the write-combining lines plus the lines in S5 and S6
   (128 + 2 < 250). With a smaller limit every counted line can be inside the slice when the
   freeze takes hold, and no response ever comes.
#. A slot held in S1 re-reads its set in every cycle that it does not move. In a frozen cycle the
   packet-end slot in S5 re-reads its bitmap row and a buffer reader in S5 re-reads its line.
#. The fill is written on the edge where the held slot leaves S4. S1 to S4 move on that edge
   with the filled way in the rows of S1 to S3 and in the compare in S3. S0 waits one cycle,
   because the single SRAM port is writing, and no sweep slot takes S4 on that edge. Valid bits
   are read with the row in S1 and travel with it.
#. The bitmap is read as a packet-end slot leaves S4 and written as it leaves S5. A packet-end
   slot directly behind another holds S0 to S4 for one cycle.
#. ``beat_hold`` is set when the beats left in the skid after this edge, plus the two that can
   still arrive, exceed the skid depth. With 2 entries it rises as soon as one beat waits.
#. The configuration drain waits until every slice is idle with no miss outstanding and no
   beat on its link. Lookups are merged only on equal full handles and pages.

The Python model needed these, which concern what is seen at the ports:

#. Slots are formed from the offset alone. A beat with ``rx_offset[5:0]`` not zero translates
   its next line even when none of its enabled bytes lies there, and an error there marks the
   message.
#. The next line of a beat is ``rx_offset[27:6] + 1`` with its carry. Line 2\ :sup:`22` is
   beyond every region and never wraps to line 0.
#. After reset every descriptor reads as zero, and a page-list entry that was never written reads
   as an unknown value.
#. The semaphore base is added when the completion writer takes the event. A message that
   completes before a set-base packet may therefore use either base, unless the sender waits for
   its semaphore first.
#. An error event of cause 1 carries the opcode, ``rx_data[7:0]``, in ``sem_address``.
#. Bytes of two messages on one address end with either value, unless the sender waited for the
   first message's semaphore before sending the second.

Counterexamples
---------------

Each fix has a switch at the top of its model (``FIX_...``). With the switch off, the checker
finds the fault below. The runs for this table use one thread, so the search is breadth first
and each trace is a shortest one. A step is one rule firing, which in the pipeline model is one
clock cycle. Each trace is proposed as a bench case.

.. list-table::
   :header-rows: 1
   :widths: 16 6 48 30

   * - switch (finding)
     - steps
     - trace
     - bench case
   * - protocol ``FIX_DRAIN_IDLE``
     - 6
     - A beat of message 0 is steered, then the configuration packet reaches the head. The slot
       misses and its lookup is outstanding when the configuration is performed, so the
       invalidation meets a fill in flight.
     - cold page, configuration packet right behind the first beat
   * - protocol ``FIX_DRAIN_LINK`` (R16)
     - 10
     - A beat of message 1 is on the link register when the configuration packet is performed,
       because every slice shows idle. The slot is then translated with the new page list.
     - beat steered in the cycle before a page-list write, then read the placed address
   * - protocol ``FIX_LOOKUP_KEY`` (R15)
     - 18
     - Slice 1 misses on page 1 with the wrong key and slice 0 misses on page 1 with the right
       one. The second lookup merges into the first, both get the error answer, and message 0's
       flush slot is dropped.
     - two slices miss on one page, one handle with a wrong key
   * - protocol ``FIX_COMPLETION``
     - 19
     - Message 1's packet 0 is placed in the buffer, and its packet 1 (wrong key) fills the
       bitmap. The done event is raised at once, and the semaphore is taken while the line is
       still in the buffer.
     - two-packet message with one bad packet, write responses delayed
   * - pipeline ``FIX_R3`` (R3)
     - 9
     - A one-beat message of one full line. With writes counted only as they enter the
       write-out queue, the counter is still zero when S5 finds the bitmap full, and the done
       event rises with the line in S6.
     - one-beat messages, full and partial line, with long write responses
   * - pipeline ``FIX_R4`` (R4)
     - 11
     - Message 0 writes group 0 and message 1 group 1 of one line, one cycle apart. Message 1
       evicts message 0's line in S5 from the register file before message 0 has written it back
       from S6, and the evicted write carries stale bytes.
     - two messages and two packets of one message on one line, back to back
   * - pipeline ``FIX_R5`` (R5)
     - 10
     - Packets 0 and 1 of one message end in consecutive cycles. The second reads the bitmap row
       in the cycle the first writes it, and its write clears the first bit.
     - one-beat packets of one message back to back
   * - pipeline ``FIX_R6`` (R6)
     - 10
     - A slot misses on a cold page with a slot of the same page one cycle behind. Without the
       bypass the second slot misses again on the page the fill has just written.
     - count misses per cold page
   * - pipeline ``FIX_R6`` with the repeated-miss check off (R6)
     - 22
     - Page 0 is filled, a configuration packet moves it and invalidates the cache, then a slot
       of page 2 misses in the same set with a slot of page 0 behind. The fill reuses way 0, and
       with valid bits read at the compare the slot behind hits on the stale page-0 entry in its
       old row.
     - invalidation, then two pages of one set back to back
   * - pipeline ``FIX_S1_REREAD`` (R14)
     - 9
     - A slot waits in S1 during a miss hold. Its row was on the SRAM output only in its first
       cycle, so it leaves S1 with an undefined row.
     - cold page with a slot of another set two behind
   * - pipeline ``FIX_S0_WAIT`` (R14)
     - 10
     - A slot moves from S0 to S1 on the fill edge. The port is writing, so its read is lost.
     - cold page with a slot three behind
   * - pipeline ``FIX_FILL_EDGE``
     - 12
     - Message 0 completes and asks for its sweep while message 1's slot waits for its fill.
       The sweep slot takes S4 on the fill edge and holds S1, which cannot re-read while the port
       writes, so S1 later leaves with an undefined row.
     - a one-beat message ending just before a miss of another message
   * - pipeline ``FIX_S5_REREAD``
     - 14
     - The fourth write is counted in the cycle of a response, so the total without the response
       reaches the limit with a packet end in S5. The freeze lasts one cycle, and the bitmap row
       that S5 read is gone when it moves on.
     - 256 writes outstanding with packet ends arriving
   * - pipeline ``FIX_OWNER`` (R13)
     - 11
     - Message 1's slot hits message 0's line on the address alone. The line leaves under
       message 0 with message 1's byte in it.
     - two short messages on one line of one slice
   * - pipeline ``FIX_EVICT_OWNER`` (R13)
     - 11
     - Message 1 evicts message 0's line under its own owner, so the write carries message 0's
       byte and is counted for message 1.
     - as above, with message 0 completing after message 1
   * - pipeline ``FIX_EMPTY_SWEEP``
     - 12
     - One message's sweep is requested for its line, and a slot of the other message takes that
       line one cycle before the sweep slot reaches S4. The sweep slot does nothing but forwards
       the line as gone, so the next slot skips the eviction of the other message's line, which
       is never written. After 12 steps that message can no longer complete.
     - unaligned packet ends of two messages on one slice, interleaved
   * - pipeline ``FIX_FREEZE_PUSH``
     - 15
     - The freeze flop is set from the queue count before the cycle's push. With no grant, the
       second of the scenario's writes fills the queue while the flop is set from a count of one,
       so the slice is not frozen and the third write enters a full queue.
     - the grant held low while writes stream
   * - pipeline limit 3 (deadlock)
     - 15
     - With one buffer line and a limit of 3, the buffer, S5 and S6 hold the three counted lines
       when the freeze takes hold. Nothing is in the queue, so no response comes.
     - none (the margin is 126 lines at full size)
   * - pipeline skid of 1, hold on full
     - 6
     - A flush slot holds S0 for a cycle and the skid fills. The hold rises, and the next beat
       already steered finds no room.
     - unaligned packet ends back to back at full rate

Runs
----

These are the runs of ``make -C model model THREADS=2`` and of the fault target on one thread
on 88ad9d4. The times are those of the checker alone, without generation and compilation (about
half a minute for the pipeline checker).

.. list-table::
   :header-rows: 1

   * - model
     - state size
     - states
     - rules fired
     - time
   * - ``protocol.m``
     - 44 bytes
     - 60,755
     - 193,138
     - 2.2 s
   * - ``pipeline.m``
     - 152 bytes
     - 159,755
     - 444,788
     - 45.7 s

Most of the pipeline's time is the liveness pass, which walks the state graph again until it
settles. Each fault run takes a few seconds, except the two deadlocks (about 57 s each, since a
liveness failure is known only after the full search), the stale hit (14 s) and the overflow
without the push (10 s).

Reference model
---------------

``model/rpe_model.py`` gives, for a stimulus, the final memory image (physical byte address to
value), the semaphore-bus writes with their multiplicity (completions, configuration answers and
error events), and the messages still open at the end. It follows the *Interface specification*
byte by byte and ignores timing: the residual, the write-combining buffer and the flush decide
only when bytes are written.

.. code-block:: sh

   python3 model/rpe_model.py STIMULUS.json           # print the results as JSON
   python3 model/rpe_model.py --check STIMULUS.json   # compare with the file's expect section
   python3 -m pytest -q tests/test_model.py

A stimulus is a JSON object with ``items``, the stream in order, an optional ``bresp`` list and
an optional ``expect`` section. Numbers may be written as integers or as strings with a base
prefix.

.. list-table::
   :header-rows: 1

   * - item
     - meaning
   * - ``{"beat": {...}}``
     - one data beat: ``message``, ``region``, ``offset``, ``packet``, ``end``, ``last``,
       ``byte_en`` (all ones if absent), and ``data`` (hex, byte 0 first) or ``seed`` (byte
       ``i`` is ``seed + i``)
   * - ``{"packet": {...}}``
     - a packet of ``bytes`` bytes from ``offset``, cut into beats, byte ``k`` is ``seed + k``
   * - ``{"config": {"word0": ..., "word1": ..., "word2": ...}}``
     - a configuration packet as raw words
   * - ``write_descriptor``, ``write_page``, ``read_descriptor``, ``read_page``, ``set_base``,
       ``invalidate``
     - the configuration operations by name
   * - ``{"quiesce": {}}``
     - the sender waits until every semaphore-bus write due so far has been seen
   * - ``{"stray_response": {"bid": ...}}``
     - a write response with nothing outstanding, allowed only right after a quiesce

A ``bresp`` entry (``message``, ``address``, ``bresp``) answers every write of that message to
that line with the given response. The output lists memory as runs of bytes, bytes that may end
with more than one value under ``memory_choices``, and bytes of messages still open under
``memory_pending``. The model rejects a stimulus that breaks a sender rule, or whose result would
depend on timing (a base change or a stray response while a semaphore may still be due).

The testbench drives the same stream, keeps the responses it returned, and compares its memory
model and the semaphore writes it saw with the model's output at the end of the run. The cases
in ``tests/cases/model/`` are written by ``tests/cases/model/make_cases.py``. They cover aligned
and unaligned packets out of order, sparse byte enables, a configuration packet between packets,
two messages on one line, every error outcome (invalid descriptor, wrong key, beyond the region,
``rx_offset[31:28]`` set, a failed next line, a write error, an unknown opcode and a stray
response), message reuse and overlapping writes.
