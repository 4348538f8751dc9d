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
* Per slice, at most 256 writes are outstanding on the ports (the architecture's freeze limit).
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

Reading of the interface
------------------------

Some outcomes are not fixed by the interface. The bench accepts every reading listed here and
nothing more.

* A message that completes while a configuration packet changes the semaphore base may use any
  base in force between its last beat and its semaphore. The same holds for error events of
  cause 2.
* When the residual slot of an unaligned beat has no enabled byte and fails translation, the
  message may report either status, since the interface does not say whether such a slot
  exists. The beat's own slot always exists, so its failure always marks the message.
* A read of a descriptor not written since reset checks the valid bit only, because reset is
  specified to make descriptors invalid, not to clear their other fields.
* Every level is in reset within five edges after ``rst_n`` falls, so the flops clear on the
  fifth edge at the latest and outputs are judged from the sixth.
* An error event of cause 2 that follows an earlier one from the same slice may be missing, as
  it may have been merged.
* Beats of two packets of one message are never interleaved, and no two messages write the same
  byte, so the rule that such a byte may end with either value is not exercised.

Runs
----

Each run is named by its plusargs. Cycles are those of the run on the RTL at the time of writing
(at 0.909 ns), and all ten runs take about 4 s together.

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
     - review finding
     - interface sections
     - cycles
   * - ``+test=workload``
     - cache warm-up, then back-to-back unaligned 4 KB packets on translation hits, first one
       message per slice (64 packets) and then one hot message (40 packets); prints
       ``FIGURE packet_cycles``
     - R1, R4
     - Beat fields and slots, Write ports
     - 7,400
   * - ``+test=ordering +seed=1``
     - message 0 ending at byte 99 and message 4 covering bytes 100 to 119 of one line on one
       slice (in order, reversed, interleaved, and on two slices); out-of-order packets with
       random cuts, unaligned offsets and sparse byte enables, interleaved on all slices;
       packets p and p+1 meeting inside a line on consecutive cycles, in order and reversed; a
       message with no byte enabled
     - R4
     - Beat fields and slots, Where requests meet
     - 3,800
   * - ``+test=misses +seed=2``
     - miss latency against a hit; a cold 4 KB page against a warm one; four slices missing on
       one page of one handle; handles differing only in the key, missing together; a miss
       three lines before a page end with the next page cached and cold; a last page of 300
       lines (cached and uncached); page-list entries wrapping past 4095; a one-line region; a
       region of 2^22 - 1 lines; key 0; invalidation and a page-list write directly behind
       missing beats; four pages of one set cached, moved, then refilled with three slots
       behind the miss
     - R6
     - Translation, Miss latency, Where requests meet
     - 2,600
   * - ``+test=errors +seed=3``
     - invalid descriptor, key mismatch, beyond the length, ``rx_offset`` bit 28 and bit 31,
       a failing slot as a packet's last slot, a packet crossing out of the region, non-OKAY
       responses on one page, unknown opcodes, responses with nothing outstanding before and
       after a base change that wraps, two such responses on one slice together, then beats to
       an invalid descriptor, its repair and valid traffic in one unbroken stream
     - R7
     - Translation, Write ports, Semaphore bus, Configuration packets
     - 1,400
   * - ``+test=config +seed=4``
     - 35 rounds in which part of each message's packets go before a configuration packet and
       the rest after it: region moves to new page-list entries, page-list rewrites, reads,
       invalidation, base changes and reads of unwritten descriptors; a beat to an idle slice
       directly before a descriptor rewrite (and invalidation) of an uncached region; a
       page-list rewrite right behind a beat to a cached page
     - R7
     - Configuration packets, Where requests meet
     - 6,200
   * - ``+test=backpressure +seed=5``
     - ``awready`` and ``wready`` low for 200 to 400 cycles on each port and on both, the
       semaphore bus held for 500 cycles while writes must go on, a beat without credit while
       the FIFO is full, responses held until slice 1 has at least 240 writes outstanding,
       then slow ports and a slow bus throughout
     - R2, R3a
     - Write ports, Semaphore bus, Credit link
     - 4,500
   * - ``+test=short +seed=6``
     - 48 one-beat messages of 32 bytes, aligned and across a line; runs of 24 one-line
       packets of one message in order and shuffled; alternating one-line packets of two
       messages on one slice and on two slices; a 4 KB packet then a one-line last packet; a
       message of 256 packets; one message number used again as soon as its semaphore is
       seen; one-beat messages with the bus stalled
     - R3b, R5
     - Beat fields and slots, Semaphore bus
     - 2,800
   * - ``+test=reset +seed=7``
     - three resets of 8 cycles at random points of traffic (one with the semaphore bus held),
       each with the sender and memory model reset together; beats without credit and a
       response for an old write in the first cycles after ``rst_n`` rises; a beat without
       credit while the FIFO is full; a reset with nothing in flight and another during the
       initialization sweep; traffic after each
     - R8
     - Reset, Credit link
     - 6,000
   * - ``+test=random +seed=8``, ``+test=random +seed=9``
     - 40 episodes drawn from the above: interleaved traffic, configuration during traffic,
       short messages, key mismatch and a slot beyond the region, ready-low periods, injected
       responses, new random port and bus conditions, and occasional resets
     - all
     - all
     - 7,000 and 9,400

The workload run prints the average number of cycles between packet ends at the sender, after
the first 8 packets of the four-slice phase and the first 4 of the hot phase, and reports the
larger as ``FIGURE packet_cycles``. The specification's limit is 65. The ports accept every
write and respond within 2 to 12 cycles during this run, so the figure is that of the block
alone. The run lasts about 7,400 cycles and gives the activity for power.

The stimulus is generated by the bench from ``+seed``, with its own random streams, so a run
repeats exactly. No stimulus table is read from a file.

Running
-------

The bench runs in the sign-off command::

    signoff run signoff/rpe_top.toml --only design,bench

A single run can be repeated with the ``.cmd`` file beside its log, or built directly::

    verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module rpe_tb \
      models/*.sv rtl/*.sv tb/*.sv
    obj_dir/Vrpe_tb +test=misses +seed=2 +period_ns=0.909

A direct build needs simulation models of the two ASAP7 cells that the RTL instantiates (the
clock gate and the lockup latch), which the sign-off command takes from the Liberty.

Each check was shown to fail once on a behavioural stand-in of the block with a seeded fault:
corrupted data, a semaphore before the last response, a wrong ``awid``, a beat taken without
credit, a wrong status, a changing semaphore payload and more than 256 writes outstanding.

Misses and weaknesses
---------------------

* Only the ports are seen. Lookup merging, the number of misses and the freeze are judged from
  their effects: correctness under simultaneous misses, and timing. A cold page may add at most
  11 cycles plus 2 to a 4 KB packet, which separates one miss from four, but not one miss from
  two short ones.
* The miss latency is compared with a hit on an idle block. Contention is not measured.
* ``bready`` is checked only to be low during reset and initialization. That it is high
  whenever the response queue has room is not checked. That ``awvalid`` and ``wvalid`` do not
  depend on the ready inputs is not checked either.
* The 256-write freeze is reached on one slice only, and the bench asks for at least 240 on the
  ports, since writes still inside the block are not visible.
* The throughput figure is measured with ideal ports. Throughput under back-pressure is not
  judged.
* Resets are 8 cycles long, and each starts at a random phase of the clock. The number of
  resets per run is small (five in the reset run).
* ``scan_out`` is not checked, and ``scan_en`` stays low.
* Configuration packets with noise in their unused bits, idle-field noise and sparse byte
  enables are random, but a packet's beats are always contiguous except in the set-refill case
  of the misses run.
* Overlapping bytes of different messages are never generated (see above).

Open points
-----------

* None at present.
