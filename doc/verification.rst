Verification
============

Montgomeryite-RPE is verified at the top level by one self-checking testbench, ``rpe_tb``, which
drives every port of ``rpe_top`` and judges only what the ports show. The expectations are
derived from the interface specification (and from the architecture where the interface is
silent), never from the RTL. The partitions are tested where they stand in the top: all four
slices and the region table are exercised by every run.

The bench runs under Verilator (``--binary --timing``) from the repository root, once for each
entry of the bench's plusargs, with ``+period_ns`` of the core clock appended. A run passes when
its last line is ``BENCH PASS``. Every failed check prints a line starting with ``ERROR`` and
the cycle, and the run ends with ``BENCH FAIL``. A watchdog ends a run that has not finished
after 40,000 cycles, and every wait for the block to drain has its own limit.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tb/rpe_tb.sv``
     - clock, reset, the ``dut`` instance, semaphore sink, reset and handshake checks,
       stimulus builders, configuration driver and the runs
   * - ``tb/rpe_tb_sender.sv``
     - credit sender: counts ``rx_credit`` pulses, sends a beat only with a credit, drives noise
       on the idle fields, and can send a beat without credit on request
   * - ``tb/rpe_tb_memory.sv``
     - AXI4 write slave, one per port: random or held ``awready`` and ``wready``, random
       response delay and order, held responses, SLVERR (or another non-OKAY code) on chosen
       frames, and injected responses
   * - ``tb/rpe_bench_pkg.sv``
     - beat types, seeded random streams, and the reference model: region tables, expected
       memory image, message state, outstanding writes and expected semaphores
   * - ``tb/cells/``
     - models of the ASAP7 clock gate and lockup latch, for direct builds and the four-state
       simulation
   * - ``tb/xcheck/``
     - the four-state bench for Icarus and its write-port model (see Four-state simulation)

The reference model is updated when the sender puts a beat on the wire, so stream order decides
which tables a beat uses, as the interface requires. It keeps its own copy of every descriptor,
page-list entry and semaphore base, and translates each slot on its own line.

The scoreboard works on 64-byte lines. For every line it holds the expected bytes, their values,
the message that owns each byte and the bytes already written. Bytes whose slot fails
translation are not expected at all.

Checks
------

Writes (interface sections Write ports and Where requests meet):

* ``awlen`` 0, ``awsize`` 6, ``awburst`` 1, ``wlast`` 1, ``awaddr`` 64-byte aligned and
  ``wstrb`` never zero.
* Every strobed byte is expected, carries the expected value, belongs to the message named by
  ``awid`` and is written once. A write therefore never mixes the bytes of two messages.
* Per slice, at most 256 writes are outstanding on the ports.
* ``awvalid``, ``wvalid`` and ``sem_valid`` stay high with stable payload until accepted
  (concurrent assertions).

Semaphores (Semaphore bus):

* A message's semaphore is checked when it is first presented: address base + 8 x message,
  increment equal to the packet count, status 1 exactly when a slot failed or a response was
  not OKAY. At that moment every expected byte of the message must have been written and every
  one of its writes must have had its response in an earlier cycle.
* Every expected semaphore, read answer and error event arrives exactly once, and nothing else
  arrives. Read answers carry word 1 unchanged and the value in force at the read's place in
  the stream. Error events carry the opcode (cause 1) or base + 8 x message (cause 2).

Credit link and reset (Credit link, Reset):

* The sender never holds more than 8 credits, and holds exactly 8 whenever the block has
  drained.
* From the sixth clock edge after ``rst_n`` falls until the first credit, no credit, no
  ``awvalid``, ``wvalid`` or ``sem_valid`` and no ``bready`` may be seen. The first credit
  comes at least 256 cycles after ``rst_n`` rises.
* Beats sent without credit (during reset, right after it, and in mid-traffic while the FIFO
  is full) are dropped: they must cause no write, no semaphore and no extra credit.

Timing and order taken from the architecture, where the interface gives no number:

* Two slices that miss on one page of one handle with their beats 1 to 4 cycles apart share
  one lookup, so the later slice's first write comes at most 2 cycles after the earlier one's.
  On the RTL both write in the same cycle, and 5 cycles apart the gap is 5 or more.
* After one miss on each of two pages of one set, the next beat on each page is a hit, at least
  6 cycles faster to its first write than its miss (10 cycles on the RTL).
* After one miss on each of the 64 sets of the translation cache, the next beat to each of those
  pages is a hit, with its first write at most 16 cycles after the beat. On the RTL a hit writes
  after 12 cycles and a miss after 22.
* Seven pages of one set are filled in turn after an invalidation. The first four take ways 0 to
  3, and each later fill replaces the way named by the round robin, which starts at way 0 and
  advances on every fill into a full set. After each of those fills, the last four pages filled
  must all hit, within the same 16 cycles.
* The completion writer picks among waiting slices round robin. With the semaphore bus held,
  the two-entry buffer and the event register hold three events, so a slice whose event waits
  from the start is taken within four picks and its semaphore is at most the seventh of the
  held burst.
* A slice takes its completed messages round robin after the last one taken. With the semaphore
  bus held, slice 0 completes a message on each of its 64 entries, sent in falling order. The
  first 8 of its semaphores may have been taken before every entry had completed, and from then
  on the entries must rise and wrap exactly once.
* The sweep of a completing message takes the register-file port at least every other cycle
  against partial slots in S4 (the sweep hold), so its semaphore comes at most 150 cycles after
  its beat while 400 partial slots follow it (34 to 61 on the RTL).

Reading of the interface
------------------------

Some outcomes are not fixed by the interface. The bench accepts every reading listed here and
nothing more.

* A message that completes while a configuration packet changes the semaphore base may use any
  base in force between its last beat and its semaphore. The same holds for error events of
  cause 2.
* The interface gives a slot to every line that a beat's 64 byte positions reach, whatever its
  byte enables, so a failed residual slot without an enabled byte marks its message in error.
  The bench is looser here. It accepts either status for such a message and holds only the
  beat's own slot and slots with an enabled byte to the rule.
* A read of a descriptor not written since reset checks the valid bit only, because reset is
  specified to make descriptors invalid, not to clear their other fields.
* The top's units and the region table are in reset within five edges after ``rst_n`` falls
  and the slices within six. Every output comes from a flop of the top's units, so outputs are
  judged from the sixth edge.
* An error event of cause 2 that follows an earlier one from the same slice may be missing, as
  it may have been merged.
* Beats of two packets of one message are never interleaved, and two messages write the same
  byte only after the first one's semaphore (``test=rates``), so the rule that such a byte may
  end with either value is not exercised.
* A beat joins the residual only when its offset is 64 above the residual's beat without
  wrapping at 2^32. The scoreboard translates every beat's slots on their own lines and never
  joins bytes of two beats, so a residual that joined a beat across the wrap shows as bytes
  written where none are expected (``test=errors``).
* The interface puts semaphores of different messages in no defined order. The bench checks
  order only where the architecture fixes it, in the two round-robin checks above. The bound
  between slices limits only how long one slice can be passed over, and the order within one
  slice is checked only while all of its entries wait at once.

Runs
----

Each run is named by its plusargs. Cycles are those of the run on the RTL at the time of writing
(at 0.909 ns). All ten runs took 8.1 s, 9.8 s and 8.7 s of simulation together in the bench
checks of the slice, the top and the region table (``--only lock,design,bench``) after the
scenarios for the survivors of the slice's reset copies were added. An earlier bench check of the same RTL had
recorded 10.3 s and 10.6 s for the slice and the top with fewer cycles, so the figure follows
the load of the machine more than the cycles.

The slice and the top also run ``test=holds``, which freezes only the slices, so the region
table keeps the first ten. With it the eleven runs took 8.6 s and 7.8 s of simulation in the
bench checks of the slice and the top on 1fb0512, 1.1 s and 1.0 s of it in ``test=holds``.
For the same reason only the slice and the top run ``test=rates``. The twelve runs then took
17.3 s of simulation in the bench check of the slice on dc8282c (``--only lock,design,bench
-j 4``), 1.7 s of it in ``test=rates`` and 3.2 s in ``test=workload``. With the response
events added to ``test=rates``, the bench checks of the slice and the top took 16.7 s and 14.0 s
of simulation on 86d1346 (``--only design,bench -j 3``), 1.8 s and 1.4 s of it in
``test=rates``. The cycles below are those of the check on dc8282c.

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
     - review finding
     - interface sections
     - cycles
   * - ``+test=workload``
     - cache warm-up, then back-to-back unaligned 4 KB packets on translation hits, first one
       message per slice (64 packets), then one hot message (40 packets), then two messages
       alternating on slice 0 (40 packets), with their lines on other write-combining indexes
       and again on the same ones; prints ``FIGURE packet_cycles`` from all but the last; one
       message whose partial lines outnumber the write-combining buffer, and eight messages
       interleaved beat by beat on shared indexes (see Rates)
     - R1, R4, R17
     - Beat fields and slots, Write ports
     - 23,200
   * - ``+test=ordering +seed=1``
     - message 0 ending at byte 99 and message 4 covering bytes 100 to 119 of one line on one
       slice (in order, reversed, interleaved, and on two slices); out-of-order packets with
       random cuts, unaligned offsets and sparse byte enables, interleaved on all slices;
       packets p and p+1 meeting inside a line on consecutive cycles, in order and reversed; a
       message with no byte enabled; on every slice two and three one-beat messages on one line
       in consecutive cycles, and a message whose partial line is evicted by another message that
       completes first; 24 sweep races, in which one message leaves partial lines at eight
       buffer indexes and ends while another message walks the same indexes; on every slice two
       four-packet messages on entries one bit apart, interleaved so that each entry's first
       packet end comes while the other's row holds bits (for each of the six entry bits); on
       every slice a completion whose partial line must be swept while 400 sparse beats of
       another message follow it back to back
     - R4, R13, R18
     - Beat fields and slots, Where requests meet
     - 13,200
   * - ``+test=misses +seed=2``
     - miss latency against a hit (below); a cold 4 KB page against a warm one; four slices
       missing on one page of one handle; handles differing only in the key, missing together; a
       miss three lines before a page end with the next page cached and cold; a last page of 300
       lines (cached and uncached); page-list entries wrapping past 4095; a one-line region; a
       region of 2^22 - 1 lines; key 0; invalidation and a page-list write directly behind
       missing beats; four pages of one set cached, moved, then refilled with three slots
       behind the miss; four slices missing together on the 300-line page at lines 5, 299, 300
       and 900; on every slice a one-beat miss followed at once by a write of its page's entry
       or a move of the region; slots waiting behind a miss of another set (held rows, below);
       on every slice five pages of one set used twice in turn, so that fills find every way
       valid and replace one; on every slice seven pages of one set filled in turn, with the
       four pages that the round robin keeps timed after each fill into the full set; on every
       slice two pages of one set missed and then hit; the miss latency once more on every
       slice; two slices missing on one page 1 to 6 cycles apart, timed; pairs of lookups whose
       handle or page differ in one of the 28 tag bits, 1 to 4 cycles apart and in both orders;
       prints ``FIGURE miss_cycles``
     - R6, R14, R15
     - Translation, Miss latency, Where requests meet
     - 22,000
   * - ``+test=errors +seed=3``
     - invalid descriptor, key mismatch, beyond the length, ``rx_offset`` bit 28 and bit 31,
       a failing slot as a packet's last slot, a packet crossing out of the region, non-OKAY
       responses on one page, unknown opcodes, responses with nothing outstanding before and
       after a base change that wraps, two such responses on one slice together, then beats to
       an invalid descriptor, its repair and valid traffic in one unbroken stream; every one of
       the 256 message numbers once as a failing one-beat message without writes, and once as a
       response with nothing outstanding; each of ``rx_offset`` bits 28 to 31 in three beats in
       a row on every slice; on every slice a two-packet message whose good packet is a partial
       line and whose other packet fails (key or length), first or last, with responses delayed
       60 to 150 cycles; on every slice a response with nothing outstanding while the slice
       holds a completion at its port and has more behind it; a beat at ``rx_offset``
       0xFFFFFFDF followed by one at 0x1F of the same packet, whose residual must not join
       across 2^32 (alone as ``+test=residual_wrap``)
     - R7, R15
     - Beat fields and slots, Translation, Write ports, Semaphore bus, Configuration packets
     - 4,300
   * - ``+test=config +seed=4``
     - 35 rounds in which part of each message's packets go before a configuration packet and
       the rest after it: region moves to new page-list entries, page-list rewrites, reads,
       invalidation, base changes and reads of unwritten descriptors; a beat to an idle slice
       directly before a descriptor rewrite (and invalidation) of an uncached region; a
       page-list rewrite right behind a beat to a cached page, on every slice, and a region
       move right behind it; page-list entries and descriptors in all four banks written and
       read back, and regions whose pages cross the bank boundaries; descriptors and page-list
       entries at word 0 and every single-bit word of all four banks, written with the banks in
       rising and then falling order and read back after each pass
     - R7, R16
     - Configuration packets, Where requests meet
     - 10,100
   * - ``+test=backpressure +seed=5``
     - ``awready`` and ``wready`` low for 200 to 400 cycles on each port and on both, the
       semaphore bus held for 500 cycles while writes must go on, a beat without credit while
       the FIFO is full, responses held until slice 1 has at least 240 writes outstanding;
       on each slice in turn, responses held while a long packet and then 256 half-line or 140
       one-line packets of another message arrive, so that the slice freezes above 250 lines
       with packet ends and merges in S5 (the phase moves by one line each round); then slow
       ports and a slow bus throughout
     - R2, R3a, R19, R20
     - Write ports, Semaphore bus, Credit link
     - 7,100
   * - ``+test=short +seed=6``
     - 48 one-beat messages of 32 bytes, aligned and across a line; runs of 24 one-line
       packets of one message in order and shuffled; alternating one-line packets of two
       messages on one slice and on two slices; a 4 KB packet then a one-line last packet; a
       message of 256 packets; one message number used again as soon as its semaphore is
       seen; one-beat messages with the bus stalled; 16 messages on each of slices 1 and 2 and then
       one on each of slices 0 and 3 with the bus held, then released slowly (completion
       fairness); a message on each of the 64 entries of slice 0 with the bus held, whose
       semaphores must follow the round robin of entries; 24 one-beat messages of a full or
       partial line with responses delayed 80 to 160 cycles; 40 unaligned one-beat packets of one
       message back to back on each slice
     - R3b, R5
     - Beat fields and slots, Semaphore bus
     - 3,700
   * - ``+test=reset +seed=7``
     - three resets of 8 cycles at random points of traffic (one with the semaphore bus held),
       each with the sender and memory model reset together; beats without credit and a
       response for an old write in the first cycles after ``rst_n`` rises; a beat without
       credit while the FIFO is full; a reset with nothing in flight and another during the
       initialization sweep; traffic after each; 72 descriptors spread over every bank (first
       and last word, every single-bit and single-zero word) made valid before the first reset,
       then read back and used after it, where each must be invalid; on every slice a miss and
       then a timed hit on each of the 64 translation-cache sets, a reset while every set holds a
       valid way and all 256 counters are busy (responses held), beats to the same pages that
       must fail because the descriptor is invalid after reset, and a message on every entry
       after a new setup
     - R8
     - Reset, Credit link
     - 9,600
   * - ``+test=random +seed=8``, ``+test=random +seed=9``
     - 40 episodes drawn from the above: interleaved traffic, configuration during traffic,
       short messages, key mismatch and a slot beyond the region, ready-low periods, injected
       responses, new random port and bus conditions, and occasional resets
     - all
     - all
     - 5,900 and 8,100
   * - ``+test=holds +seed=10``
     - freezes while the S4 slot is held (see Freezes during S4 holds). Every slice takes 24
       one-line packets of one message with both AW channels low for 20 to 29 cycles, and a
       packet that crosses into a cold page with both AW channels low for 80 cycles. Slice 0
       takes two messages' two-slot packets on shared write-combining indexes, and a stream whose
       full lines keep the sweep's priority, both with responses held. Every case drains within
       3,000 cycles
     - R21, R24
     - Write ports, Beat fields and slots, Translation
     - 12,600
   * - ``+test=rates +seed=11``
     - one unaligned 4 KB packet in each of 120 messages on slice 1 with every response 150
       cycles late, then 3,000 one-beat unaligned messages over all 256 numbers, among whose
       last 480 eight responses with nothing outstanding arrive, two on each slice, and one-beat
       messages on the 64 entries of slice 2 (see Rates); the parts run alone as
       ``+test=slow_responses`` and ``+test=short_rate``
     - none
     - Beat fields and slots, Write ports, Semaphore bus
     - 14,200

Freezes during S4 holds
~~~~~~~~~~~~~~~~~~~~~~~

The slice decides its freeze and its S4 holds a cycle ahead, and each registered hold has an arm
for a frozen cycle. No other run freezes the slice while its S4 slot is held, so
``test=holds`` does so in four cases. The bench sees only the ports, so the cases were tuned
with a monitor bound into the slice in a direct build, outside the bench. Over the ten other
runs it counted 5,188 frozen cycles on the four slices, none of them with a hold in S4. In
``test=holds`` on 5ef874f it counted these frozen cycles with the hold in S4:

.. list-table::
   :header-rows: 1

   * - case
     - slices, rounds
     - frozen cycles with the hold, per slice
     - cycles
   * - packet ends against a full queue
     - every slice, AW low for 20, 23, 26 and 29 cycles
     - 21 with a packet-end hold, in the rounds of 23, 26 and 29 cycles
     - 1,403
   * - miss against a full queue
     - every slice, the packet starting 7, 8 and 9 lines before a page end
     - 10 with the miss wait and the answer then held through 47, in the round of 8 lines
     - 1,512
   * - write holds above 250 lines
     - slice 0, leads of 236 to 241 lines
     - 73 with a write hold
     - 4,412
   * - sweep holds above 250 lines
     - slice 0, leads of 204 to 210 lines
     - 36 with a sweep hold, in one round
     - 6,150

A sweep hold is hard to freeze. The sweep takes its priority only in a cycle with room in the
side buffer and S5 and a total below 250, so the next cycle cannot be frozen, and it gives the
priority up after one unfrozen cycle of holding. A frozen sweep hold therefore needs the
priority kept over slots that are not partial until the total passes 250. The case sends groups
of four slots after the completed message: a partial slot on a free index, the upper half of a
line whose lower half came before, and two full lines. The sweep takes its priority against the half line and keeps it over the
full lines, since the completed line then waits in the side buffer behind them. The freeze meets
the next partial slot where the full lines take the total past 250 just before it, which repeats
every seven lines of lead, so seven rounds cover it.

Every case must drain within 3,000 cycles, and a case that does not drain ends the run with
``BENCH FAIL``. The scoreboard judges the bytes and the semaphores as in every run. Three cases
also fail when they miss their point. In the packet-end case the sender must run out of credit
while AW is low (5 to 11 cycles in each round on the RTL), and in the write and sweep cases
slice 0 must reach 240 writes outstanding. Both checks were seen to fail in direct builds, the
first with AW low for 1 cycle in all 16 packet-end rounds, the second with leads of 20 lines at
60 to 65 and 146 to 150 writes outstanding. The miss case has no such check, because the miss alone starves the
sender for as long as the freeze does (12 cycles in each round, with AW low for 80 cycles or for
1).

Copies of the RTL with one term changed, and some of them also without the checks that fail
first, were run with the bench of 5ef874f in direct builds:

.. list-table::
   :header-rows: 1

   * - copy
     - the ten other runs
     - ``test=holds``
   * - the packet-end hold takes the next S5 slot from S4 in a frozen cycle
     - pass
     - fail (the slice's packet-end hold check)
   * - the same, without that check
     - not run
     - fail (the bitmap's check of an S4 read against an S5 write)
   * - the same, without both checks
     - not run
     - fail (message 4 never completes, and the block does not drain within 3,000 cycles)
   * - the write hold takes the next S6 slot from S5 in a frozen cycle
     - pass
     - fail (the write-hold check)
   * - the same, without that check and the register-file check
     - not run
     - fail (message 44 signals completion before half a line of its bytes is written)
   * - the answer of a miss is kept for one cycle only
     - pass
     - fail (the slice's check of the S4 push flag)
   * - the same, without any of the slice's checks
     - not run
     - pass, since the slot still leaves with the frame of its answer
   * - the stall decode takes the next sweep hold without its freeze arm
     - pass
     - fail (the slice's check that the front moves exactly when nothing holds it)
   * - the same, without that check and the buffer's checks of an S4 read against the sweep
     - not run
     - fail (the buffer's check that a sweep read never meets a slot in S5)
   * - the same, without any of the slice's checks
     - not run
     - pass, since the held slot takes a free index and reads no old line
   * - the sweep priority is given up in a frozen cycle
     - pass
     - pass

Model counterexamples
~~~~~~~~~~~~~~~~~~~~~

Every counterexample of the Murphi models (see *Models*, section Counterexamples) has a directed
scenario whose trigger occurs on the RTL and whose failure would show at the ports.

.. list-table::
   :header-rows: 1

   * - switch (finding)
     - run
     - scenario, and what a failure shows
   * - protocol ``FIX_DRAIN_IDLE``
     - ``test=misses``
     - a one-beat miss with a write of its page's entry or a move of the region right behind it,
       on every slice; a fill after the invalidation leaves the old frame cached, and the beat
       after the packet is then placed at the old frame
   * - protocol ``FIX_DRAIN_LINK`` (R16)
     - ``test=config``
     - a beat to a cached page directly before a rewrite of that page or a region move, on
       every slice, and a beat to an idle slice before a descriptor rewrite; a beat translated
       with the new tables is placed at the wrong frame or fails
   * - protocol ``FIX_LOOKUP_KEY`` (R15)
     - ``test=misses``
     - handles that differ only in the key missing together on one page; a shared answer marks
       the good message in error or passes the bad one
   * - protocol ``FIX_COMPLETION``
     - ``test=errors``
     - a two-packet message with a partial good packet and a failing packet, in both orders,
       with slow responses; an early semaphore finds bytes unwritten or writes outstanding
   * - pipeline ``FIX_R3`` (R3)
     - ``test=short``
     - one-beat messages of a full and of a partial line with responses delayed 80 to 160 cycles
   * - pipeline ``FIX_R4`` (R4)
     - ``test=ordering``
     - two and three one-beat messages on one line in consecutive cycles, and packets p and p+1
       of one message meeting inside a line; a stale eviction writes wrong bytes
   * - pipeline ``FIX_R5`` (R5)
     - ``test=short``
     - runs of one-line packets of one message back to back; a lost bit leaves the message open
   * - pipeline ``FIX_R6`` (R6)
     - ``test=misses``
     - a cold 4 KB page against a warm one, which may differ by one miss only
   * - pipeline ``FIX_R6``, repeated-miss check off (R6)
     - ``test=misses``
     - four pages of one set cached, moved and invalidated, then refilled with three slots
       behind the miss; a stale hit places bytes at the old frame
   * - pipeline ``FIX_S1_REREAD`` (R14)
     - ``test=misses``
     - held rows: five slots of a warm set waiting behind a miss of another set
   * - pipeline ``FIX_S0_WAIT`` (R14)
     - ``test=misses``
     - held rows: the fourth and fifth waiting slots are in S0 and the skid at the fill
   * - pipeline ``FIX_FILL_EDGE``
     - ``test=misses``
     - held rows, variant 1: a one-beat partial message ends just before the miss, so its sweep
       is due at the fill
   * - pipeline ``FIX_S5_REREAD`` (R20)
     - ``test=backpressure``
     - the freeze above 250 lines with packet ends and merges in S5; a lost row leaves the
       message open (watchdog) or completes it early
   * - pipeline ``FIX_OWNER`` (R13)
     - ``test=ordering``
     - message 0 ending at byte 99 and message 4 at bytes 100 to 119, and the one-beat pairs;
       a write carrying another message's byte fails the ownership check
   * - pipeline ``FIX_EVICT_OWNER`` (R13)
     - ``test=ordering``
     - a partial line evicted by another message that completes first
   * - pipeline ``FIX_EMPTY_SWEEP`` (R18)
     - ``test=ordering``
     - sweep races; a skipped eviction leaves bytes unwritten and the message open
   * - pipeline limit 3
     - ``test=backpressure``
     - the freeze above 250 lines on every slice; a deadlock ends in the drain limit
   * - pipeline skid of 1
     - ``test=short``
     - unaligned one-beat packets back to back at full rate on every slice

The held-rows scenario in ``test=misses`` needs a note. The translation SRAM model gives X on a
cycle without a read, but Verilator has two states. With ``--x-assign unique`` each X of the
model becomes a fixed pattern chosen at the start of the run (zero when the run fills with
zeros, and neither zero nor a valid row in our runs). A row lost to the fill is therefore never
seen as unknown, and the R14 defect cannot show as a wrong translation in two-state simulation
except through an all-zero pattern. We aim at it anyway. The waiting slots
use descriptor 0 with key 0 and pages 1 to 4, whose tag is zero, and their set holds a valid
way, so a lost row that reads as zero hits that way with frame 0 and the bytes go to the wrong
address. A lost row that reads as any other pattern misses again, which costs a second miss.
The run therefore also checks that the last write of the sequence comes at most one measured
miss latency plus two cycles per packet end plus 3 after its first beat, and at most 13 cycles
later than with the missing page warm. A scratch copy of the slice with the S1 re-read removed
fails this check on every slice (39 to 41 cycles against a limit of 33 to 35, where the RTL
takes 31 to 33).

Miss latency
~~~~~~~~~~~~

The specification's bound counts from the slice's S4 miss flop (cycle 0) to the cycle at whose
end the fill is written, at most 11. Neither end is a port, so the bench measures a consequence at
the top's ports. On an idle block it sends a one-line aligned beat to a cold page and then the
next line of the same page, now cached, and takes the cycles from each beat to the first write of
its message. The missing slot waits in S4 from cycle 0 to the fill cycle and then leaves S4 as a
hit does in cycle 0, and every other stage is the same for both. The difference of the two first
writes is therefore the fill cycle itself, and a difference above 11 fails the run.

The pair is timed on slice 1 (twice) at the start of ``test=misses`` and on every slice at its
end. The largest difference is printed as ``FIGURE miss_cycles``, which is 10 on the RTL. The
check was shown to fail on a copy of the RTL whose answer reaches the slices two cycles late
(figure 12), and to pass with one cycle late (figure 11).

The workload run prints the average number of cycles between packet ends at the sender, after
the first 8 packets of the four-slice phase and the first 4 of the hot phase, and reports the
larger as ``FIGURE packet_cycles``. The specification's limit is 65. The ports accept every
write and respond within 2 to 12 cycles during this run, so the figure is that of the block
alone. The run lasts about 24,400 cycles and gives the activity for power.

Rates
~~~~~

Four rates depend on how a slice completes messages and on how its write-combining buffer
shares indexes. Each is measured at the sender, from the cycles in which packet ends are sent,
and every message in these phases is checked by the reference model and the scoreboard like
any other. Every write is accepted in the cycle it is presented and ``sem_ready`` is always
high.

* Slow responses (``test=rates``). The eight pages of the region are touched once on slice 1,
  so every later beat hits. Every response is OKAY and is presented 150 cycles after its write
  was accepted (the memory model presents at most one response a cycle on each port).
  Messages 4k + 1 each carry one packet of 64 beats at region offset n x 4,160 + 17, so each
  packet is unaligned and no line is shared between packets. The 64 entries are used in turn,
  and each again as soon as its semaphore has been taken. The 120 packets must take at most 65
  cycles each between the ends of packets 20 and 100.
* One-beat messages (``test=rates``). Pages 0 and 1 are touched on every slice and every
  response comes 2 cycles after its write. Message n is one beat with every byte enabled at
  region offset (n mod 1000) x 128 + 5, so each beat makes two partial slots. The numbers 0 to
  255 are used in turn and each again as soon as its semaphore has been taken. Message n + 1000
  writes the bytes of message n, but only after message n + 256 has opened, which waited for
  the semaphore of message n. The 3,000 messages must reach 0.71 beats a cycle between the
  ends of messages 500 and 2,500.
* One message with gaps (``test=workload``). One message on slice 1 sends 100 unaligned 4 KB
  packets, each 4,160 bytes after the one before, so 64 bytes are left between packets and
  every packet leaves two partial lines. From packet 64 on, the partial lines of packet k fall
  on the indexes of those of packet k - 64 and evict them. Packets 66 to 99 must take at most
  66 cycles each, against 65 for the packets before.
* Eight interleaved messages (``test=workload``). Messages 0 to 7 are on slices 0 to 3 and 0
  to 3 again, each on its own page at the same lines, so the two messages of a slice share
  every write-combining index. Each sends six unaligned 4 KB packets, and the sender takes one
  beat from each message in turn. The rate from the last packet end of the first round to the
  last packet end must be at least 0.71 beats a cycle. The rate from the first beat is printed
  as well.

The one-beat run also checks that a response event is not held back by a stream of
completions. After 2,520 of its messages have been sent, and then every 50 messages, a
response with nothing outstanding is sent while the messages go on, eight in all and two on
each slice in turn. It names an entry of the slice whose writes have all been answered and
whose semaphore is still to come, so its counter is zero. The slice's completions come back to
back here, and the error event of cause 2 must be presented at most 32 cycles after the
response is taken at the pin.

The 32 cycles are derived as follows. The response reaches the tracker 5 cycles after the pin,
and up to 2 more behind earlier responses in the slice queue. The done register may still hold
an event, and one completion may go ahead of the response event. The completion writer takes
one event a cycle in turn over the four slices, so each of these two is taken within 4 cycles
of its load and the next event loads 2 cycles later. The response event then reaches the bus
within 7 cycles of its load, behind at most two entries of the output buffer. That is
5 + 2 + 12 + 7 = 26 cycles.

Other figures are printed and not held. ``test=slow_responses +latencies`` repeats the slow
responses at latencies of 20, 100, 240 and 250 cycles, which takes about 80,000 cycles more, so
it stays out of the bench's runs. The one-slice figures send 160 one-beat messages on the 64
entries of slice 2, unaligned as above and then aligned, and average the spacing of the last
32 packet ends sent. The run ends before the aligned rate settles: until about the 200th
message the aligned messages are sent faster than they complete, while entries are still free.
The specification gives the steady rates, from the same case lengthened to 600 messages
(``runs/one-slice-steady-rate.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - bar
     - on dc8282c
   * - ``slow_response_packet_cycles``
     - at most 65
     - 65.00
   * - ``slow_response_packet_cycles_20``, ``_100``, ``_240``, ``_250``
     - none
     - 65.00, 65.00, 65.00, 66.55
   * - ``short_message_beats_per_cycle``
     - at least 0.71
     - 0.918
   * - ``short_message_cycles_one_slice``, ``short_message_cycles_one_slice_aligned``
     - none
     - 8.48, 2.42 (the run ends before the rate settles)
   * - ``stray_event_wait_longest``
     - at most 32
     - 18 (on 86d1346)
   * - ``one_message_gap_packet_cycles``
     - at most 66
     - 66.00
   * - ``interleaved_beats_per_cycle_steady``
     - at least 0.71
     - 1.000
   * - ``interleaved_beats_per_cycle``
     - none
     - 1.000

The figures come from the bench check of ``rpe_slice`` and ``rpe_top`` on dc8282c
(``test=rates +seed=11`` and ``test=workload``) and, for the extra latencies, from a direct
build of the same commit. At 250 cycles more than 250 writes are outstanding in the slice, which
freezes. The gap figure is set by the side buffer (design review R22). Both workload bars
failed once in a direct build with ``awready`` and ``wready`` high in 90% of cycles during
these two phases (66.73 cycles a packet and 0.662 beats a cycle).

The response-event wait comes from the bench checks of ``rpe_slice`` and ``rpe_top`` on 86d1346
(``test=rates +seed=11``), 12 to 18 cycles over the eight events. In a direct build of the same
bench with the tracker of 0d4b6db, where a stream of completions kept the response event back,
the run fails with waits of 73, 107 and 43 cycles on slices 0, 1 and 3.

The stimulus is generated by the bench from ``+seed``, with its own random streams, so a run
repeats exactly. No stimulus table is read from a file.

Running
-------

The bench runs in the sign-off command::

    signoff run signoff/rpe_top.toml --only design,bench

A single run can be repeated with the ``.cmd`` file beside its log, or built directly::

    verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module rpe_tb \
      models/*.sv rtl/*.sv tb/cells/*.sv tb/*.sv
    obj_dir/Vrpe_tb +test=misses +seed=2 +period_ns=0.909

A direct build takes about a minute at four jobs (``-j 4 --build-jobs 4``). The parts of
``test=rates`` run alone as ``+test=slow_responses`` and ``+test=short_rate``, and the residual
case of ``test=errors`` as ``+test=residual_wrap``, each in a few seconds or less.

A direct build takes the two ASAP7 cells that the RTL instantiates (the clock gate and the
lockup latch) from ``tb/cells/``. The sign-off command takes them from the Liberty instead, so
``tb/cells/`` is kept out of the bench's file list.

Each check was shown to fail once on a behavioural stand-in of the block with a seeded fault:
corrupted data, a semaphore before the last response, a wrong ``awid``, a beat taken without
credit, a wrong status, a changing semaphore payload and more than 256 writes outstanding.

RTL freeze
----------

The RTL is frozen at commit 12c6d06. Its last change gave the slice 15 copies of its
registered reset, one for each group of control flops, because 540 of the 594 slice endpoints
under -45 ps in a trial placement started at the single reset register. From this commit on, a
change under ``rtl/`` needs a reason from a report, a review finding or a failing test, and
its commit message gives that reason. Coverage of lines and branches, at 90% or more on every
level, is part of CI.

The layouts of the first full pass (runs r11 and r12) were built from the RTL of 0496199,
which differs from the frozen RTL only in the slice's reset copies. The next pass starts from
the frozen RTL.

Changes after the freeze:

=========  ==============================================================================
commit     change and reason
=========  ==============================================================================
fcdcf71    ``rpe_top`` gains ``u_lockup_top`` between the region table's ``scan_out`` and
           ``scan_out``, and the top's own scan segment moves to the end of each chain.
           Reason: the top's sign-off run of r14b failed ``equiv`` and ``rtl`` on the 16
           latches of ``u_lockup_slice0``, whose input the stitcher had moved from
           ``scan_in`` to the end of the top's segment.
27e0d5f    ``rpe_slice`` decides its freeze and the front's move one cycle ahead and keeps
           them in 13 registered copies, one per group of loads, with
           ``WRITE_QUEUE_DEPTH`` 4; ``u_tcache`` gains ``s4_wait_next`` and ``u_wcbuf``
           ``hold_next``. Reason: the routed slice of r18b missed setup by 655.2 ps at SS
           from ``s4_valid_reg`` to ``u_tcache.u_miss_gate``'s enable, with 4,959 failing
           endpoints, most of them behind the stall decode that reached 229 clock-gate
           enables along the slice, and its placement (r16j) by 620.3 ps from
           ``u_outq.count_inverse[1]`` to ``u_tracker.pending_s4_bit``.
923d9e0    A full queue freezes the next cycle on any full line in S4. Reason: run r23a
           placed 27e0d5f at -329.2 ps, its copies' inputs at -325.0 ps behind the S3 limit
           check (``s3_line[4]`` to ``former_move_reg``).
88ad9d4    The next cycle's freeze takes the total without the cycle's write response
           (``u_tracker.total_high_early``). Reason: run r23b placed 923d9e0 at -535.2 ps
           from ``u_tracker.counter_busy[33]`` through the response's busy select to
           ``former_move_reg``.
b2336b0    ``u_outq`` keeps its input select, body-empty flag and read pointer in eight
           copies along the head, ``u_wcbuf`` a third copy of the merge kind for the side
           buffer, and the sweep's room is registered a cycle ahead. Reason: the merged
           RTL placed at -489.9 ps at SS once repaired (run r24b), from the S5 kind into
           the register files' read enable and from the queue's selects into the head.
f29ce8a    The compare of the S3 and S4 write-combining indexes is registered from the
           indexes that the two stages will hold. Reason: the same placement missed by
           191.4 ps from ``s4_line[5]`` into ``u_wcbuf.s4_row_tag[29]``.
=========  ==============================================================================

Misses and weaknesses
---------------------

* Only the ports are seen. Lookup merging, the number of misses and the freeze are judged from
  their effects: correctness under simultaneous misses, and timing. A cold page may add at most
  11 cycles plus 2 to a 4 KB packet, which separates one miss from four, but not one miss from
  two short ones.
* The miss latency is compared with a hit on an idle block. Contention is not measured, and a
  slot held in S4 by a freeze would add to the figure (none occurs on an idle block).
* ``bready`` is checked only to be low during reset and initialization. That it is high
  whenever the response queue has room is not checked. That ``awvalid`` and ``wvalid`` do not
  depend on the ready inputs is not checked either.
* The 256-write freeze is reached on every slice, and the bench asks for at least 240 on the
  ports, since writes still inside the block are not visible.
* The throughput figure is measured with ideal ports. Throughput under back-pressure is not
  judged.
* Two messages alternating on one slice with their lines on the same write-combining indexes
  take 66 cycles per 4 KB packet, because every packet boundary evicts the other message's
  partial line (run r23a, and the same on the RTL before 27e0d5f). The workload prints this
  figure and leaves it out of ``FIGURE packet_cycles``, where the same stream on other indexes
  takes 65.
* Resets are 8 cycles long, and each starts at a random phase of the clock. The number of
  resets per run is small (six in the reset run).
* ``scan_out`` is not checked, and ``scan_en`` stays low.
* Configuration packets with noise in their unused bits, idle-field noise and sparse byte
  enables are random, but a packet's beats are always contiguous except in the set-refill case
  of the misses run.
* Overlapping bytes of different messages are never generated (see above).
* The R14 hazard is judged by timing in two-state simulation (see Model counterexamples).
* The sweep races of ``test=ordering`` reach the cycle in which a slot claims the index that the
  sweep has just picked, but a scratch copy of the slice without the stale marking of that pick
  still passed, because the racing slot's eviction also keeps the sweep from reading in the next
  cycle. The scenario therefore shows the race happening, not the need for that guard.
* The cases of ``test=holds`` reach their frozen holds through the slice's timing, which the
  ports do not show. The cases check only that the sender ran out of credit or that slice 0
  reached 240 writes outstanding, and the miss case checks neither, so a change of the stall
  timing could move a case off its point without a failure. The sweep case meets its hold in
  one round of seven, the miss case in one round of three on each slice.
* A copy whose sweep priority is given up in a frozen cycle passes ``test=holds``. The sweep then
  reads a turn later, and the bench does not hold a semaphore to the cycle.
* The copies whose miss answer is kept for one cycle only, or whose stall decode takes the next
  sweep hold without its freeze arm, fail only on the slice's own checks. With those checks
  taken out both pass at the ports.
* Likewise, a scratch copy of the top whose configuration drain ignores the miss arbiter still
  passed, because a held miss keeps its slice from reporting idle. A copy whose drain ignores
  the age of the last steer fails ``test=config`` and ``test=misses`` on the slice's
  assertions.

Four-state simulation
---------------------

Verilator has two states, so the bench cannot see an unknown output. ``scripts/four_state_sim.sh``
builds ``rpe_top`` in Icarus Verilog 13 (``iverilog -g2012``) with the SRAM models, the cell
models of ``tb/cells/`` and a small bench of its own, ``tb/xcheck/rpe_xcheck_tb.sv``. The bench
lies in a folder of its own so that it stays out of the sign-off bench's file list. Every flop,
latch and SRAM word starts unknown, and ``rst_n`` is unknown for the first three cycles.

``rst_n`` is then held low for the minimum of 8 cycles. The bench waits 400 cycles from its rise,
sends a short burst (four page-list writes, a descriptor write, a base write, a descriptor read
and one three-beat unaligned message on each slice, each slice missing), and runs 300 cycles past
the drain. From the sixth edge after ``rst_n`` falls, every falling edge is checked for X or Z on:

=========================================================  ======================================
output                                                     checked
=========================================================  ======================================
``rx_credit``, ``sem_valid``                               every cycle
``wr*_awvalid``, ``wr*_wvalid``, ``wr*_bready``            every cycle
``wr*_awlen``, ``wr*_awsize``, ``wr*_awburst``,            every cycle
``wr*_wlast``, ``scan_out``
``wr*_awaddr``, ``wr*_awid``                               while ``awvalid`` is high
``wr*_wstrb``                                              while ``wvalid`` is high
``sem_address``, ``sem_increment``, ``sem_status``         while ``sem_valid`` is high
=========================================================  ======================================

The script exits with status 1 on any unknown, on a failed RTL assertion, when the burst does not
complete, and when ``iverilog`` is missing, older than 13 (version 12 rejects the labelled
assertions of the RTL) or cannot compile the design. ``XCHECK_RTL`` names another RTL folder,
which is how the failing case was shown: a copy with one valid flop of the output buffer left
unreset made five valids unknown from the first cycles after reset.

Coverage
--------

The sign-off coverage check counts lines and branches over all runs of a level. Each configuration
counts its own files. On the RTL at the time of writing:

====================  ==============  ==============
configuration         lines           branches
====================  ==============  ==============
``rpe_top``           1,358 of 1,358  460 of 460
``rpe_slice``         829 of 829      293 of 293
``rpe_region_table``  153 of 153      43 of 43
====================  ==============  ==============

The set replacement scenario of ``test=misses`` reaches the fill into a set whose four ways are
all valid, which no run reached before. What remains is the ``default`` arm of the completion
sequence in ``rpe_slice_tracker``. The state is written only with its five named codes, so no
input reaches the other three. The arm is excluded with that reason in the top and slice
configurations, which then count every line and branch.

The slice's row comes from ``signoff run signoff/rpe_slice.toml --only coverage -j 3`` on the
RTL of run r24 (f29ce8a), with the ``default`` arm left out. The top's row comes from the
same command for ``rpe_top`` on the same RTL, and the region table's from an earlier version.
The merged RTL before run r24 (869d0b1) gave 815 of 815 lines and 291 of 291 branches on the
slice and 1,344 of 1,344 and 458 of 458 on the top.
With ``test=holds`` (1fb0512, before run r24) the coverage check had counted 815 of 815 lines and 291
of 291 branches on the slice.

Mutants
-------

The sign-off mutant check draws 30 mutants over all modules and 20 in control logic, at every
level. We answer every survivor with a scenario and repeat the mutant with the run named below.
The draw moves a little as the RTL changes, so the first table comes from three runs of the top
on successive versions of the RTL.

.. list-table::
   :header-rows: 1

   * - mutant
     - answer
     - verdict after
   * - page-list bank 2 write enable stuck at 0
     - ``test=config``: page-list entries and descriptors in every bank read back and used
     - caught (read answer wrong)
   * - ``rx_offset`` bit 29 of one skid entry of slice 3 stuck at 0 in the head select
     - ``test=errors``: bits 28 to 31 in three beats in a row on every slice
     - caught (write to a line that must fail)
   * - the step-zero test of entry 9's busy flag on slice 3 stuck at 0
     - ``test=errors``: every message number as a message without writes, and as a response
       with nothing outstanding
     - caught (the message never completes)
   * - ``pending_sweep_entry == message`` stuck at 1 in the drain of the completion sequence
     - none: the sweep always belongs to the message being completed, so the compare is true
       whenever the term is used
     - proved equivalent by the sign-off run

Survivors after the re-timed RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level, mutant
     - change
     - answer
     - verdict after
   * - region table 6
     - descriptor bank 1 address bit 3 stuck at 1
     - ``test=config``: address walk
     - caught (read answer wrong)
   * - region table 11
     - ``frame_region[7]`` stuck at 0 (merge compare of cycle 7)
     - ``test=misses``: merged lookups, same page 4 cycles apart
     - caught (second write 4 cycles late)
   * - region table 20
     - ``hold_index[11]`` stuck at 1 in one bank's page-list write enable
     - ``test=config``: address walk, banks in falling order
     - caught (read answer wrong)
   * - region table 29
     - the sweep address select stuck at 0, so the sweep writes the lookup's address
     - ``test=reset``: descriptors across a reset
     - caught (a descriptor still valid after reset)
   * - region table 104
     - merge compare of cycle 7 stuck at 0
     - ``test=misses``: merged lookups
     - caught (second write 4 cycles late)
   * - region table 15
     - ``sweep_address[7]`` inverted
     - none (below)
     - survived
   * - region table 24
     - descriptor enable also set by page-list accesses
     - none (below)
     - survived
   * - region table 30
     - a failed lookup reads a page-list bank
     - none (below)
     - survived
   * - top 21
     - completion writer ``last_taken[1]`` lost while no event is taken
     - ``test=short``: completion fairness
     - caught (slice 0 waits until semaphore 14)
   * - top 103
     - ``load_stray`` ignores a held event and a ready completion
     - ``test=errors``: stray response against a held completion
     - caught (a completion is lost)
   * - slice 3
     - victim way 1 taken as way 0
     - ``test=misses``: two pages of one set
     - caught when repeated directly (the second page misses again); not counted in the rate
       below (see the note under it)
   * - slice 11
     - bitmap SRAM address bit 5 stuck at 1
     - ``test=ordering``: bitmap rows of neighbouring entries
     - caught (a message never completes)
   * - slice 22
     - the sweep priority is never set
     - ``test=ordering``: sweep against a stream of partial slots
     - caught (semaphore 450 cycles after its beat)
   * - slice 2
     - ``complete_flag[13]`` stuck at 0 in the round-robin pick of one slice
     - none (below)
     - survived
   * - slice 21
     - the count of a response event reads 2 instead of 0
     - none (below)
     - survived

Some survivors change no output of the top under any input that the interface allows:

* Region table 15 inverts bit 7 of the sweep address as every reader sees it. The sweep then
  visits the 256 words in another order, all of them, and ends in the same cycle, so the
  descriptors and ``ready`` are the same. The proof cannot show it because the SRAMs are cut
  out.
* Region table 24 reads a descriptor during a page-list access. Its data reach the lookup only
  when a lookup and a configuration access overlap, which the partition contract forbids, and
  the configuration reply of a page-list access takes the page-list data.
* Region table 30 reads the page list for a failed lookup, so ``answer_frame`` is not zero on the
  region table's pins. The slice drops the frame of a failed answer and never caches it, so the
  top's ports do not change.
* Slice 21 sets bit 1 of ``done_count`` in a response event. The completion writer sends 2 as the
  increment of every response event and never reads that count.

Slice 2 was first listed here as well, since the interface leaves the order of semaphores free.
The slice's own round robin fixes that order, though, and the semaphore bus shows it, so it now
has a scenario (see the next section).

The control draw of the slice keeps one survivor, ``s5_kind != KIND_NONE`` stuck at 1 in
``s5_advance``, which we have not analysed yet. The control bar is met without it.

Catch rates with the scenarios above, from ``signoff run signoff/<level>.toml --only
lock,design,bench,mutants -j 3``:

.. list-table::
   :header-rows: 1

   * - level
     - all modules, before
     - all modules, after
     - control logic, after
     - bench time
   * - ``rpe_region_table``
     - 23 of 30
     - 27 of 30
     - 20 of 20
     - 6.3 s
   * - ``rpe_top``
     - 29 of 30
     - 30 of 30
     - 20 of 20
     - 6.5 s
   * - ``rpe_slice``
     - 25 of 30
     - 27 of 30
     - 19 of 20
     - 6.8 s

The check of two pages of one set first failed on every slice as the mutant check reads the
RTL through Yosys. Yosys wrote the translation cache's writes into a part-select at
``victim*64`` as a select at a negative offset, which Verilator 5.046 reads as no offset, so
ways 1 to 3 of a fill were written as zeros in that reading only. An equivalence check in Yosys
showed the cache's own reading correct, and the synthesized slice passed every gate-level run.
The cache now merges the victim way through a per-way select, both readings agree, and the rates
above for the top and the slice were measured again with the check in (top 30 of 30 and 20 of
20, slice 27 of 30 and 19 of 20). The rates before that fix were measured on a reading whose
ways 1 to 3 were always zero.

Survivors after the slice's reset copies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Once the slice registered its reset into a copy for each group of control flops (72ac72f), the
slice draw caught 26 of 30 and 18 of 20. The draw is the same for the same RTL. Each mutant of
the cache's valid bits reaches one set only, because the clear of every set is a gate of its
own in the netlist. The top's draw, run once the first four answers below were in, left one
survivor of its own in the slice's cache.

.. list-table::
   :header-rows: 1

   * - level, mutant
     - change
     - answer
     - verdict after
   * - slice 3
     - ``rst_n[1]`` stuck at 1 in the clear of set 32, so reset leaves that set's ways valid
     - ``test=reset``: every cache set across a reset
     - caught (a beat under the invalid descriptor hits the old way and is written)
   * - slice 102
     - ``rst_n[1]`` inverted in the clear of set 62, so the set is cleared in every cycle out of
       reset
     - ``test=reset``: the timed hit on every set
     - caught (page 34 misses again, first write after 22 cycles)
   * - slice 96
     - the reset of ``counter[56]`` lost
     - ``test=reset``: a reset with every counter busy, then a message on every entry
     - caught (message 224 never completes, and the slice's later completions wait behind it)
   * - slice 2
     - ``complete_flag[13]`` stuck at 0 in the round-robin pick
     - ``test=short``: completion order within a slice
     - caught (entry 13 is taken last instead of after entry 12)
   * - top 7
     - ``fill_apply_q`` stuck at 1 in the round-robin advance of slice 3's cache, so the counter
       advances in every cycle while the set in S4 is full
     - ``test=misses``: replacement order
     - caught (the fifth fill evicts page 195 in place of page 3, so page 195 misses again)
   * - slice 25
     - the count of a response event reads 2 instead of 0 (slice 21 above)
     - none
     - survived
   * - slice 29
     - ``s4_valid && s4_miss`` stuck at 1 in ``fill_forward_next``
     - none
     - survived

The reset scenario relies on the specification's reset rules. Reset clears every control flop,
which includes the cache's valid bits, and leaves every descriptor invalid. Every descriptor or
page-list write invalidates the caches, so only a beat sent after reset without such a write
can show a valid bit that reset missed. Such a beat must fail, and a stale way makes it write.
Before the scenario, every run reached the cache after a reset only through a setup that
invalidated it first, so a valid bit that reset missed was cleared anyway. No run timed a hit
in set 62 either, so a set that never keeps a way cost only misses. Likewise, the earlier set
replacement scenario makes every beat miss, so it could not tell which way a fill replaced.

Two survivors are left, and neither changes an output of the top under the interface:

* Slice 25 is slice 21 of the earlier draw. The completion writer never reads the count of a
  response event. The slice's own ``done_count`` pin does change, but the bench sees only the
  top's ports.
* Slice 29 drops the check for a missed slot in S4 from the forward decision of the next cycle.
  That term is read only in the cycle after ``fill_valid``, and the top answers only a miss that
  the slice has sent, whose slot waits in S4 until the answer is taken. The term is therefore
  always true when it is read. The proof drives ``fill_valid`` freely, so it cannot show this.

Catch rates, from ``signoff run signoff/<level>.toml --only mutants -j 3``:

=================  ==========================  ==========================
level              all modules                 control logic
=================  ==========================  ==========================
``rpe_slice``      26 of 30, then 28 of 30     18 of 20, then 20 of 20
``rpe_top``        29 of 30, then 30 of 30     20 of 20, then 20 of 20
=================  ==========================  ==========================

On the stall copies (88ad9d4) the slice catches 28 of 30 and 19 of 20 and the top 29 of 30 and
20 of 20, the top's survivor being top 26 below.

The first slice figures are from before any of these scenarios, and the first top figures
already include the four that answer slice mutants. The scenarios add about 3,450 cycles to
``test=reset``, 490 to ``test=short`` and 530 to ``test=misses``.

Survivor after the top's last lockup latches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``u_lockup_top`` (fcdcf71) the top's draw changed: ``make ci`` caught 29 of 30 and 20 of
20. The survivor is top 26, the clock pin of ``u_lockup_top.g_chain[7].u_latch`` stuck at 1, so
the latch never opens. Its input is the region table's ``scan_out[7]``, which the RTL ties low,
so the latch and ``scan_out[7]`` hold zero with or without the mutant from a start of zeros; the
proof cuts latches out, so it cannot show this. No bench was written for it: a test would need
a scan output that is not constant in the RTL, or a latch that starts at one. It is listed here
as a survivor and not answered.

Survivor after the slice's retime
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The retime of the rotator, the tracker's count and error registers and the queue's port
registers changed the slice's draw. ``signoff run signoff/rpe_slice.toml --only mutants -j 3`` caught 29
of 30 and 20 of 20. Three mutants of the draw fall in the new S2 selects and masks of the
rotator, and the benches catch all three. The survivor is slice 26, the count of a response event
that reads 2 instead of 0, which is slice 21 and 25 of the earlier draws and is left unanswered
for the reason given there.

Survivors after the stall copies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the freeze decided a cycle ahead (27e0d5f to 88ad9d4) the slice's draw changed. On
923d9e0 it caught 28 of 30 and 18 of 20, with two new survivors in control logic:

* Slice 93 inverts the side buffer's term in the decode of the current cycle, which the next
  cycle's queue count reads. Where the eviction and the merge of a packet boundary both push a
  line from S5, it adds a frozen cycle: two alternating messages on shared write-combining
  indexes took 67 cycles per packet on a copy of the RTL with the mutant, against 66. The
  workload now fails above 66 there, and on 88ad9d4 the draw catches it in ``test=workload``.
* Slice 91 sticks the freeze term at 0 in the slice's copy of the queue's side-buffer select.
  The count of the next cycle then takes a side line that stays in its buffer while S4 holds a
  full line, and the side buffer's next value loses that line. The S5 slot of the next cycle is
  the full line or a bubble, so it cannot push, and the lost line never reaches the freeze. The
  higher count freezes the slice for one more cycle only where the queue holds three lines and
  the S4 slot does not push. Only the timing of the ports changes, which the bench does not
  hold to the cycle. It is listed here as a survivor and not answered.

On 88ad9d4 the slice's draw catches 28 of 30 and 19 of 20 (``signoff run
signoff/rpe_slice.toml --only mutants -j 3``), with survivors 24 and 27 (slices 25 and 29 of
the earlier draw, above) and 91.

With ``test=holds`` the slice's draw catches 28 of 30 and 19 of 20 again, on 5ef874f and on
1fb0512 (``signoff run signoff/rpe_slice.toml --only mutants -j 2``, 370 s), with survivors 25,
29 and 91 as described above. No mutant of the draw is caught by ``test=holds`` alone.

Survivors on the merged slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The retime and the stall copies were merged in 869d0b1. On that RTL the slice's draw caught 28
of 30 and 19 of 20, with survivors 25, 29 and 91, and the top's 29 of 30 and 20 of 20, with
survivor 26. Slice 25 is the count of a response event read as 2 (slice 21, 25 and 26 of the
earlier draws), slice 29 the missed-slot term of ``fill_forward_next`` stuck at 1 (slice 29 of the
reset copies' draw) and slice 91 the freeze term of the slice's side-buffer select stuck at 0, as
in the stall copies' draw. Top 26 is the clock of a ``u_lockup_top`` latch.

The tracker's separate drain, the residual's wrap flag and the write grant's room moved the
draws again. The current draw is measured on 2a847a8, and again on 9d8f83f with the same
result, with ``signoff run signoff/<level>.toml --only mutants -j 4``:

=================  ==============  ==============  ==============================
level              all modules     control logic   survivors
=================  ==============  ==============  ==============================
``rpe_slice``      29 of 30        20 of 20        17
``rpe_top``        29 of 30        20 of 20        27
=================  ==============  ==============  ==============================

Top 27 is the clock of a ``u_lockup_top`` latch, as top 26 above. Slice 17 is the term
``chosen_valid && chosen_bit[lower]`` stuck at 0 in the tracker's first ready entry. With it the
entry being loaded masks the ready entries above it, so when those are the only others the next
entry is chosen one cycle after the load instead of in it. The next load waits for the top's
``done_ack``, which comes at least one cycle after ``done_valid`` rises and is registered in the
slice, so it cannot come before the third cycle after the load, and a choice one cycle later is
still settled by then. No port shows it, and no test was added.
