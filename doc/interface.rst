Interface specification
=======================

Montgomeryite-RPE takes the payload stream of one 400G port, translates each beat's region
offset to a physical address, writes the bytes through two AXI4 write ports, and signals each
completed message on a semaphore bus. Everything here is seen at the ports of ``rpe_top`` or at
the ports of its two partitions, ``rpe_slice`` and ``rpe_region_table``. One clock (``clk``)
drives the whole block. Every functional output of every level comes from a flop, and every
input of a partition goes to a flop, except the write-out grant into a slice and the slice's
done acknowledge, which each pass a few gates into flops. Scan outputs may come from a lockup
latch.

Terms
-----

* A *message* is named by ``rx_message[7:0]``. Bits [1:0] pick the slice and bits [7:2] the
  slice's message entry. The same number can be used again once its semaphore has been seen.
* A *packet* is a run of beats of one message, ended by a beat with ``rx_end``. Its index within
  the message is ``rx_packet[7:0]``. Packets of one message may arrive in any order.
* A *region* is named by a 16-bit handle, ``rx_region``: key [15:10] and descriptor index [9:0].
  A region is a run of 64 KB pages. Region byte ``b`` lies on page ``b[27:16]`` at page offset
  ``b[15:0]``.
* A *line* is 64 bytes, aligned to 64 bytes both in the region and in physical memory.

Ingress
-------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``rx_valid``
     - in
     - a beat is presented this cycle (no ready: the credit guarantees room)
   * - ``rx_config``
     - in
     - the beat is a configuration packet; all other descriptor fields are then ignored
   * - ``rx_end``
     - in
     - last beat of its packet
   * - ``rx_last``
     - in
     - the beat belongs to the final packet of its message (set on every beat of that packet)
   * - ``rx_data[511:0]``
     - in
     - data byte ``i`` is ``rx_data[8*i+7:8*i]``
   * - ``rx_byte_en[63:0]``
     - in
     - byte ``i`` is written only where bit ``i`` is set; any pattern is allowed
   * - ``rx_message[7:0]``
     - in
     - message number
   * - ``rx_region[15:0]``
     - in
     - region handle
   * - ``rx_offset[31:0]``
     - in
     - region byte offset of data byte 0; bits [31:28] must be zero
   * - ``rx_packet[7:0]``
     - in
     - packet index within the message
   * - ``rx_credit``
     - out
     - one credit returned in each cycle that it is high

Credit link
~~~~~~~~~~~

The sender keeps a credit count that the chip resets to zero together with the block. The block
owns an 8-entry FIFO. Once its reset has ended and the region table has finished its
initialization, the block raises ``rx_credit`` for eight cycles, one credit each, and then for
one cycle each time a beat leaves the FIFO. The sender adds one for every cycle with
``rx_credit`` high and sends a beat, with ``rx_valid`` high for one cycle, only while its count is
above zero. A credit may be used in the cycle in which ``rx_credit`` returns it. The block keeps
its own count of the credits it has given out and ignores ``rx_valid`` while that count is zero,
so a beat sent during or right after reset is dropped and nothing else happens.

Beat fields and slots
~~~~~~~~~~~~~~~~~~~~~

A beat covers region bytes ``rx_offset`` to ``rx_offset + 63``. Its line is ``rx_offset[27:6]``
and its bytes are rotated by ``rx_offset[5:0]`` into that line and the next one. The slice writes
one line per cycle (a *slot*). The bytes of a beat that fall into the next line wait in the
slice's residual register and join the next beat of the same message on that slice if that beat
is contiguous (same region, same packet, offset exactly 64 higher). Otherwise they leave as a
flush slot of their own before the next beat, and always at a packet's end. An unaligned 4 KB
packet is therefore 64 beats and 65 slots, and an aligned one 64 slots.

A slot exists for every line that a beat's 64 byte positions reach, whatever its byte enables.
A slot without an enabled byte is translated and checked like any other, so it can mark its
message in error, and it writes nothing. A slot whose line is past line 2^22 - 1 of the region
fails as beyond the region.

Rules for the sender:

* Beats of different packets may be interleaved in any way, including packets of one message.
  Interleaving two packets on one slice costs a flush slot at each switch but changes no result.
* A configuration packet is sent only where no packet is open, that is, after the ``rx_end``
  beat of every packet that has started.
* Every beat of a packet carries the same message, region, packet index and ``rx_last``.
* The packet with ``rx_last`` tells the message's packet count, ``rx_packet + 1``. Every packet
  index of a message is below that count, and each packet is sent once.
* Bytes of one message never overlap. Where two beats write the same region byte, the byte ends
  with either value and the order is free. The same holds for two messages that write one
  physical byte, unless the sender waited for the first message's semaphore.

Translation
~~~~~~~~~~~

Every slot is translated on its own line. For line ``n`` of region handle ``h`` (key ``k``,
index ``d``), with ``p = n[21:10]`` and line-in-page ``q = n[9:0]``:

#. The descriptor ``d`` must be valid, its key must equal ``k``, ``n`` must be below its length
   and the slot's beat must have ``rx_offset[31:28] = 0``.
#. The page-list entry is at ``(first + p) mod 4096``; its value is the 32-bit frame ``f``.
#. The physical line is ``{f, q}`` (42 bits) and the AXI address ``{f, q, 6'b0}`` (48 bits).

A slot that fails step 1 is dropped, writes nothing and marks its message in error. If it is the
packet's last slot it still sets the packet's bit, so the message completes and reports the
error.

Write ports
-----------

``wr0_*`` and ``wr1_*`` are two identical AXI4 write masters (AW, W and B channels, 512-bit data,
48-bit address). Every write is one beat: ``awlen`` 0, ``awsize`` 6 (64 bytes), ``awburst`` 1
(INCR), ``wlast`` 1, ``awaddr`` a 64-byte aligned address and ``wstrb`` the bytes written (never
zero). ``awid`` is {slice[1:0], message entry[5:0]}, which is the message number with its two
fields swapped. AW and W of one write are loaded together and may be accepted in any order or
cycle. ``awvalid`` and ``wvalid`` never depend on the ready inputs and stay high with stable
payload until accepted. ``bready`` comes from a flop and is the same on both ports. It is
low during reset and initialization, and otherwise low only in the cycle after one in which it
was high and some slice's response queue, counting the responses accepted in the cycle before,
would hold more than two at the end of that cycle. After initialization it is never low in two
consecutive cycles.
It never depends on ``bvalid`` or ``bid`` of the same cycle. ``bresp`` other than OKAY (0) marks the message in error. A write's two ports are
chosen by the block; the same line can go out on either port, and writes to different lines
are in no defined order.

A response whose ``bid`` names a message entry with no write outstanding is ignored and
reported as an error event (below).

Semaphore bus
-------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``sem_valid``
     - out
     - a semaphore write is presented; held with stable payload until ``sem_ready``
   * - ``sem_ready``
     - in
     - the write is taken in a cycle where both are high
   * - ``sem_address[63:0]``
     - out
     - see the table below
   * - ``sem_increment[63:0]``
     - out
     - see the table below
   * - ``sem_status[1:0]``
     - out
     - kind of write

.. list-table::
   :header-rows: 1

   * - ``sem_status``
     - event
     - ``sem_address``
     - ``sem_increment``
   * - 0
     - message completed without error
     - base + 8 x message
     - packet count (1 to 256)
   * - 1
     - message completed with an error
     - base + 8 x message
     - packet count
   * - 2
     - configuration read answer
     - the index as given in the packet (word 1)
     - the value read, zero-extended
   * - 3
     - error event
     - opcode (cause 1) or base + 8 x message (cause 2)
     - cause: 1 unknown configuration opcode, 2 write response with nothing outstanding

The base is the semaphore base register (zero after reset) and the sum wraps at 64 bits. A
message's semaphore is sent only after the write responses for all of its data have arrived.
Semaphores of different messages, configuration answers and error events are in no defined
order with respect to one another. Error events of cause 2 from one slice that come while an earlier one is
still waiting may be merged into it.

Configuration packets
---------------------

A beat with ``rx_config`` set is a configuration packet. Its opcode and operands are in
``rx_data`` as three 64-bit words: word 0 is ``rx_data[63:0]``, word 1 ``rx_data[127:64]`` and
word 2 ``rx_data[191:128]``. Only the bits named are read.

.. list-table::
   :header-rows: 1

   * - opcode (word 0 [7:0])
     - operation
     - word 1
     - word 2
   * - 0x01
     - write region descriptor
     - descriptor index [9:0]
     - descriptor [40:0]
   * - 0x02
     - write page-list entry
     - page-list index [11:0]
     - frame [31:0]
   * - 0x03
     - read region descriptor
     - descriptor index [9:0]
     - --
   * - 0x04
     - read page-list entry
     - page-list index [11:0]
     - --
   * - 0x05
     - set semaphore base
     - --
     - base [63:0]
   * - 0x06
     - invalidate every translation cache
     - --
     - --
   * - others
     - rejected: error event of cause 1
     - --
     - --

Descriptor format:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [21:0]
     - length in lines; line ``n`` is in the region when ``n`` < length
   * - [33:22]
     - first page-list index
   * - [39:34]
     - key
   * - [40]
     - valid

A read answer carries word 1 unchanged in ``sem_address`` (only the index bits above were used)
and the descriptor [40:0] or frame [31:0] in ``sem_increment``.

Every configuration packet is executed in stream order. The block stops steering at the
configuration packet, waits until every earlier beat has been translated, performs the operation
and then resumes. So every beat ahead of the packet uses the old tables and every beat after it
the new ones. A write of a descriptor or page-list entry also invalidates every slice's
translation cache, as opcode 0x06 does. Writes already translated may still be in flight, and
their messages complete normally. After reset every descriptor reads as zero.
The page list is not initialized by reset, so an entry not written since the last reset reads as
an unknown value, and it must be written before use.

Reset
-----

``rst_n`` is asynchronous and active low at the pin. It must be held low for at least 8 cycles
of a running ``clk``. The block synchronizes it in two flops and drives a registered synchronous
reset into each partition, which registers it once more before use. The region table and the
top's own logic are therefore in reset within five edges after ``rst_n`` falls and leave it
within five edges after it rises. Each slice registers its reset a third time into copies for
its groups of control flops, so the slices follow one edge later. Every output comes from the
top's own flops, so the outputs obey the five-edge bound. Every flop that carries control
state is cleared; data
flops and the SRAMs are not, and the SRAMs need no clearing because their valid state is held
in flops.

After reset the region table writes every descriptor invalid, 256 cycles with four banks at once,
and only then returns the first credit. While reset is asserted or the initialization runs, no
credit is returned, ``wr*_awvalid``, ``wr*_wvalid`` and ``sem_valid`` stay low, ``wr*_bready`` is
low and every input is ignored. The semaphore base returns to zero.

A reset in mid-traffic drops everything in flight: beats, open messages, queued writes and
semaphores. The chip resets the transport engine's credit count and the NoC write channels with
the block, so both links start again from zero. A write response that still arrives afterwards
finds nothing outstanding and gives an error event of cause 2.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two slots of one message on the same line (unaligned packet boundary)
     - both sets of bytes are written; the line may go out as one write or two
   * - slots of two messages on the same physical line
     - both sets of bytes are written, each write counted for its own message; each message's
       semaphore waits for its own writes
   * - two packet ends of one message in consecutive cycles
     - both bits are set; the second waits one cycle in the slice
   * - a translation fill against slots already past the cache read
     - every waiting slot of the same set sees the filled way; each slot sees its own set's row
   * - two slices missing on one page of one handle
     - one lookup answers both, each slice checks its own line against the answer
   * - two slices missing on one page with handles that differ in the key
     - separate lookups; each gets its own answer
   * - a configuration packet against beats before it
     - every earlier beat uses the old tables (drain), including one still between the top and its slice
   * - a configuration packet against beats after it
     - every later beat uses the new tables
   * - invalidation against a fill in flight
     - impossible: configuration waits for every miss to be answered
   * - completion against the sweep and write responses
     - the semaphore waits until the last slot has left the slice pipeline, every line of the
       message has been swept out of the write-combining buffer and every write has its response
   * - completions of several messages on one slice
     - a message's semaphore waits for no other message's write responses
   * - a semaphore back-pressured for long
     - completions wait in their slices; placement goes on. A configuration packet that gives an
       answer (a read, or an unknown opcode) stops steering until its answer enters the
       completion writer's two-entry output buffer, which completions share, so a held
       semaphore bus can stop placement at such a packet
   * - AXI ready low for long
     - the slice freezes when its write-out queue is full; no byte is lost
   * - a set-base packet against messages that completed before it
     - a message with any beat after the packet uses the new base; a message whose beats all came
       before it may be signalled at the old or the new base (free)

Partition ports
---------------

These are the ports between the top and its partitions. Names are those of the partition; the
top connects slice ``s`` to ``u_slice<s>``.

``rpe_slice``
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - clock; synchronous active-low reset from the top's reset register
   * - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, in, out
     - scan; outputs tied low in the RTL, chains stitched by the flow
   * - ``beat_valid``
     - in
     - a beat for this slice
   * - ``beat_data[511:0]``, ``beat_byte_en[63:0]``, ``beat_entry[5:0]``, ``beat_region[15:0]``,
       ``beat_offset[31:0]``, ``beat_packet[7:0]``, ``beat_end``, ``beat_last``
     - in
     - the beat, with ``beat_entry`` = ``rx_message[7:2]`` (641 bits with ``beat_valid``)
   * - ``beat_hold``
     - out
     - the top steers no new beat to this slice in a cycle where it is high. A beat steered in
       cycle t is on the slice's pins in cycle t + 1, and the slice takes every beat that still
       arrives
   * - ``idle``
     - out
     - no beat, slot, residual or miss is held from the skid to S6. A beat on the pins in cycle t
       keeps ``idle`` low from cycle t + 2 until it has left S6. The top trusts ``idle`` only from
       the fourth cycle after a cycle with ``beat_valid`` high
   * - ``miss_valid``
     - out
     - one-cycle request for a lookup; at most one outstanding
   * - ``miss_region[15:0]``, ``miss_page[11:0]``
     - out
     - handle and region page of the request
   * - ``fill_valid``
     - in
     - one-cycle answer to the outstanding request
   * - ``fill_error``
     - in
     - descriptor invalid, key mismatch or page beyond the region
   * - ``fill_frame[31:0]``, ``fill_limit[9:0]``
     - in
     - frame; lines valid in the page (0 for all 1024)
   * - ``invalidate``
     - in
     - one-cycle pulse: clear every way of the translation cache
   * - ``wo_count[2:0]``
     - out
     - write-out queue occupancy, from a flop, never above ``WRITE_QUEUE_DEPTH``
   * - ``wo_line[41:0]``, ``wo_data[511:0]``, ``wo_strb[63:0]``, ``wo_entry[5:0]``
     - out
     - head of the write-out queue, from flops. ``wo_count`` includes the head. After a pop the
       next entry is at ``wo_*`` in the next cycle, and the head is valid in every cycle with
       ``wo_grant`` high
   * - ``wo_grant``
     - in
     - pop the head at the end of this cycle; driven by the top's grant register, not
       registered in the slice
   * - ``resp_valid``, ``resp_entry[5:0]``, ``resp_error``
     - in
     - one write response for this slice; ``resp_error`` when ``bresp`` was not OKAY
   * - ``done_valid``
     - out
     - an event is presented; held until ``done_ack``
   * - ``done_kind``
     - out
     - 0 message completed, 1 write response with nothing outstanding
   * - ``done_entry[5:0]``, ``done_count[8:0]``, ``done_error``
     - out
     - message entry, packet count (1 to 256), error flag. For kind 1, the entry of the first
       response of a merged event, with count and error zero
   * - ``done_ack``
     - in
     - one-cycle pulse from a top register: the event is taken; ``done_valid`` falls on the
       next edge, and the top takes nothing from this slice in the cycle of its ack

The top grants ``wo_grant`` only where the occupancy less its previous grant is above zero, and
loads the granted head on the next edge. The slice must take every beat that arrives while or
after it raises ``beat_hold``, because up to two beats are already on their way.

The top drives ``fill_valid`` at least 3 cycles after ``miss_valid``, ``done_ack`` at least one
cycle after ``done_valid`` rises and ``resp_valid`` at least 5 cycles after the ``wo_grant`` of
its write. A response with no write outstanding can come in any cycle. A beat of an entry
reaches the slice's pins at least 4 cycles after the ``done_ack`` of that entry's completion.
``invalidate`` comes only while the slice shows ``idle`` and has no miss outstanding.

``rpe_region_table``
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 
     - as for the slice
   * - ``ready``
     - out
     - the initialization sweep has ended
   * - ``lookup_valid``, ``lookup_mask[3:0]``, ``lookup_region[15:0]``, ``lookup_page[11:0]``
     - in
     - one lookup a cycle at most, for the slices in the mask
   * - ``answer_valid``, ``answer_mask[3:0]``
     - out
     - one answer, for every slice in the mask
   * - ``answer_error``, ``answer_frame[31:0]``, ``answer_limit[9:0]``
     - out
     - page-wide result, as ``fill_*`` above
   * - ``cfg_valid``, ``cfg_write``, ``cfg_page``, ``cfg_index[11:0]``, ``cfg_wdata[40:0]``
     - in
     - one configuration access: write or read, descriptor (``cfg_page`` 0) or page-list entry
   * - ``cfg_done``, ``cfg_rdata[40:0]``
     - out
     - the access has finished, with read data for a read. Exactly one ``cfg_done`` follows each
       ``cfg_valid``, for writes as well as reads

A lookup of page ``p`` in a region of ``L`` lines fails when the descriptor is invalid, the key
differs or ``p x 1024 >= L``. Otherwise the limit is 0 when ``(p + 1) x 1024 <= L`` and
``L mod 1024`` when not. A slot with line-in-page ``q`` is in the region when the limit is 0 or
``q`` is below it. Lookups with the same handle (key included) and page that are in flight are
merged into one, and the answer carries the union of their masks. ``answer_valid`` is high 6
cycles after the cycle in which ``lookup_valid`` presented the lookup (cycles 2 and 8 of the miss
latency). A lookup merged into one already in flight is answered with that one, and so sooner. Configuration accesses are made only while no lookup is in
flight.

A failed lookup answers with ``answer_frame`` and ``answer_limit`` zero, and ``answer_mask`` is
zero in every cycle without ``answer_valid``. A lookup presented 1 to 4 cycles after a lookup
with the same handle and page that was not itself merged is merged into it. One presented 5 or
more cycles later is looked up again. A configuration access may start in the cycle in which the
last answer is presented. ``cfg_done`` follows ``cfg_valid`` by 2 cycles for a descriptor write
and by 3 for the other accesses, and the next lookup or access may be presented in the cycle of
``cfg_done``. ``cfg_rdata`` is valid in the cycle of ``cfg_done`` after a read. Descriptor
accesses ignore ``cfg_index[11:10]``.

Miss latency
~~~~~~~~~~~~

Counted from the slice's S4 miss flop (cycle 0), with the value held by a register during the
cycle named, the answer is in the region table's answer flop (on the slice's pins) in cycle 8,
in the slice's input flop in cycle 9 and in the slice's S4 registers in cycle 10, at the end of
which the fill is written and the hold ends. That is without contention; the allowed maximum is
11.
