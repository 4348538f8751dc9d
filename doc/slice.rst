Placement slice
===============

The placement slice (``rpe_slice``) takes the beats of its own messages, cuts them into line
slots, translates every slot, writes each line out through its write-out queue and reports every
message whose packets have all been placed and whose writes have all been answered. It accepts one
line slot per cycle, so an unaligned 4 KB packet on translation hits takes 65 cycles. Its ports and
the behaviour seen at them are those of the interface specification, section "Partition ports".
This note describes the slice as built, with the rules that its verification needs.

The slice is built from eight units below ``rpe_slice``, which holds the stage valids, the slot
fields of every stage and the stall logic. The reset input is registered beside its pin and once
more for each group of control flops (see Reset), so every control flop is cleared on the sixth
edge after the top's ``rst_n`` falls.

.. list-table::
   :header-rows: 1

   * - module
     - contents
   * - ``rpe_slice_skid``
     - three-entry input skid loaded from the beat pins, ``beat_hold``
   * - ``rpe_slice_former``
     - S0 slot formation, residual control fields
   * - ``rpe_slice_rotator``
     - line data from S1 to S4, word rotate, byte rotate, residual data
   * - ``rpe_slice_tcache``
     - translation SRAM, way valid bits, rows of S2 to S4, hit check, miss request, answer register
   * - ``rpe_slice_wcbuf``
     - write-combining tags, owners and valid bits, nine register files, S5 merge, S6 write-back,
       sweep read
   * - ``rpe_slice_bitmap``
     - bitmap SRAM, row-valid flags, packet counts, full test
   * - ``rpe_slice_outq``
     - write-out queue, side buffer
   * - ``rpe_slice_tracker``
     - outstanding-write counters, error flags, completion sweep, drain flags, done events

Pipeline
--------

A slot moves through seven stages. S0 to S4 form the front, which moves as one and stops as one.
S5 and S6 move in every cycle that is not frozen, and take a bubble when the front does not
deliver a slot.

.. list-table::
   :header-rows: 1

   * - stage
     - work
     - loaded into the next stage
   * - S0
     - The skid head and the residual give a flush slot or a beat slot, and the residual control
       is updated. The slot's set drives the translation SRAM address.
     - slot fields, beat data and byte enables, shift, set
   * - S1
     - The translation SRAM output holds the slot's row, and the valid bits of its set are
       selected. Data are rotated by whole 8-byte words under a word select decoded in S0, byte
       enables by the whole shift, and the byte select and the merge selects of S2 are decoded.
     - row (256 bits) with the valid bits, word-rotated data, line masks and selects
   * - S2
     - Data are rotated by bytes and the residual's bytes are merged below the shift. The residual
       register is written.
     - line data and byte mask, row
   * - S3
     - Four tag compares run on the registered row, with the way select and the key and
       line-limit check. The mask gives the full and partial flags. The write-combining tag, owner
       and valid bit of the slot's index are read.
     - hit or miss, failure, frame, row, line data, write-combining row
   * - S4
     - The physical line is formed. A full line is pushed to the write-out queue. A partial line
       is compared with its registered write-combining row, writes its tag, owner and valid bit
       and reads its index from the register files. A packet-end slot reads its bitmap row and
       its entry's count and flags. A miss is registered and requested, and a failure marks the
       message in error.
     - write-combining kind, old line and owner, new line data, entry count and flags
   * - S5
     - The write-combining merge runs with the S6 forward, and a filled or evicted line is pushed
       to the side buffer. The bitmap bit is set, the row tested for full and written back.
     - merged line and its mask, complete flag
   * - S6
     - The merged line and its mask are written into the register files. The message's complete
       flag is set as the slot leaves.
     - nothing

A slot's actions at S4, S5 and S6 take place in the cycle in which it leaves that stage, and never
in a cycle in which it is held.

Stalls and freeze
-----------------

Stalls drive clock-gate enables and SRAM enables only. There are five holds of the front and one
freeze of the whole slice. The front moves when the slice is not frozen and the S4 slot is not
held, and S5 and S6 move when it is not frozen.

.. list-table::
   :header-rows: 1

   * - stall
     - condition
     - stops
   * - miss wait
     - the S4 slot missed and its answer is not yet in its translation registers
     - S0 to S4
   * - packet-end hold
     - the S4 slot and the S5 slot both end a packet
     - S0 to S4 for one cycle
   * - sweep hold
     - the sweep has lost the register-file read port once (with fewer than 250 lines
       outstanding) and the S4 slot is partial. The hold comes from a flop and is given up after
       one unfrozen cycle, even when the sweep cannot read in it.
     - S0 to S4 for one cycle
   * - write hold
     - the S4 slot is partial and the S6 slot writes the same write-combining index
     - S0 to S4 for one cycle
   * - fill cycle
     - the missed slot leaves S4 and its fill is written
     - S0 only (S1 takes a bubble)
   * - freeze
     - any of the three conditions below
     - S0 to S6 and the sweep

The freeze is raised for a cycle when one of these holds in it:

* The write-out queue, counted as below, is full, and the S4 slot holds a full line, whether it
  passed translation or not.
* The side buffer holds a line, the S5 slot may push one (a merge or an eviction), and the side
  buffer cannot move into the queue (S4 holds a full line or the queue, counted as below, is full).
* More than 250 lines are counted outstanding in the slice.

A freeze never stops a read that is already on a register-file or SRAM output from being used,
because every such output is read again in each frozen cycle (see the hazards below).

Decision one cycle ahead
~~~~~~~~~~~~~~~~~~~~~~~~

The freeze and the front's move are decided in the cycle before they act, and registered. The
terms they are made of are flops, set from the slots that the stages will hold in the next
cycle: the miss wait, the packet-end hold, the write hold, the sweep priority and the flag that
the S4 slot may push a full line, where the miss wait and that flag are also updated when the
answer reaches the S4 registers. The decode therefore works on the next values of these flops:

.. list-table::
   :header-rows: 1

   * - next value
     - from
   * - S4 valid and full line
     - the S3 slot when the front moves, else the S4 slot
   * - miss wait
     - ``u_tcache.s4_wait_next``, the S3 miss when the front moves
   * - sweep and write holds
     - ``u_wcbuf.hold_next``, from the sweep priority and the S3 or S4 index
   * - packet-end hold
     - the packet ends of the slots that S4 and S5 will hold
   * - side buffer
     - the line that stays unless it enters the queue in this cycle, or the line pushed by S5 or
       the sweep
   * - S5 slot may push
     - ``u_wcbuf.s5_may_push_next``
   * - total above 250
     - ``u_tracker.total_high_early``, the total with the counts in their register and without
       the write response of this cycle

The grant of the current cycle arrives from the top too late for the decode, so the queue of the
next cycle is counted as the lines it holds now plus the line that enters in this cycle, without
the pop. A full queue freezes the slice for any full line in S4, so that the S3 hit and limit
check stay out of the decode, and the S4 slot may push only when it holds a full line that passed
translation (the push flag). The total is taken without the write response of the cycle, whose
take waits for the busy flag that the response's entry selects among 64. Every other term is
exact. The slice is therefore frozen in every cycle in which a queue that is full in that cycle
meets a pushing S4 slot, or the side buffer or the total asks for it, and in addition only where
the count without the pop reaches the depth or the total without the response passes 250. Such a
freeze leaves the queue at most one line short of full, or follows a total of 251 that a
response brought back to 250.

The move and the freeze are each kept in one flop per group of loads, so that each copy drives
the enables of one unit, and the decode and every wire from a copy to its loads have a whole
cycle. The decode reads the move and the freeze of the current cycle from the stage copies.
Each copy also takes its own output in a term that is always true, as the reset copies do, so
that synthesis does not merge them, and the mapper removes the term afterwards.

.. list-table::
   :header-rows: 1

   * - copy
     - reset
     - drives
     - loads
   * - ``stage_move``
     - ``stage_reset_n``
     - stage valids S1 to S4, gates ``u_s1_gate`` to ``u_s5_gate``, push flag, packet-end hold,
       the next cycle's decode
     - 24, 5 gates
   * - ``rotator_move``
     - ``stage_reset_n``
     - the rotator's S1 to S4 and residual gates
     - 5 gates
   * - ``former_move``
     - ``former_reset_n``
     - slot formation and the skid's consume
     - 13, 4 gates
   * - ``cache_move``
     - ``cache_reset_n[0]``
     - the cache's S1 to S4 and translation gates, miss wait, forward control, SRAM
     - 21, 5 gates, 1 memory
   * - ``combine_move``
     - ``combine_reset_n[0]``
     - the write-combining row select, S4 row, tag rows, S5 and sweep
     - 412, 131 gates
   * - ``bitmap_move``
     - ``bitmap_reset_n``
     - the bitmap's S4 select and S5 gates, SRAM
     - 3, 2 gates, 1 memory
   * - ``queue_move``
     - ``queue_reset_n``
     - the queue's push, count and body gates, input select
     - 12, 4 gates
   * - ``tracker_move``
     - ``tracker_reset_n[4]``
     - the S4 count and the error mark
     - 129
   * - ``stage_freeze``
     - ``stage_reset_n``
     - stage valids S5 and S6, ``u_s6_gate``, packet-end hold, the next cycle's decode
     - 11, 1 gate
   * - ``combine_freeze``
     - ``combine_reset_n[0]``
     - the S5 and S6 kinds, the S6 gate, register-file enables
     - 37, 2 gates, 9 memories
   * - ``sweep_freeze``
     - ``combine_reset_n[1]``
     - the sweep read and its vector
     - 278, 1 gate, 9 memories
   * - ``bitmap_freeze``
     - ``bitmap_reset_n``
     - the bitmap write and the 64 count gates
     - 193, 64 gates, 1 memory
   * - ``tracker_freeze``
     - ``tracker_reset_n[4]``
     - the complete flags
     - 64

The loads are the flops, clock-gate enables and memories reached through logic in the
synthesized netlists of runs r23a to r23c (commits 27e0d5f, 923d9e0 and 88ad9d4), which give
the same counts and where all thirteen copies stand. During reset the copies hold a moving
front and no freeze, which is what the decode gives on the cleared flops.

Placement does not put every copy among its loads. In r23a all thirteen stood between x 229
and 310 um beside the decode, and in r23c the former's and the cache's copies stood beside
their units at x 60 um. The enables reach the far units from the copies with a whole cycle (see
``runs/r23-slice-stall-copies.rst``). The flow can move named flops to the centre of their loads
after global placement (``flow/lib/place_near_loads.tcl``). With the thirteen copies moved, the
decode's wire went into their inputs, and the slice placed at -901.3 ps against -489.9 ps with
the copies where global placement put them (runs r24c and r24b), so the slice names none.

Input skid
----------

The beat pins (640 bits without ``beat_valid``) are written straight into one of three skid
entries in every cycle, into the entry after the newest held beat, whether ``beat_valid`` is high
or not. ``beat_valid`` goes into a flop, and a beat counts as held from the cycle after it was on
the pins. S0 works on the oldest held beat and consumes it when it forms the beat's slot.

A beat steered by the top in cycle t is on the slice's pins in cycle t + 1, so a beat can still
arrive two cycles after ``beat_hold`` rises. The skid flop is set by

``beat_hold`` (t + 1) = (R + I + 1 > 3)

where R is the number of beats held after the consumption of cycle t and I is the number of the
cycles t - 1 and t in which ``beat_hold`` was low. Three entries are the least that keeps a
stream of beats going without a gap when S0 consumes every cycle, and one flush slot per packet
then costs the top exactly one steering cycle.

The read pointer is kept twice. The binary pointer selects the beat data and byte enables for S1,
and a one-hot copy selects the descriptor fields, so the slot choice does not wait for the
fan-out of the data select.

Slot formation
--------------

The residual holds the bytes of the last beat that fall into the next line, with that beat's
entry, region, packet, ``beat_last``, end flag and its offset plus 64. A beat is contiguous with
the residual when entry, region, packet and offset all match and the residual's beat did not end
its packet. In every S0 cycle exactly one of these happens:

#. A residual is present and it ended its packet, or the head beat is not contiguous. The residual
   leaves as a flush slot for the next line, and the head beat waits.
#. Otherwise the head beat makes a slot for the line of its first byte, and takes the residual's
   bytes below its shift when the residual is present. The beat's own bytes beyond the line become
   the new residual when its offset is not a multiple of 64.
#. Without a head beat or residual, S0 is empty.

The descriptor fields of all three skid entries are compared with the residual at once, and the
head's result is then selected. The residual also keeps the set of its line, so a flush slot's set
comes from a flop.

A slot exists for every line that a beat's 64 byte positions reach, whatever its byte enables.
A slot without an enabled byte is translated and checked like any other and sets its packet's bit
when it ends the packet, but writes nothing and never enters the write-combining buffer.

A slot ends its packet when it is the flush slot of a residual from an end beat, or the slot of an
end beat whose offset is a multiple of 64. A slot is beyond the region when its beat's offset has
any of bits [31:28] set, or when it is a spill from line 2^22 - 1. Such a slot fails without a
lookup.

Byte rotator
------------

Beat byte i goes to line position (i + s) mod 64, where s is the offset's bits [5:0]. S1 rotates
the data by s[5:3] whole 8-byte words and S2 by s[2:0] bytes. The result gives the slot's line at
positions s to 63 and the spill at positions 0 to s - 1. The residual register is written at the
end of S2 by every beat slot, with the spill bytes and their enables as its mask.

Neither rotate stage decodes the shift for its data. S0 decodes s[5:3] into a one-hot word select,
which S1 keeps in one copy for each line word (8 x 8 bits), so that each copy drives 64 data bits
near its word. Everything else that the shift decides for a byte is worked out in S1 and
registered with the word-rotated data, so S2 holds only a one-hot 8-way select and a 2-way merge
per byte:

.. list-table::
   :header-rows: 1

   * - S2 register
     - bits
     - contents
   * - ``s2_byte_select``
     - 8 x 8
     - one-hot s[2:0], one copy for each line word, so that each copy drives 64 bits
   * - ``s2_use_residual``
     - 64
     - the position takes the residual: a flush slot, or a position below s in a slot that
       continues the previous beat
   * - ``s2_own_mask``
     - 64
     - the slot's rotated byte enables at positions s to 63
   * - ``s2_spill_mask``
     - 64
     - the rotated byte enables below s, the residual's next mask

The byte enables are only 64 bits, so S1 rotates them by the whole shift at once. The line mask
is the residual's mask where the residual is taken, and the own mask elsewhere.

Translation cache
-----------------

One 64 x 256 SRAM holds 64 sets of four 64-bit ways. For a slot of handle ``h`` (key ``h[15:10]``,
index ``h[9:0]``) and line ``n``, the region page is ``n[21:10]``, the set is
``n[15:10] xor h[5:0]`` and the tag is ``{h[9:0], n[21:16]}``.

.. list-table::
   :header-rows: 1

   * - way bits
     - field
   * - [15:0]
     - tag
   * - [21:16]
     - key of the handle that was looked up
   * - [53:22]
     - frame
   * - [63:54]
     - line limit, 0 for all 1024 lines

The 256 way-valid bits are flops. They are read for the S1 set in the cycle the slot leaves S1 and
travel with it to S4. They cannot change between the SRAM read in S0 and that cycle, because a
fill moves the front. The valid bits of a fill are written one cycle after the fill cycle, which
keeps the stall decode out of the 256 flops. Nothing reads them in that cycle, because S0 waits
in the fill cycle and S1 is empty in the next. An invalidation clears them all two cycles after
the ``invalidate`` pulse, from a register beside the valid bits, because the pin register stands
at the slice edge. It is given only while the slice is idle.

In S3 a way hits when its travelling valid bit is set and its tag matches. A hit fails when its key
differs from the handle's key, or when its limit is not zero and ``n[9:0]`` is not below the limit.
No hit and no beyond-region failure make a miss.

The SRAM is accessed by this priority in each cycle:

.. list-table::
   :header-rows: 1

   * - access
     - when
     - address
   * - write the filled row
     - the missed slot leaves S4 with a good answer
     - S4 set
   * - read
     - a slot moves from S0 to S1
     - S0 set
   * - read again
     - S1 holds a slot and the front does not move
     - S1 set

A miss registered in S4 raises ``miss_valid`` for the next cycle only, with the handle and
``n[21:10]``. The answer pins go into the answer register, which holds the answer until the missed
slot leaves S4. The flops of ``fill_valid`` and ``invalidate`` at the pins have no reset, so that
no gate stands between a pin and its flop. Both pins are low while the slice is in reset. In the
next cycle the slot's frame and failure registers take the answer, with the slot's own ``n[9:0]``
checked against ``fill_limit``, so S4 always translates from its own registers. The answer's error
flag and limit are copied beside them in the same cycle, and the filled way is built from that
copy. The slot leaves two cycles after ``fill_valid`` at the earliest, unless a freeze or another
hold stops the front. A good answer is written into the victim way of the S4 set, which is the
first way whose valid bit is clear, else the way named by a 2-bit round-robin counter of the slice
that advances on every fill into a full set. The rest of the row comes from the S4 row register. An
error answer writes nothing and the slot fails.

In the fill cycle every slot in S1, S2 or S3 of the same set takes the filled way and its valid bit
into its row, and the S3 compare of that cycle sees it as well. These rows are loaded only when the
front moves, which with a missed slot in S4 happens only in its fill cycle, so the forward is
decided from the S4 slot's flops without the stall decode.

The forward into each of the three rows and the victim are registered one cycle ahead. A forward
can only begin in a cycle in which the front waits, so the sets compared for it are those of the
next cycle, and the victim cannot change while the missed slot waits in S4. For the same reason the
S3 slot and the answer are fixed in the cycle before the forward, and the filled way is compared
with the S3 slot in that cycle. The S3 compare checks the registered ways, and the forward selects
the registered result of the filled way in place of the victim's. Each way is checked for key and
limit on its own, because a tag is never held in two ways of a set.

From the S4 miss flop (cycle 0), ``miss_valid`` is high in cycle 1, and an answer on the pins in
cycle 8 is written at the end of cycle 10, when the front moves again. This is within the interface
limit of 11 cycles, and the extra cycle takes the answer register out of the S4 paths to the queue
and the write-combining tags.

Write-combining buffer
----------------------

The buffer holds 128 lines, direct-mapped on physical line bits [6:0]. Each index has a tag
(physical line [41:7]), an owner entry and a valid bit in flops. The data are in eight
128 x 64 register files, and a ninth holds the byte mask. Every byte outside a stored line's mask
is zero, except in a line emptied by a filling merge, whose mask is zero. Every line written out
therefore has zero data outside its strobes.

A partial slot (mask neither empty nor full) that passes translation decides its kind in S4 from
the tag, owner and valid bit of its index, and writes its own tag, owner and valid bit there in the
same cycle.

The tag, owner and valid bit are read from the 128 rows by the S3 index and registered as the slot
moves into S4, so S4 only compares them with its physical line and entry. The row select is
decoded from the S2 index and registered one-hot as the slot moves into S3, and it moves on with
the slot into S4, where it selects the row that the slot writes. Two changes to the row can fall
into that cycle, and both are forwarded:

* The S4 slot that leaves writes the same index. The registered row is then the leaving slot's
  tag and owner, with the valid bit set. The front loads S4 only when the S4 slot leaves, so this
  is decided from flops, and whether the S3 and S4 indexes are equal is registered from the
  indexes that the two stages will hold.
* The sweep clears the valid bit of the same index. The registered valid bit is then clear.

While the slot waits in S4 only the sweep can change its row, and a sweep read of its index clears
the registered valid bit as well.

The merge kind of the S5 slot and the S6 forward each drive several hundred selects, so each is
kept in two flops, the second inverted. The merge kind has a third copy for the side buffer's
line, strobes and entry, whose flops stand in the queue.

The side buffer takes its line byte by byte: the slot's byte where a merge has one, else the old
byte under the old mask. For an eviction or a swept line this is the old line, because such a
line is pushed only with a mask that is not empty.

The rows take the frame of a written tag from their own copy of the S4 frame register. The copy
is held inverted, which keeps synthesis from merging it with the frame register, so that it can be
placed among the rows.

.. list-table::
   :header-rows: 1

   * - kind
     - condition at S4
     - S5 result
   * - allocate
     - index not valid
     - the line is the slot's bytes
   * - merge
     - valid, same physical line and same owner
     - The line is the old line with the slot's bytes over it. A full result is pushed to the side
       buffer and the index is left valid with an empty mask.
   * - evict
     - valid, and another line or another owner
     - The old line is pushed to the side buffer under the old owner if its mask is not empty.
       The line is the slot's bytes.

The old line seen by S5 is the line that the S6 slot writes back in the same cycle when it has the
same index, and otherwise the register-file read issued at S4. A register-file read of the index
being written gives no data, so a partial S4 slot whose index the S6 slot writes in the same cycle
is held for a cycle (write hold). Neighbouring slots on one line never need it, and slots two apart
on one line are rare. S6 writes the whole merged line and its mask (zero when the merge filled it)
in the cycle it leaves. The full flag is registered beside the merged mask, and the mask is emptied
after the S6 register. Whether the S6 slot has the S5 index is registered as the two slots move,
so the select of the old line starts from a flop.

The register files have one read port, used by this priority:

#. In a frozen cycle, the index of a write-combining slot in S5, so that its data stay on the
   output.
#. A partial slot in S4, except in a write hold or a sweep hold. It reads in every cycle that it
   could leave, so the read does not wait for the stall decision.
#. The sweep.

The register-file address is chosen in the same way, from flops. The sweep reads the tag of its
index through a row select of its own, from a one-hot copy of its registered index.

Completion bitmaps
------------------

One 64 x 256 SRAM holds a row per message entry, where bit p is set once packet p has ended. A
row-valid flag per entry stands for an all-zero row, so reset clears only the flags. A packet-end
slot reads its entry's row when it leaves S4 and writes the row with its bit set when it leaves S5.
A frozen packet-end slot in S5 reads its row again in every frozen cycle.

The packet count is learnt from the packet-end slot of the packet with ``beat_last`` (count =
packet + 1) and kept per entry. As a packet-end slot leaves S4 it also registers its entry's
row-valid flag, count-known flag and last packet index (its own packet when it has ``beat_last``),
so the S5 test starts from flops. Nothing writes them in between, because of the packet-end hold.
The entry select for this read is decoded in S3 and registered one-hot with the slot.
The S5 test calls a message complete when its count is known and every bit below the count is
set. The slot carries a complete flag into S6, and the entry's complete flag is set as the slot
leaves S6.

Write-out path
--------------

Lines reach the write-out queue from two places: a full line from S4 and the side buffer. The side
buffer holds one line, pushed by an S5 merge or eviction or captured by the sweep. The queue takes
at most one line per cycle. The side buffer moves only in a cycle in which S4 holds no full line
or the slice is frozen, so the queue's input select does not wait for the S4 slot's stall and
translation check. A line enters only while the queue holds fewer than ``WRITE_QUEUE_DEPTH``
lines. The select takes only the freeze causes that come from flops (the side buffer and the
total). The third cause is a full queue, in which no line enters, so the 624 selects do not wait
for the miss and hold decode. The select itself is registered from the S4 slot, the total and the
side buffer of the next cycle. The head's flops stand at their pins along the slice, so the
select is kept in eight copies, one for each group of 78 bits.

A swept line leaves the write-combining buffer through the same port as an evicted line. The
sweep reads only while the side buffer is empty and the S5 slot cannot push, and in the cycle of
its capture S5 holds no write-combining slot, so the two never meet. This room is registered from
the side buffer and the S5 slot of the next cycle, so the sweep read does not wait for the S5
kind.

The queue is a head register, which drives ``wo_line``, ``wo_data``, ``wo_strb`` and ``wo_entry``,
and a body of ``WRITE_QUEUE_DEPTH`` - 1 entries. An entry holds the line (42 bits), data (512),
strobes (64) and entry (6), 624 flops. ``wo_grant`` pops the head at the end of its cycle. The
head's next value is the body's oldest entry, or the incoming line when the body is empty, whether
or not the grant is high. The head and body occupancy follow from the count, which includes the
head. Whether the body is empty is also registered beside the count, and the read pointer is kept
beside its own register, each in eight copies that select a group of 78 bits of the head's next
value. Each copy of the read pointer counts the grants on its own.

The library's flops have only an inverted output, so the head is stored inverted and each flop
drives its pin with no gate after it. The same holds for the port register of ``wo_count``.

The grant arrives late from the top, so it reaches only three clock-gate enables, each through a
single gate whose other input is a flop or a short decode:

.. list-table::
   :header-rows: 1

   * - clock gate
     - enable
   * - head
     - the grant, or the head is empty and S4 holds a full line or the side buffer holds one
   * - count
     - the grant exclusive-or a push (or the local reset)
   * - body read pointer
     - the grant (or the local reset)

An empty head is loaded whenever a line could enter, and the count decides whether it holds one.
The read pointer moves on every grant, because with an empty body it may point anywhere. A push
into the body goes to the slot after the body's entries, (read pointer + count - 1) mod
(``WRITE_QUEUE_DEPTH`` - 1), which needs no write pointer. A push into the head writes that slot
as well, where nothing is stored. The top holds the grant low while the slice is in reset.

``wo_count`` and ``done_valid`` have their own registers, which drive only their pins and are
placed beside them. The logic reads a second register of ``wo_count``, and the port register is
the inverted one, so that synthesis cannot merge the two. Its view of ``done_valid`` comes from
a flag set when an event is loaded and from ``done_ack`` registered at the pin, so its logic is
not shared with the port register and ``done_ack`` reaches the port register through a single
gate.

The top grants where ``wo_count`` less its previous grant is above zero, so with one slice
streaming the count settles at 2 with a grant in every cycle. The freeze of the next cycle counts
the queue without this cycle's pop (see Stalls and freeze), so in that state a push brings the
count to 3. From depth 4 the slice therefore moves one line per cycle. At depth 3 the count of 3
would freeze it, and the workload measures 85 cycles per 4 KB packet on one hot message there (a
trial of 27e0d5f at depth 3). The queue takes at most one line a cycle through its single push
port. Two pushes in one cycle would drain the queue at each packet boundary and cost a frozen
cycle per packet. The side buffer lets the merged
or evicted line of a packet boundary wait until a cycle in which S4 pushes nothing, and every
unaligned packet has two such cycles. One line is enough for a stream of unaligned packets,
because the next merge at a boundary comes about 60 cycles later. A second line from S5 while one
waits freezes the slice until the queue takes the waiting line.

Outstanding writes and completion
---------------------------------

A line is counted for its entry when it is pushed, never for an empty mask:

.. list-table::
   :header-rows: 1

   * - line
     - counted in the cycle that
     - entry
   * - full line of a slot
     - the slot leaves S4
     - slot's entry
   * - line filled by a merge
     - the slot leaves S5
     - slot's entry
   * - evicted line
     - the evicting slot leaves S5
     - old owner
   * - swept line
     - its read data are captured, one cycle after the sweep read
     - message being completed

A count is registered in that cycle, with its entry in binary and one-hot, and added to the
entry's 9-bit counter in the next. Both counts keep their flag apart from the one-hot entry, which
is loaded in every cycle, so the late flag from the stall decode or the register-file data loads
one flop and not 64. Each counter forms its sums for +1, +2 and -1 from its own flops, and the
counts and the response only select one of them. A write
response is registered at the pin and once more beside the counters, there with its entry one-hot,
and then decrements its entry's counter, and one with ``resp_error`` marks the entry in error. A
response for an entry whose counter is zero changes nothing and becomes a done event of kind 1.
The mark of an S4 slot that fails is registered in the same way, a flag and its entry one-hot,
and sets the entry's error flag one cycle later. Every slot of a message leaves S6 before the
message's completion starts, so the flag is settled long before the message is ready. A
slice total of counted lines is kept as well, and the freeze at a total above 250 leaves room for
the two counts in the register and two more that can start, so no counter passes 256.

Completion runs in two parts. A sweep takes one message at a time out of the write-combining
buffer, and each swept message then waits on its own for its counter, so a message whose writes
have all been answered never waits for another message's responses:

.. list-table::
   :header-rows: 1

   * - state
     - work
     - next
   * - idle
     - takes the next entry with its complete flag set, round robin after the last one taken, and
       clears the flag
     - match
   * - match
     - builds a 128-bit vector of the indexes that are valid and owned by the message
     - sweep
   * - sweep
     - reads the lowest index of the vector, clears its valid bit and its vector bit, and captures
       the line in the side buffer one cycle later. A new read waits until the side buffer is
       empty and nothing is in flight. The lowest index is registered from the vector of the
       previous cycle.
     - once the vector is empty and no read is in flight, the entry's swept flag is set and the
       next complete entry is taken in the same cycle (match), else idle

A swept entry is ready once its counter is zero, with no count of it in the count register and
no eviction of its line in S5. Nothing can count for it after that, so the ready flags are
registered. A round robin among the ready entries, after the last one chosen, chooses the entry
for the done registers. Its one-hot select reads its packet count from the bitmap's count
registers and its error flag in the next cycle, and the done registers load in the cycle after
that when ``done_valid`` is low. Loading clears the entry's swept flag, row-valid flag, count and
error flag, and the next ready entry is chosen in the same cycle, so the next completion is
ready to load two cycles after a load, sooner than the acknowledge below allows.

An S4 slot that writes a tag clears the same index in the vector, so a line evicted during the
sweep is pushed once, by its eviction. The sweep takes the read port in a cycle without a partial
S4 slot. When it has lost once, it holds the S4 slot for a cycle. It does not read in a frozen
cycle or when the total is 250 or more. It takes the freeze from its own copy,
``sweep_freeze`` (see Stalls and freeze). The tracker's inverted copy of the total flag,
``total_high_n``, which the sweep read before, is no longer read. The registered index is
stale in the first cycle after the vector is built and in the cycle after an S4 slot cleared that
very index, and the sweep does not read with a stale index.

The done registers drive ``done_valid``, ``done_kind``, ``done_entry``, ``done_count`` and
``done_error``. The count and the error flag of the chosen entry are registered before they reach
the done registers, which is exact because both are settled before the entry is ready. A
completion is loaded ahead of a waiting response event once, and the event goes next, so a
stream of completions cannot hold it back. A response event carries the entry of the first
response, with ``done_count`` and ``done_error`` zero, and later ones merge into it while it
waits. ``done_ack`` is used in its own cycle, so ``done_valid`` falls on the next edge, and the
next event rises one cycle later at the earliest. As the top acknowledges at least one cycle
after ``done_valid`` rises, a slice presents at most one event every 3 cycles.

Hazards
-------

.. list-table::
   :header-rows: 1

   * - hazard
     - case
     - handling
   * - two messages on one write-combining line
     - message 0 ends at byte 99 and message 4 covers bytes 100 to 119 of the same line on the
       same slice
     - The owner is compared with the tag. Message 4's slot evicts message 0's partial line, which
       is counted for message 0 and written with its own strobes, and then stores its own bytes.
       Each completion waits for its own message's counter.
   * - a fill against a row held only on the SRAM output
     - slot k misses in S4 while slot k+1 in S1 has its row on the SRAM output
     - The SRAM reads the S1 set again in every cycle that the front does not move. In the fill
       cycle S0 waits, and the S1 slot moves on with the row of the previous cycle's read and
       takes the filled way when its set matches.
   * - write-out queue depth
     - one message streams unaligned 4 KB packets
     - The queue has a single push port behind the side buffer, and the freeze counts the queue
       without the pop of the cycle before, so depth 4 gives one line per cycle.
   * - early completion
     - a one-beat 32-byte message: its bitmap is full in S5 before its line is in the buffer
     - The complete flag is set when the last slot leaves S6. The done event waits for the sweep,
       the count register, the S5 evictions and a zero counter.
   * - packet boundary inside a line
     - packet p ends in line X and packet p + 1 starts in X one cycle later
     - The line is forwarded from S6 to S5. A partial S4 slot whose register-file read would meet
       the S6 write of its own index waits a cycle (write hold).
   * - bitmap read against write
     - a packet-end slot directly behind another packet-end slot
     - The packet-end hold keeps it in S4 for one cycle, and then it reads the written row.
   * - back-pressure from the write ports
     - the write-out queue fills while lines are in S5 and S6
     - The freeze stops S0 to S6 and the sweep in the same cycle, and frozen outputs are read
       again.
   * - fills against slots past the cache read
     - a cold page, slots k+1 to k+3 have read the set before the fill
     - Every slot of the set in S1 to S3 takes the filled way, and the valid bits travel with the
       rows.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - holds
     - read
     - written
   * - translation cache, 64 x 256
     - four ways per set
     - S0 set when a slot moves to S1, S1 set when the front does not move
     - the whole S4 row with the filled way, when the missed slot leaves S4
   * - completion bitmaps, 64 x 256
     - a row per entry, bit p for packet p
     - S4 entry when a packet-end slot leaves S4, S5 entry when it is frozen
     - S5 entry when a packet-end slot leaves S5
   * - write-combining data, 8 x 128 x 64
     - line bytes, zero outside the mask
     - S5 index when frozen, S4 index while a partial slot is in S4, sweep index
     - whole line at the S6 index when a write-combining slot leaves S6
   * - write-combining masks, 128 x 64
     - byte mask, zero for an empty line
     - with the data
     - with the data

Idle
----

``idle`` is a flop set when the skid holds no beat, no residual is held and S1 to S6 are empty in
the previous cycle. A held miss keeps its slot in S4. Lines in the side buffer, the queue and the
write-combining buffer do not count, since they are translated already. A beat that is on the
pins in cycle t keeps ``idle`` low from cycle t + 2 until it has left S6.

Reset
-----

The reset register beside the pin drives only the fifteen copies below, one edge later. Each copy
is placed among its own loads, so the long wire from the pin carries fifteen loads and each
copy's tree stays within its unit. The copies are built like the top's reset registers: each also
takes its own output in a term that is always true, so synthesis does not merge them, and the
mapper removes the term afterwards. The synthesized netlist must show all sixteen registers, with
the loads below (flops and clock-gate enables reached through the reset logic, counted on the
netlist of run r23c).

.. list-table::
   :header-rows: 1

   * - copy
     - clears
     - loads
   * - ``stage_reset_n``
     - stage valids S1 to S6, push and packet-end holds, ``idle``, the stage and rotator copies of
       the move and the freeze
     - 11
   * - ``skid_reset_n``
     - skid pointers, held count, ``beat_hold``
     - 12
   * - ``former_reset_n``
     - residual valid, the former's copy of the move
     - 2
   * - ``cache_reset_n[0]``
     - valid bits of sets 0 to 31, round robin, answer, forward and miss control, the cache's copy
       of the move
     - 140
   * - ``cache_reset_n[1]``
     - valid bits of sets 32 to 63
     - 128
   * - ``combine_reset_n[0]``
     - line valids, S4 row valid, S5 and S6 kinds, write hold, the buffer's copies of the move and
       the freeze
     - 140
   * - ``combine_reset_n[1]``
     - sweep vector and its three flags, the sweep's copy of the freeze
     - 132
   * - ``bitmap_reset_n``
     - row-valid and count-known flags, the bitmap's copies of the move and the freeze
     - 130
   * - ``queue_reset_n``
     - count and its port register, body read pointer, selects, side buffer flag, two clock-gate
       enables, the queue's copy of the move
     - 16
   * - ``tracker_reset_n[0]`` to ``[3]``
     - counters and busy flags of entries 0 to 15, 16 to 31, 32 to 47 and 48 to 63
     - 160 each
   * - ``tracker_reset_n[4]``
     - pending counts, the response's one-hot entry, response valids, total and its limits, the
       tracker's copies of the move and the freeze
     - 81
   * - ``tracker_reset_n[5]``
     - error mark, error, complete, swept and ready flags, sweep state with its message, chosen
       entry, stray flag and turn, done valid
     - 407

The top's units and the region table clear one edge earlier. The top's note on reset shows why
the later edge of the slice is not seen at the pins.

Flops
-----

Counts at ``WRITE_QUEUE_DEPTH`` = 4, from the synthesized netlist of run r24e with the RTL's
changes since then added (the tracker's drain flags and chosen entry, the bitmap's query select
moved to the tracker, the residual's wrap flag). Synthesis names a flop after the wire it drives,
so a unit's flops that drive one of its ports carry the port's name at the slice level, and are
counted here with the unit that holds them. The synthesis of run r31c (commit c15f6b6) keeps
19,078 of the 19,091 flops.

.. list-table::
   :header-rows: 1

   * - unit
     - flops
   * - input skid
     - 1,932
   * - residual control, stage fields with valids, reset copies, push flag, sweep room and idle
     - 339
   * - rotator (S1 to S4 line data, S1 and S2 selects, S2 masks, residual data)
     - 3,144
   * - translation cache (valid bits and their fill write, rows of S2 to S4, answer and its S4
       copy, frame copy, miss)
     - 1,232
   * - write-combining tags, owners and valid bits (128 x 42)
     - 5,376
   * - write-combining S3 row select, S4 row, S5 and S6 registers, sweep vector and pick
     - 1,866
   * - bitmap state (row valid, count known, last packet), one-hot S4 entry, S5 entry state,
       query count
     - 792
   * - write-out queue (4 x 624), side buffer (624), count, select copies
     - 3,162
   * - copies of the front's move and the freeze
     - 13
   * - counters, one-hot count and error entries, flags, sweep with its one-hot message, swept
       and ready flags, chosen entry, done registers, sweep control
     - 1,235
   * - total
     - 19,091

Each queue entry adds 624 flops.

Floorplan
---------

The core is 454.03 x 72.36 um inside a margin of 1.08 um. The memories stand in one row along the
north edge, east of the beat pins, in the order of the data flow: the translation cache, the
eight write-combining data files and the mask file, and the bitmap memory at the east end. Each
faces west into a channel that holds its pin escapes, except the bitmap memory, which faces east
towards its own logic. The logic fills the south half under the row and the east part of the
core, beyond the bitmap memory.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - place
   * - beat pins
     - north
     - west end, two M5 tracks a pin
   * - ``clk``, ``rst_n``
     - north
     - middle
   * - write-out pins
     - south
     - a band of 240 um east of the beat pins, so that the top's M7 wires pass between them
   * - scan, ``idle``, completion, responses, invalidation, fill and miss
     - east
     - south to north

The port registers are held within 20 um of their pins, so the lower 20 um under the register
files is taken by the write-out registers, and other logic fills the band above them.

The write-combining tags, owners and valid bits of the 128 rows (5,248 flops, 1,913 um2) are
left where global placement puts them, east of the bitmap memory, because room for them beside
the register files would mean moving that logic east in their place. They are kept apart
instead. Global placement sees them as SDFHx4 cells, a quarter wider than their own SDFHx1, and
they get their own cells back before legalization, which leaves 459 um2 of space among them for
the clock buffers, hold cells and repair buffers that come later. Cells then cover 49.1% of the
table's window (x 355 to 410 um, y 15 to 45 um) after placement, against 51.3% before (run
r26d), and 67.4% after the tree, against 71.1%, and the global routes overflow there by 8 in
place of 21 (trial r26e). Laid out
row by row in a box at 40% with other cells kept out, the rows grew the placement's wire length
by half, since the read multiplexers of all 128 rows then stood outside the box (run r26b).

The rails are on M1 and M2 and the straps on M5 and M6, at a pitch of 5.4 um. Each of the 14
VDD and 14 VSS straps on M6 is a supply pin along its whole length in the LEF that the flow
writes, from the west edge of the core to its east edge (454.03 um), so the top's M7 straps land
on every M6 strap wherever they cross the slice.

Clock tree
----------

The tree is built from ``clk`` at the middle of the north edge with BUFx12 buffers, its wires
estimated on M5. The 18,039 flops are 2,017 ungated registers and 16,022 behind the netlist's
229 clock gates, 128 of which are the tag rows with 41 flops each. Before the tree is built,
the registers of every gate with more than 24 of them are split by place into groups of at most
24 that span at most 100 um, and each group after the first gets a copy of its gate on the same
clock, enable and test enable, so every register keeps its gate's function. The 228 gates of
the stitched database become 1,037, 407 of them on the tag rows. Each gate stands at the centre of its group and drives one
BUFx12 there, which drives the group's clock pins. The builder is given ``clk`` alone, so it
builds one register tree with the gates among its sinks, no tree below a gate and no delay
buffers. The memories' clock pins are hung on the register tree after it is built, as the
specification's clocking section says.

The latency is planned from the shortest branch. The clock pin stands about 230 um from the
farthest registers along the core and 70 um from them across it. The tree reaches a leaf of 20
sinks in six BUFx12 levels of 37 to 52 ps each at SS, M5 wire included, so the ungated registers
arrive at about 310 ps. A gate is a sink of the same leaves, and the gate and its buffer put its
registers about 60 ps after its clock pin. A gate's clock pin takes 2.1 fF, as much as four or
five flops (0.46 fF each), so leaves of 20 that hold gates are slow, and the slow-pin step put
987 of the 1,037 gates behind a buffer more (run r27d). The slice's leaves therefore hold 12
sinks, which takes the builder one level more (a path depth of 8 against 7) and leaves 142 gates
behind such a buffer. The gated registers arrive near 400 ps, and the ungated leaves are delayed
to them by one to four buffers. The figures, from the tree stage of runs r27b and r27f:

=============================================== ========================== ==============
clock at SS, placement estimates                figure                     run, database
=============================================== ========================== ==============
ungated registers as the tree is built, leaves  310.4 ps (median)          r27b, log
of 20
clock gates' clock pins                         341.4 ps (median), 327.1   r27f, 4_1_tree
                                                to 368.1 ps (10th to 90th
                                                percentile)
gate's clock pin to its output                  24.0 ps (median)           r27f, 4_1_tree
gate's output to its registers                  36.2 ps (median), 77.2 ps  r27f, 4_1_tree
                                                at the 90th percentile
all registers after the tree's stage            355.0 / 403.6 / 470.6 ps   r27f, 4_cts
                                                (min / median / max)
=============================================== ========================== ==============

The flow builds the tree in these steps:

* The gates are copied and each gets its buffer, and every gate is moved to the centre of its
  registers, ahead of the scan nets' repair, which then repairs the copies' enables too.
* The register tree is built with the gates as sinks, leaves of 12 sinks and no delay buffers.
* Every clock net with a register or clock-gate pin over 55 ps of slew at SS has those pins split
  by place into groups that span at most 30 um, each with a buffer of its own. In r27f this split
  124 nets with 975 buffers.
* A leaf of ungated registers that arrives more than 30 ps ahead of the gated registers' median
  gets a buffer in front of its registers, one a round, in at most four rounds.
* The memories and then the port registers are hung on the tree. A port register more than
  20 ps from the port registers' median moves to a leaf of its own branch within 10 ps of it, or
  joins a group with a buffer of its own where that buffer's feed comes at least 5 ps nearer the
  median. Below a gate the only feed is the gate's own buffer, and groups hung there arrived a
  buffer later than before (r27b).

The port registers then lie within 37.5 ps of their mean at SS, 29.3 ps at TT and 24.9 ps at
FF, against the specification's 45.5 ps (5% of the period), and the worst clock pin sees
44.5 ps of slew at TT (run r27f).

The plan of about 300 ps at SS is not met, and the registers' median stands at 403.6 ps (run
r27f). Levelling, which took 361 gates' clocks one buffer
nearer the root in r27b, left the registers' median where it was (411.4 against 407.7 ps
without it in r27d), since the slow-pin step split about as many nets either way (161 and 166),
and it is off for the slice. To reach 300 ps, a gate would need its clock about 100 ps earlier,
two tree levels, without the weight of its pin on a register leaf.

At the top, the slices' clock pins saw 199 to 285 ps and the top's registers about 694 ps at SS
(trial r18d), so a slice latency of 700 ps left the slices' registers 200 to 290 ps after the
top's, which hold repair made up on every path into a slice.

Assertions
----------

The RTL checks these invariants with immediate assertions in clocked blocks:

* No beat arrives at a full skid, and S0 never consumes from an empty one.
* An answer arrives only with a miss sent and no answer held, and the fill cycle has a missed slot.
* An invalidation finds S1 to S4 empty and the slice idle.
* The registered write-combining row of a partial S4 slot equals the row of its index.
* The register-file read and write never meet on one index. The sweep and a partial S4 slot never
  read together, the sweep reads only valid lines whose vector bit is set, and a partial slot never
  leaves S4 without its read. The sweep's capture never meets a write-combining slot in S5, and an
  S5 slot never needs read data while the sweep's read is on the output.
* The packet-end hold flop equals its decode from the S4 and S5 slots.
* The bitmap SRAM is never read in S4 and written in S5 in the same cycle, and an entry is never
  cleared while it is written.
* No line enters a full queue, no grant meets an empty queue, the count never passes
  ``WRITE_QUEUE_DEPTH``, and the side buffer never overflows.
* The copies of the front's move are equal, and so are the copies of the freeze. The move equals
  its decode from the flops of its cycle, the freeze is raised in every cycle in which that decode
  finds a cause, and a freeze without such a cause finds the queue at most one line short of
  full or follows a total above 250 without the response.
* No counter passes 256, the total with the count register stays within 256, and no message
  completes twice. No S4 slot marks an error for the message being completed.
* ``done_ack`` comes only with ``done_valid``.
* Each port register equals the logic's copy (``wo_count``, ``done_valid``).
* The queue's eight copies of its input select, of the body's emptiness and of the read pointer
  equal their own registers, the side buffer's copy of the merge kind equals the merge kind, the
  sweep's registered room equals its decode from the side buffer and the S5 slot, and the
  registered index compare equals the compare of the S3 and S4 indexes when S4 is loaded.

Each check of the stall copies and of the queue count was seen to fail once, in the bench's
workload, back-pressure and random runs on a copy of the RTL with one fault seeded: a copy of the
move and a copy of the freeze each loaded a cycle late from the stage copy, the packet-end hold
left out of the next move, the total left out of the next freeze, a freeze raised two lines short
of a full queue, and the queue counted without the cycle's push. In the last case the queue's
earlier checks fire first, and the count check fired once they were taken out of the copy.

The checks of the later copies failed in the same way, each on its own seeded copy of the RTL:
the queue's select copies and its body-empty copies loaded a cycle late, the read pointer copies
without their reset, the side buffer's merge copy loaded a cycle late from the merge kind, the
sweep's room registered from the current side buffer and S5 slot, and the index compare taken
from the current indexes. Each failed in all three runs, except the read pointer copies, which
failed in the random run only.
