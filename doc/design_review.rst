Design review
=============

The plan of the design, which the specification records, was reviewed by reading against the
requirements before design work. Each finding below was shown with a concrete failing case, and
the plan was fixed. R1 to R12 come from the first review and R13 to R17 from a second review of
the plan. R18 to R20 were found by the Murphi pipeline model while the slice was written. Work that later changes the architecture is reviewed the same way and added here.

The last column names the bench run, model or flow run that covers the finding. Bench runs are
named by their plusargs (``test=workload`` and so on). The results are kept in ``runs/`` and in
the sign-off reports, not in this table.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - One message streams 4 KB packets into one slice. The top grants in cycle t, the slice
       registers the grant and pops in t + 1, and in t + 1 the top still sees the old head. It
       either writes the line twice, so the counter gets two responses for one line, or grants
       every other cycle, and a packet takes about 130 cycles.
     - serious
     - The slice pops on the top's grant register in the same cycle (182 ps inside). The arbiter
       grants from the occupancy less its previous grant. Port buffers of two entries are granted
       only while they hold at most one line.
     - ``test=workload`` with one hot message (``FIGURE packet_cycles``), placed and flat timing
       of the occupancy and grant paths
   * - R2
     - ``wr0_awready`` and ``wr1_awready`` are low for 10 cycles. The port buffers and the
       write-out queue fill, the slots in S5 and S6 have nowhere to go and their lines are lost,
       yet the bitmap fills and the semaphore is sent.
     - serious
     - A full write-out queue freezes S0 to S6 in the same cycle through clock-gate and SRAM
       enables.
     - ``test=backpressure``, ``test=random`` (memory image checked)
   * - R3
     - The 8-bit outstanding-write counter stands at 254 with lines in S5 and S6, and the hold
       stops only S0 to S4, so it wraps with 256 writes pending. A one-beat message of 32 bytes
       finds its bitmap full and its counter at 0 in S5 before its line reaches the
       write-combining buffer, and completes before the write.
     - serious
     - A line is counted when its slot leaves S4. Counters are 9 bits, and the slice freezes at
       256 outstanding, sweep included. Completion is judged after the last slot has left S6 and
       the sweep has ended.
     - Murphi pipeline model, ``test=backpressure`` (256 outstanding), ``test=short``
   * - R4
     - Packet p ends in line X (bytes 0 to 31) and packet p + 1 starts in X (bytes 32 to 63) one
       cycle later. The second slot reads the write-combining entry before the first writes it
       back in S6 and then overwrites it, so the line leaves with half its bytes.
     - serious
     - Tag, owner and valid are written in S4. The merged line and mask are forwarded from S5
       and S6 to a slot reading the same index. A merge that fills the line goes to the
       write-out queue.
     - Murphi pipeline model, ``test=ordering`` (memory image checked byte by byte)
   * - R5
     - A 4 KB packet is followed by a one-line last packet of the same message. The second reads
       the bitmap row before the first writes it, its write clears the first bit, and the message
       never completes. Two packet ends two slots apart also need a read and a write of the
       single-port SRAM in one cycle.
     - serious
     - The bitmap is read in S4 and written in S5. A packet-end slot directly behind another
       holds S0 to S4 for one cycle, so back-to-back one-line packets take two cycles each.
     - Murphi pipeline model, ``test=short``
   * - R6
     - Slot k misses on a cold page while slots k + 1 to k + 3 have already read the set. After
       the fill they miss again one by one (about 44 cycles and four row writes). With valid bits
       read at the compare, a slot that read the row before an invalidation can hit on the old
       frame.
     - serious
     - A fill updates every slot in S1 to S3 of the same set with the filled way. Valid bits are
       read with the row and travel with it.
     - Murphi pipeline model, ``test=misses`` (misses per cold page, invalidation then refill of
       one set)
   * - R7
     - A beat names a descriptor that is still invalid. The answer is an error, nothing can be
       cached and the replay misses for ever. The held slice blocks the FIFO head, and with it the
       configuration packet that would repair the descriptor. ``rx_offset[31:28]`` was also
       unchecked and aliased page 0.
     - serious
     - The answer carries an error flag. The held slot takes its result from the answer and is
       dropped without a fill. A nonzero ``rx_offset[31:28]`` fails as beyond the region.
     - ``test=errors`` (invalid descriptor, bad key, beyond the region, offset bit 28, then a
       repair and valid traffic)
   * - R8
     - The sender has spent 5 of its 8 credits when ``rst_n`` falls and receives 8 more after
       the sweep, so it holds 11 credits for 8 entries. Responses to writes issued before the
       reset underflow the cleared counters.
     - minor
     - The chip resets the sender's credit count and the NoC write channels with the block. A
       response for an entry with nothing outstanding is ignored and reported as an error event.
     - ``test=reset`` (mid-traffic, with the bench's sender and memory reset together, and an
       access in the first cycle after the sweep)
   * - R9
     - The slice's macros take 5,640 um2 of an 18,012 um2 core. About 13,900 scan flops at
       0.3645 um2 need 5,080 um2 more, and with the other logic the slice reaches about 66%
       against 52%. That is about 25,000 cells before the hold cells at its 1,824 SRAM inputs.
     - serious
     - The slice is sized from its flop table: a core of about 22,800 um2 (356 x 64 um) and a
       die of about 474 x 316 um. Cells are counted at the first synthesis, hold cells included,
       and the size is corrected rather than the function cut.
     - first synthesis cell count, placed utilization by the project's floorplan check
   * - R10
     - The input flops, the 8 x 643-bit FIFO and the spine register are 6,427 flops, 2,343 um2,
       in a 12 x 264 um west strip (74%, 86% with the read multiplexer). The 640-bit spine would
       also need 640 vertical tracks where the strip has about 437 on M5 and M7.
     - serious
     - Every strip stays at most 12 um. The FIFO spreads into the west mouths of the channels
       between slices. The spine runs on M7 over the slices' west ends and drops into the
       channels onto beat pins at the west end of each slice's north edge.
     - global-route overflow and placed density of the top (``runs/``)
   * - R11
     - The slices draw 33 mW from their SRAMs alone, near 1.8 W/mm2 in the core first planned
       and 2.5 W/mm2 with clocks. Scaled from 1.3% at 1.6 W/mm2 with feed points across each
       pad, the top alone comes to about 2.0%, the whole of a 2% share.
     - serious
     - The 3% is shared as 2.0% for the top and 1.0% for each partition, moved from 2.5% and
       0.5% when the routed slice measured 0.999%. Each bump is fed as points across its pad.
       M8 and M9 get the extraction rules' resistance in the flow.
     - signoff ir at each level, the project's sum of top and partition drops
   * - R12
     - Partition-to-partition paths had no budget. With each partition keeping 60% at its ports,
       the region table's answer into a slice needs 545 + 545 ps against 882 ps.
     - serious
     - Partition ports are budgeted at 80% outside (182 ps inside), with flops at the pins,
       which leaves about 520 ps for each top path. These paths are timed flat.
     - ``signoff run --early`` on the partition constraints, flat timing across the hierarchy
   * - R13
     - Message 0 ends at byte 99 and short message 4 covers bytes 100 to 119, on the same slice
       and the same line. With a single owner field the line takes owner 4, the sweep of message
       0 skips it, and message 0 completes before its last bytes are written.
     - serious
     - The write-combining buffer compares the owner as well as the address. A different owner
       evicts the old partial line as a strobed write counted under its own owner.
     - ``test=ordering``, Murphi pipeline model
   * - R14
     - A slot waits in S1 during a miss hold with its set's row only on the SRAM output. The
       fill then uses the single SRAM port, after which the output holds nothing defined or
       another set's row, and the slot is translated with it.
     - serious
     - The waiting slot sees its own set's row after the fill, from a saved row or a re-read.
     - ``test=misses``, Murphi pipeline model
   * - R15
     - Merged misses shared one bounds and key result although the slices' lines differ. Two
       slices miss on the last page of a region that holds 100 lines of it, at lines 5 and 900
       of the page. The merged lookup checks line 5 and passes both, so line 900 is written
       beyond the region. Handles that differ only in the key share one key check the same way.
     - serious
     - Only equal full handles (key included) and pages are merged. The region table reports
       page-wide errors only, and each slice checks its held slot's line against the answer's
       line limit.
     - ``test=misses``, ``test=errors``
   * - R16
     - A beat is steered to slice 2 in the cycle before a descriptor write reaches the FIFO
       head. Slice 2 shows ``idle`` until that beat reaches its ``idle`` flop, so the drain can
       finish and the write changes the tables under the beat.
     - serious
     - The drain ignores the ``idle`` signals for the latency from steering to the slice's
       ``idle`` flop as seen at the top.
     - ``test=config``
   * - R17
     - A write-out queue of depth 2 sustains only 2 lines in 3 cycles with the grant loop, so a
       4 KB packet takes about 96 cycles against 65.
     - serious
     - Depth 3 is the minimum. ``WRITE_QUEUE_DEPTH`` is chosen between 3 and 4 by cell count.
     - ``test=workload`` (``FIGURE packet_cycles``)
   * - R18
     - Found by the pipeline model. A sweep read finds its line already taken by another
       message's slot, yet still forwards "line gone" to the next slot, which then skips an
       eviction, so the other message's bytes are never written and it never completes.
     - serious
     - A sweep that finds no line of its message forwards nothing. In the RTL the sweep reads
       through its own pick register, and a pick that the S4 slot has just claimed is marked
       stale and dropped.
     - pipeline model (switch ``FIX_EMPTY_SWEEP``); ``test=ordering`` (sweep races occur, but
       removing the stale-pick guard is not caught there)
   * - R19
     - Found by the pipeline model. With an outstanding limit below the 128 buffer lines plus
       the lines in S5 and S6, every counted line can be held inside the slice when the freeze
       starts, and no response ever comes.
     - serious
     - The freeze starts above 250 outstanding writes, well above the 130 lines the slice can
       hold, so a frozen slice always has writes in flight that will answer.
     - pipeline model (deadlock check with the limit set to 3); ``test=backpressure``
   * - R20
     - Found by the pipeline model. The register-file and bitmap read data last one cycle, so a
       slot frozen in S5 loses its read and merges with an undefined row when the freeze ends.
     - serious
     - A slot frozen in S5 reads its index and its bitmap row again in every frozen cycle.
     - pipeline model (switch ``FIX_S5_REREAD``); ``test=backpressure``
