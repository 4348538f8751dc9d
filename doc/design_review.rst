Design review
=============

The plan of the design, which the specification records, was reviewed by reading against the
requirements before design work. Each finding below was shown with a concrete failing case, and
the plan was fixed. R1 to R12 come from the first review and R13 to R17 from a second review of
the plan. R18 to R20 were found by the Murphi pipeline model while the slice was written. Work that later changes the architecture is reviewed the same way and added here.
R21 to R26 review the stall decided a cycle ahead, in the last section.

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

Stall decided a cycle ahead
---------------------------

Commits 27e0d5f to 88ad9d4, merged in 869d0b1, make the slice decide its freeze and the front's
move in the cycle before they act, from the next values of the flops that they were decoded from.
Each is held in registered copies, thirteen in all, one per group of loads. The grant of the
cycle is not counted, so ``WRITE_QUEUE_DEPTH`` went from 3 to 4. This logic was reviewed on
869d0b1 against the specification and ``doc/slice.rst``, and the RTL was not changed.

We read ``rtl/rpe_slice.sv`` with the next-value terms of ``u_tcache``, ``u_wcbuf``, ``u_outq``
and ``u_tracker``, and compared each term with the decode of the same stall in its own cycle on
a68bf67, the retimed RTL before the change. We also read the stall sections of ``doc/slice.rst``
and ``doc/spec.rst``, ``doc/models.rst``, ``model/pipeline.m`` and
``runs/r23-slice-stall-copies.rst``. These runs were made, with their files under ``build/``:

* the ten bench runs of ``designs/rpe_slice.json``, built directly with Verilator on 869d0b1,
  all ``BENCH PASS``,
* the same runs on a copy of the slice that counts, for each instance, the frozen cycles by
  cause and the holds that meet a freeze (``build/probe/``), all ``BENCH PASS``,
* the same runs on the RTL of a68bf67, at depth 3 with the stall decoded in its own cycle, all
  ``BENCH PASS``,
* the same runs on five copies of the RTL with one term changed each (``build/faults/``), and
  directed cases on a copy of the bench (``build/review_tb/``), also on three copies of the
  first two faults with their checks taken out,
* ``make -C model model THREADS=2``, with 60,755 states for the protocol model and 159,755 for
  the pipeline model, both without error, and five copies of the pipeline model with one rule
  changed (``build/modelexp/``),
* ``scripts/four_state_sim.sh``, which ends ``XCHECK PASS`` after 822 cycles judged.

The bench figures are the same before and after the change:

=============================================== ================ ================
bench figure                                    a68bf67          869d0b1
=============================================== ================ ================
cycles per 4 KB packet, one hot message         65.00            65.00
cycles per 4 KB packet, one message per slice   64.00            64.00
two alternating messages, other indexes         65.00            65.00
two alternating messages, shared indexes        66.00            66.00
``FIGURE miss_cycles``                          10               10
=============================================== ================ ================

The counting copy gives these totals over the ten runs and four slices on 869d0b1. A frozen
cycle may have more than one cause.

========================================================================== ==========
figure                                                                     cycles
========================================================================== ==========
slice cycles after reset                                                   414,064
frozen                                                                     5,188
full queue with a pushing S4 slot, in the frozen cycle                     3,227
side buffer, in the frozen cycle                                           1,067
total above 250, in the frozen cycle                                       167
no cause of its own cycle, queue one line short of full                    738
no cause of its own cycle, total brought back to 250 by a response         5
no cause of its own cycle, otherwise                                       0
S4 push and side-buffer push together                                      1,169
side line taken by the queue in a frozen cycle                             198
frozen with an S4 hold (miss wait, packet end, write or sweep)             0
frozen with a full queue and a full S4 line that cannot push               0
frozen with an answer held for the S4 slot                                 0
========================================================================== ==========

The queue count reached 4 and the total 252 at most, and no assertion fired.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case, or case tried
     - severity
     - fix, or reason for none
     - covered by
   * - R21
     - No bench run freezes the slice while S4 is held, so the freeze arms of the registered
       holds are never used. A copy of the RTL whose packet-end hold takes the next S5 slot
       from S4 even in a frozen cycle passes all ten runs, and so does a copy whose write hold
       takes the next S6 slot from S5 even in a frozen cycle. Line and branch coverage reads
       100% because each arm is reached, but never with a hold in S4. The first directed case
       sends 24 one-line packets of one message to slice 0 in four rounds,
       with ``wr0_awready`` and ``wr1_awready`` low for 20 to 29 cycles from the start of each
       round. The queue fills while every second cycle is a packet-end hold, and 21 frozen
       cycles meet the hold. On the first copy the packet-end hold check fails at 391 ns. With
       that check taken out, the bitmap's check of an S4 read against an S5 write fails at
       394 ns, and with both taken out the packet's bit is lost, the message never completes
       and the run ends ``BENCH FAIL`` when the block does not drain. A second case holds the
       write responses while slice 0 takes a long aligned packet of 236 to 241 lines and then
       20 pairs of two-slot packets of two messages, whose lines share write-combining indexes
       two slots apart. Every group of four slots then has a write hold while the total passes
       250, and 73 frozen cycles meet a write hold. The write-hold copy fails its check there
       at 1,251 ns. With that check and the register-file check taken out, an S4 slot reads the
       index that S6 writes, and three messages signal completion before some of their bytes
       are written (``BENCH FAIL``). Both cases pass on 869d0b1.
     - serious (verification)
     - The design is correct here. The backpressure run should take both directed cases, and
       one with a sweep hold in a frozen cycle, so that these arms are checked. Since 5ef874f
       the run ``test=holds`` of the slice and the top freezes the slice against a packet-end
       hold and a miss wait on every slice and against a write hold and a sweep hold on slice 0,
       and fails on both copies.
     - ``test=holds`` (5ef874f), a pipeline model copy (R23)
   * - R22
     - Two messages alternate unaligned 4 KB packets on one slice with their lines on the same
       write-combining indexes. Each packet boundary evicts the other message's half line twice,
       from S5 in consecutive cycles. The first is held in the side buffer only from the cycle
       after the two S4 cycles without a full line, and the second arrives while it still waits
       behind a full S4 line. The slice freezes for a cycle at each boundary (41 side-buffer
       freezes on slice 0 in ``test=workload``), and a packet takes 66 cycles against the
       specification's 65. The same holds on a68bf67, so the change did not cause it. The
       bench accepts 66 and leaves the case out of ``FIGURE packet_cycles``, and no bench check
       holds that figure to 65 (only the top's sign-off goal does).
     - minor
     - 66 cycles per 64 beats still carry 1.07 G beats a second against the 781 M of 400 Gb/s.
       Either the specification states 66 for this case, or the side buffer gets a second line
       (624 flops), which by the same count lets both evicted lines enter at the next boundary.
       The second line was not tried.
     - ``test=workload`` (the shared-index figure)
   * - R23
     - The pipeline model keeps only the freeze as a flop. Its holds are decoded in their own
       cycle, lines enter its queue only from S6, and it has no side buffer, write hold or sweep
       priority. ``doc/models.rst`` says that the RTL's further terms only narrow the freeze,
       but the side buffer is a cause of its own. Copies of the model were run. Raising the
       queue term only when the next S6 slot pushes, as the RTL raises it for a full line in S4,
       passes every check with 153,327 states and loses only the cover of an answer waiting
       behind a freeze. Taking the pusher of the current cycle instead fails "write-out queue
       overflow" in 1 s. The packet-end hold as a flop decided a cycle ahead passes with
       159,755 states, and without its freeze arm it fails "bitmap lost the bit of an ended
       packet" after 15 steps (the shortest trace, on one thread).
     - minor
     - The model should take the hold flop as in the copy, and the note should name the side
       buffer as an unmodelled cause. The side-buffer term is checked only by the RTL
       assertions and the bench.
     - pipeline model copies in ``build/modelexp/``
   * - R24
     - Every term of the next freeze and move was compared with the decode of its own cycle.
       The miss wait, the packet-end, write and sweep holds, the side buffer and the S5 push flag
       are exact, so the miss is still written in cycle 10. The queue is counted without the
       pop, a full queue freezes on any full S4 line, and the total is taken without the
       response, all three on the safe side. Copies
       with one term changed were run. The side term on this cycle's side buffer fails eight of
       ten runs, the S5 push flag without its freeze arm fails four at the side-buffer overflow
       check, and the queue term on the exact push flag passes all ten. A third directed case
       puts a miss in the middle of a packet of slice 0 while both AW channels are low, so that
       the missed full line waits in S4 against a full queue for 10 frozen cycles and its
       answer is held through 47 frozen cycles. It passes on 869d0b1.
     - none
     - No fix. The conservative queue term is for timing only, as 923d9e0 states. Its cost in
       the bench is 743 frozen cycles without a cause of their own, 4 of them in
       ``test=workload``, and the figures above do not move.
     - ``test=backpressure``, ``test=random``, slice assertions
   * - R25
     - The queue, the side buffer and the total were watched for overflow. A packet boundary
       that pushes two lines in one cycle sends the S4 line to the queue and the S5 line to the
       side buffer (1,169 cycles), and the side line enters in a frozen cycle when the freeze
       is its own (198 cycles). The queue reached 4 lines and the total 252, and the overflow
       checks stayed silent.
     - none
     - No fix. The freeze above 250 leaves room for the two counts in the register and two
       more that can start.
     - ``test=backpressure`` (256 outstanding), slice assertions
   * - R26
     - The copies load the same decode on the same edge without an enable, and are reset from
       copies of one reset register that all clear and release on one edge, to a moving front
       and no freeze, which the decode gives on the cleared flops. The copy checks held in all
       runs, through the six resets of ``test=reset``. ``scan_en`` reaches only the clock-gate
       test enables, and the copies are ungated flops, so after a shift they hold chain data
       until the first functional edge loads all of them from the one decode.
     - none
     - No fix.
     - ``test=reset``, ``scripts/four_state_sim.sh``

Not checked in this review:

* No proof was made that each next-value term equals the decode of its cycle. The terms were
  read, and the assertions judge only the combinations that the runs reach, which leave out
  every freeze during an S4 hold (R21).
* The freeze arm of the sweep priority was not changed in any copy, and no case freezes the
  slice during a sweep hold.
* A freeze during a miss wait, with an answer held, and a full queue against a full S4 line
  that cannot push occur in no bench run, only in the third directed case (R24). The miss
  latency that such a freeze adds was not measured.
* Scan shift and capture were not simulated, since every run holds ``scan_en`` low, and no
  gate-level run was made on the new RTL.
* The copies' loads, placement and timing, the synthesized copy count, mutants and coverage
  were not run again here. They stand as recorded for r23 and 88ad9d4.
* The second side-buffer line of R22 was not tried.
