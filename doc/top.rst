Top level micro-architecture
============================

``rpe_top`` holds the logic between the pins and the five partitions: the ingress flops and
FIFO, the steering spine, the configuration decoder, the miss arbiter, the write crossbar with
its port buffers, the write response router and the completion writer. Each unit is one module
(``rpe_top_<unit>``) and every partition input that the top drives comes from a top flop, except
the fill inputs of the slices, which the region table's answer flop drives through one AND gate.
The port behaviour is defined in the Interface specification. This note says how the top
produces it, cycle by cycle.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - flops
     - placement
   * - reset
     - ``rpe_top_reset``
     - 19
     - west, middle
   * - ingress pin flops, credits, FIFO
     - ``rpe_top_ingress``
     - 6,066
     - west strip and the west mouths of the channels
   * - steering and spine register
     - ``rpe_top_steer``
     - 644
     - west ends of the slices
   * - configuration decoder
     - ``rpe_top_config``
     - 202
     - sequencer in the second channel by the FIFO's mouth, operands at the north strip's east
       end, the rest between the slices and the region table
   * - miss arbiter
     - ``rpe_top_miss``
     - 155
     - channel between the slices and the region table
   * - write grant
     - ``rpe_top_write_grant``
     - 14
     - south strip
   * - write ports 0 and 1
     - ``rpe_top_write_port``, ``rpe_top_output_buffer``
     - 2,512
     - south strip, at the pins
   * - write responses
     - ``rpe_top_response``, ``rpe_top_response_queue``
     - 198
     - south strip, east end
   * - completion writer
     - ``rpe_top_completion``, ``rpe_top_output_buffer``
     - 307
     - north-east corner
   * - total
     -
     - about 10,120
     -

The counts are from the RTL. Yosys merges registers that have the same input (the four
``invalidate`` flops and the two ``bready`` flops), so its count is about 10,110 flops. The top
also holds 47 clock gates and 96 lockup latches.

Reset
-----

``rst_n`` goes only into the two-flop synchronizer (``rpe_sync``). Its output feeds eleven reset
registers: six for the top units and one for each partition. The region table registers its
reset once more beside its pin, so the top units take a second register stage too, and the two
enter and leave reset on the same edge. A slice registers its reset beside its pin and then once
more for each group of its control flops, so the slices enter and leave reset one edge later.
Every reset is synchronous and active low.

The later edge of the slices is not seen at the pins. The slices' outputs go only to top units,
which are already in reset when the slices clear. On the way out of reset the top sends a slice
nothing in the cycle between, because grants, fills and responses answer the slice's own requests,
and beats and invalidations wait for the first credit.

Synthesis merges registers that have the same input. Each of the eleven first-stage registers
therefore also takes its own output, in a term that is always true, and the mapper removes the
term after the merge has run. The synthesized netlist must show all 17 registers (11 first
stage and 6 second stage) besides the synchronizer.

.. list-table::
   :header-rows: 1

   * - edge after ``rst_n`` changes
     - what happens
   * - 1
     - synchronizer first flop
   * - 2
     - synchronizer output
   * - 3
     - reset registers of the top units (first stage) and partitions
   * - 4
     - second stage of the top units; local reset register of each partition
   * - 5
     - control flops of the top units and the region table take their reset values (falling
       ``rst_n``) or leave reset (rising); reset copies of each slice
   * - 6
     - control flops of the slices take their reset values or leave reset

So the outputs are at their reset values from the fifth edge after ``rst_n`` falls. After
reset the region table sweeps its descriptors for 256 cycles and then raises ``ready``. Each unit
that gates on it (ingress, responses, completion writer) registers ``ready`` once more, so the
first credit leaves two cycles after ``ready`` rises. Until then nothing is accepted: the credit
count is zero, so ``rx_valid`` is ignored, ``bready`` is low, and no done event is taken. No
AXI or semaphore valid can rise, because no beat has entered.

Ingress
-------

Every ``rx_`` pin goes straight to a flop with no gate in front. The valid flop has no reset,
because a reset term would put logic on the pin path. It is qualified by the credit count, which
is reset.

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - reset
     - meaning
   * - ``pin_valid``, ``pin_beat``
     - 1 + 642
     - none
     - the pins, every cycle
   * - ``credit_count``
     - 4
     - 0
     - credits returned and not yet used
   * - ``return_count``
     - 4
     - 8
     - credits owed to the sender
   * - ``rx_credit``
     - 1
     - 0
     - the credit pin, which drives nothing else
   * - ``credit_returned_n``
     - 1
     - 1
     - inverted copy of ``rx_credit`` for the credit count
   * - ``write_pointer``, ``read_pointer``
     - 4 + 4
     - 0
     - FIFO pointers with a wrap bit
   * - ``head_select``
     - 41 x 3
     - 0
     - copies of ``read_pointer[2:0]``, one per 16 bits of the head
   * - ``held_packet``
     - 136
     - none
     - copy of a configuration packet at the head (word 2, word 1, opcode)
   * - FIFO entries
     - 8 x 643
     - none
     - data 512, byte enables 64, message 8, region 16, offset 32, packet 8, end, last, config

A beat is pushed when ``pin_valid`` is high and ``credit_count`` is above zero, and the count
then drops by one. ``credit_count`` rises by one in every cycle with ``rx_credit`` high. A credit
is issued (``rx_credit`` high in the next cycle) when ``ready`` is registered high and either
``return_count`` is above zero or a beat leaves the FIFO in this cycle. ``return_count`` starts
at 8, rises by one for every pop and drops by one for every credit issued. The sender therefore
sees eight credits in consecutive cycles once the table is ready, then one credit in the cycle
after each pop. The loop from a credit to the beat's pop is four cycles when the sender answers
in the next cycle, well inside the eight credits, so the FIFO sustains one beat per cycle.

Each FIFO entry has its own clock gate, enabled by a push to that entry. The head is an 8-to-1
mux of 643 bits. A single 3-bit select would drive all 643 muxes through a deep buffer tree, so
every group of 16 bits has its own copy of the read pointer (``head_select``). The copies are
counters of their own under one clock gate, enabled by a pop, which keeps synthesis from
merging them. ``read_pointer`` itself serves only the empty and full flags.

While the configuration decoder is idle, a configuration packet at the head is copied unchanged
(opcode, word 1 and word 2) into ``held_packet``. The decoder captures the same packet on the
same edge and decodes the copy in the next cycle. The register's net is kept in synthesis, so
its flops keep the ingress name that the placement groups match. The copy has a group of its
own in the north strip, so that its 136 bits run east along that strip to the operand
registers rather than along the channels.

Steering
--------

A beat is steered when the FIFO head is valid, is not a configuration packet, the configuration
decoder is idle, and ``beat_hold`` of slice ``rx_message[1:0]`` is low in the same cycle. The
hold is a slice flop used directly. A held slice blocks the whole stream at the head.

The spine register (640 payload flops, one clock gate enabled by the steer) is shared by the four
slices. Four valid flops, one per slice, carry the destination. The payload takes
``rx_message[7:2]`` as ``beat_entry``. A steered beat pops the FIFO in the same cycle and is at
the slice pins in the next.

Configuration packets
---------------------

When a configuration packet reaches the FIFO head and the decoder is idle, the decoder leaves
Idle and stops steering, while the ingress copies the packet. In the next cycle (Decode) the
operation and its operands are decoded from the copy into the registers below, and the decoder
then drains. The packet stays at the head until the operation has finished, and is then popped
like a beat (which returns its credit).

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - loaded in Decode from the copy of the head
   * - operation flags
     - 6
     - write (0x01, 0x02), read (0x03, 0x04), page read (0x04), set base (0x05), invalidate
       (0x06), unknown (any other opcode)
   * - ``cfg_write``, ``cfg_page``
     - 2
     - opcode 0x01 or 0x02, and opcode 0x02 or 0x04
   * - ``cfg_index``
     - 12
     - word 1 [11:0] for the page list, word 1 [9:0] with zeros above for descriptors
   * - word 2
     - 64
     - word 2, with bits [63:32] cleared for opcode 0x02, which drives ``cfg_wdata`` (bits [40:0]) and
       the base register
   * - reply address
     - 64
     - word 1, or the opcode zero-extended when the opcode is unknown
   * - reply value
     - 41
     - 1 in Decode, then ``cfg_rdata`` at ``cfg_done`` of a read (bits [31:0] only for a
       page read)

The sequence has six states.

.. list-table::
   :header-rows: 1

   * - state
     - leaves when
     - action on leaving
   * - Idle
     - a configuration packet is at the head
     - the ingress copies the packet
   * - Decode
     - always, after one cycle
     - load the registers above
   * - Drain
     - the drain condition holds
     - one-cycle ``cfg_valid`` for opcodes 0x01 to 0x04, one-cycle ``invalidate`` to all slices
       for 0x01, 0x02 and 0x06, one-cycle base write for 0x05, reply valid for an unknown opcode
   * - Table
     - ``cfg_done``
     - reply valid for a read, else go to Pop
   * - Reply
     - the completion writer takes the reply
     -
   * - Pop
     - always, after one cycle
     - pop the packet from the FIFO

Opcodes 0x05 and 0x06 go from Drain to Pop, and an unknown opcode goes from Drain to Reply. The
new base is in the base register from the cycle after the base write. Decode lengthens an
operation only when the drain condition already holds at the capture. After a steered beat the
drain takes at least five cycles, so there the cycle is hidden. The Interface specification
sets no latency for configuration answers.

Drain condition
~~~~~~~~~~~~~~~

The drain has ended in a cycle where all of these hold:

* no slice valid is set in the spine register,
* every slice reports ``idle``,
* no miss request is pending in the arbiter and no lookup is outstanding (a slice's outstanding
  flag is set by ``miss_valid`` and cleared by an answer whose mask names it),
* more than four cycles have passed since the last steered beat.

The last item guards a hazard. A beat steered in cycle 0 is in the spine register in cycle 1 and
in the slice's input flop in cycle 2, while the slice still reports ``idle``. The slice's idle
flop falls in cycle 3 when it is fed from the input flop. A counter (``steer_age``, 3 bits,
saturating at 7, set to 1 by a steer) must exceed 4, so idle is first trusted in cycle 5. That is
one cycle beyond what a slice needs if its idle flop falls by cycle 4, which is the contract we
ask of the slice. A drain therefore takes at least five cycles after the last beat.

The outstanding flag clears when the answer leaves the table (cycle 8 of a miss). The slice
writes the fill in cycle 10 and stays non-idle until then, so no fill is in flight when the
drain ends.

Miss arbiter
------------

Each slice has a pending flag and a request register (handle 16 and page 12, one clock gate per
slice, loaded on every ``miss_valid``). A request is granted in the cycle it arrives if it wins,
so the pending flag holds only the requests that lost. The requests are
``pending | miss_valid``. The grant is round robin, starting after the slice last granted.

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - meaning
   * - ``pending``
     - 4
     - requests that lost arbitration
   * - ``last_grant``
     - 2
     - slice granted last, reset to 3
   * - ``lookup_valid``, ``lookup_mask``
     - 1 + 4
     - the grant register, mask one-hot
   * - ``lookup_region``, ``lookup_page``
     - 16 + 12
     - operands of the winner, from its request register or straight from its pins
   * - ``outstanding``
     - 4
     - a lookup is in the table for this slice

At most one lookup leaves per cycle. The region table merges lookups of the same handle and page
and answers with a mask. The slices' fill inputs are ``answer_valid & answer_mask[s]`` and the
answer's error, frame and limit, with no top register.

.. list-table::
   :header-rows: 1

   * - cycle
     - where
   * - 0
     - slice S4 miss flop
   * - 1
     - ``miss_valid`` at the top (slice request flop)
   * - 2
     - top grant register, ``lookup_valid`` at the table
   * - 3
     - table input flop
   * - 8
     - table answer flop, ``fill_valid`` at the slice
   * - 9
     - slice answer input flop
   * - 10
     - fill written

A request that arrives alone is answered 7 cycles after ``miss_valid``. Four requests in one cycle
are granted over four cycles, so the last is answered 10 cycles after its ``miss_valid``.

Write crossbar
--------------

The grant register has one ``wo_grant`` flop per slice, which drives the slice pin, and a one-hot
select of four flops per port. Each cycle it is computed from the slices' ``wo_count`` and the
port buffer occupancy:

* slice ``s`` is available when ``wo_count[s]`` is greater than its own ``wo_grant`` (a slice
  pops at the end of a granted cycle but shows the pop only in the next),
* port ``p`` is open when each of its AW and W buffers, after this cycle's load and this
  cycle's pop, will hold at most one entry, so the load granted now finds an entry whatever the
  ready inputs do next,
* the first and second available slices in round-robin order, starting after the last slice
  granted, are picked,
* with both ports open the first pick goes to the port with fewer lines (port 0 on a tie) and
  the second to the other port. With one port open only the first pick is granted,
* the round-robin pointer moves to the last slice granted.

A port whose ready inputs stay high therefore takes a line in every cycle, and the two ports
carry two lines a cycle, which a stream of one-beat messages split across two lines needs. One
slice can move a line in every cycle. The pops come from ``awready`` and ``wready``, so the grant
is computed from flops for each pair of open ports and the pair selects it at the end of the
cycle.

Each port has a two-entry AW buffer (line 42 and ID 8) and a two-entry W buffer (data 512 and
strobes 64). The head entry of each buffer is the output register: ``awaddr``, ``awid``,
``wdata``, ``wstrb``, ``awvalid`` and ``wvalid`` are flop outputs. The granted head of the slice
is loaded at the end of the granted cycle through one AND-OR level on the port select, into the
head entry when the buffer is empty (or is emptying with no second entry) and into the second
entry otherwise. The head's input mux is selected by the second entry's valid flop alone, so
``awready`` and ``wready`` reach only the valid flops, the two clock-gate enables of each buffer
and the grant's final select. The AW and W buffers of a port are loaded together and drain independently.

The constant fields are ``awlen`` 0, ``awsize`` 6, ``awburst`` 1 and ``wlast`` 1.
``awaddr`` is ``{wo_line, 6'b0}`` and ``awid`` is ``{slice, wo_entry}``.

Write responses
---------------

Each port has pin flops for ``bvalid``, ``bid`` and ``bresp``, with no gate in front. A
response was accepted when the valid flop is high and ``bready`` was high in the same cycle,
which a flop (``offered``) keeps. From there the response is pushed into the queue of slice
``bid[7:6]``. Each slice has a four-entry queue that takes up to two responses a cycle (port 0's
first) and sends one a cycle through its output register (``resp_valid``, ``resp_entry``,
``resp_error``).

``bready`` is a flop, the same for both ports, and it is computed from registered state only.
It is high in the next cycle when ``ready`` is registered high and either ``bready`` is low now
or every slice's queue will hold at most two after this cycle, counting the responses in the pin
flops. A response accepted in cycle t is queued at the end of t+1, and a non-empty queue sends
one response in every cycle. With ``bready`` high, up to two responses for one slice may be
accepted in this cycle and two more in the next. A queue of at most two then holds at most three
when the second pair arrives. With ``bready`` low nothing is accepted in this cycle, and a queue
of four holds at most three when the next pair arrives.

``bready`` therefore falls for one cycle after a cycle with ``bready`` high in which some queue
would hold more than two. The rule does not use ``bvalid`` and ``bid`` of the same cycle, because
these would put the slice decode, the count and the wire from the pins in front of the
``bready`` flop.

Completion writer
-----------------

The completion writer has an event register, a base register and a two-entry semaphore buffer
whose head drives ``sem_*``. It sits in the north-east corner as one unit.

A done event is taken from slice ``s`` when ``done_valid[s]`` is high, ``done_ack[s]`` is low, the
registered ``ready`` is high and the event register is free or moves on in this cycle. Among the
eligible slices the pick is round robin. Taking an event sets ``done_ack[s]`` for the next cycle.
The slice drops the event at the end of that cycle, which is why a slice whose ack is high is
passed over.

The semaphore buffer takes one entry per cycle while its second entry is empty. A configuration
reply goes ahead of the event register, because the stream waits for it.

.. list-table::
   :header-rows: 1

   * - source
     - ``sem_status``
     - ``sem_address``
     - ``sem_increment``
   * - done event, kind 0
     - ``done_error``
     - base + 8 x {entry, slice}
     - ``done_count``
   * - done event, kind 1
     - 3
     - base + 8 x {entry, slice}
     - 2
   * - read reply
     - 2
     - word 1
     - descriptor [40:0] or frame [31:0]
   * - unknown opcode
     - 3
     - opcode
     - 1

The base is added when the event moves from the event register into the buffer. The base
register is loaded at the second edge after the drain of a set-base packet has ended. Events already in the buffer keep the
old base, while events still in a slice or in the event register take the new one. The base
register is reset to zero.

Scan and test
-------------

Chain k runs from ``scan_in[k]`` through a lockup latch into ``u_slice0``, through a lockup
latch between each pair of slices, through a lockup latch into ``u_region_table``, through a
lockup latch behind it (``u_lockup_top``) and out at ``scan_out[k]``. The flow inserts the
top's own segment between ``u_lockup_top`` and ``scan_out[k]``, so every latch keeps the input
that the RTL gives it. The latches are ``DLLx1_ASAP7_75t_L`` (transparent while ``clk`` is low)
in ``rpe_lockup``, 16 per boundary, 96 in all. The partitions tie their scan outputs low in the RTL, so the RTL
chains carry zeros.

In the main mode the paths from the lockup latches are cut. Every latch drives only scan
inputs, a partition's ``scan_in`` pin, which reaches the SI pin of one scan flop inside the
partition, or the SI pin of the first flop of the top's own segment, and with ``scan_en`` held
low no scan flop takes its SI input. The shift mode times these paths at the scan clock.

Clock gates
-----------

Every gate is an ``rpe_clock_gate`` with ``test_enable`` on ``scan_en``.

.. list-table::
   :header-rows: 1

   * - group
     - gates
     - enable
   * - FIFO entries
     - 8
     - push into the entry
   * - head select copies
     - 1
     - pop, or reset
   * - copy of a configuration packet
     - 1
     - decoder idle and a configuration packet at the head
   * - spine payload
     - 1
     - steer
   * - configuration operation, operands, reply value
     - 3
     - Decode, or ``cfg_done`` in Table for the value
   * - miss request registers, lookup operands
     - 5
     - ``miss_valid`` of the slice, any request
   * - port buffer entries (head and second, AW and W, two ports)
     - 8
     - load of the entry
   * - response queue entries
     - 16
     - push into the entry
   * - base register, event register, semaphore buffer entries
     - 4
     - base write or reset, event taken, load of the entry

Clock tree
----------

The top's registers are clocked when the partitions clock theirs, so that beats, fills, grants
and write-outs cross between the levels without hold cells. A partition's register latency is
read from its slow view, as the midpoint of the clock pin's ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs: 699.8 ps for the slice (r18b views) and 180.4 ps for the region
table (r18a). The chain ahead of the top's tree is sized from the views at each run, so a
shorter slice latency shortens it, and once the slices' registers come before the top's own
the slices are padded instead.

The slices are fed at the clock port's net, each by a buffer of its own and a pad chain that
brings all four to the latest of them. The top's own tree gets a chain of tree buffers in front
of each of its roots, and the region table takes a feed on the top's tree that lands its
registers at the same time (``flow/lib/cts_top.tcl``, run r22b at SS):

============================ ==================== ====================
registers                    clock pin (late)     registers (late)
============================ ==================== ====================
top, mean                    12 buffers a root    972.0 ps
``u_slice0`` to ``u_slice3`` 282.6 to 293.4 ps    982.4 to 993.2 ps
``u_region_table``           806.1 ps             986.4 ps
============================ ==================== ====================

Clock routes
~~~~~~~~~~~~

The clock nets are routed before the other nets. Routed together with them, CUGR's later
passes reroute the clock nets that overflow without their layers or their span: on r22d's
tree the 1,123 clock nets took 85,775 um of route, 14,548 um of it on M2 and M3, and the
registers were clocked from 960 to 3,993 ps at SS (run r25a). Alone they take 58,005 um on M4 to
M7 without overflow. The global-route stage therefore routes them in a session of its own,
holds their wires as obstructions while the other nets are routed, and takes their guides and
parasitics from that session (``route_clocks_first``). On r25b's tree the registers are then
clocked from 839 to 1,296 ps on the global routes, and hold there is -313.4 ps (run r25d).

Port registers
~~~~~~~~~~~~~~

Sign-off counts both the port budgets and the port-register skew from the mean clock arrival
of all the top's registers (``at_mean_arrival`` in the constraints; r19e's clocks check reads
``mean 1.574`` ns, its ``clock_arrival_core_clk_func_SS_ns``). A port register's latency
therefore costs a budget only by its distance from that mean, and the specification's skew
limit allows at most 45.5 ps of it. The port registers are not clocked early from a short
branch: the 2,066 of them would stand hundreds of ps from the mean of the other 8,142 and fail
the skew check, for no gain in any budget beyond those 45.5 ps.

With a register at ``M + d`` (``M`` the mean) the budgets leave:

* output setup: 909 ps less the outside share, 27 ps of uncertainty, ``d``, the clock-to-output
  and the wire to the pin,
* input setup: 909 ps less the outside share, 27 ps, the wire and the setup time, plus ``d``,
* input and output hold, against a minimum of 0%: the wire and the clock-to-output (outputs)
  less the hold time, 8 ps and ``d`` (inputs) or ``-d`` (outputs), and less the 5% early and
  late derates on the two clock paths. The timer gives no reconvergence credit against a
  reference pin, so the derates cost about a tenth of the latency, 90 ps at the present
  900 ps, and the latency itself is what the inputs' and outputs' hold pays for.

.. list-table::
   :header-rows: 1

   * - class
     - ports
     - outside
     - left after the edge
     - target
   * - ingress inputs
     - ``rx_*`` but ``rx_credit``
     - 65%
     - 291 ps
     - ``M``
   * - credit output
     - ``rx_credit``
     - 65%
     - 291 ps
     - ``M``
   * - write-port outputs
     - ``wr*_aw*``, ``wr*_w*``, ``wr*_bready``
     - 50%
     - 427 ps
     - ``M``
   * - write-port inputs
     - ``wr*_awready``, ``wr*_wready``, ``wr*_bvalid``, ``wr*_bid``, ``wr*_bresp``
     - 50%
     - 427 ps
     - ``M``
   * - semaphore outputs
     - ``sem_*`` but ``sem_ready``
     - 45% (ECO)
     - 473 ps
     - ``M``
   * - semaphore input
     - ``sem_ready``
     - 45% (ECO)
     - 473 ps
     - ``M``
   * - scan ends
     - ``scan_in*``, ``scan_out*``
     - 40%
     - 518 ps
     - ``M``

Every class has its target at the mean. An offset helps one side and costs the other within
the same 45.5 ps: an early register gains output setup and input hold and loses input setup and
output hold, and only the outputs' setup and the inputs' hold are short at the tree (78 ps of
setup at ``rx_credit``, 13 ps at ``wr1_bready``, and -163.2 ps of input hold, which repair
leaves, in r22b). Repair cannot meet that hold with delay: at the worst ``rx_data`` pin flop the
path keeps 147.2 ps of setup against -167.9 ps of hold after one delay cell (r22d), so only an
earlier clock at the flop meets both. Two early targets were tried and are not kept:

* inputs 35 ps ahead of the mean, with twelve rounds of feed correction (r22c): the feeds did
  not settle, and 421 port registers stayed outside the window,
* every port register 40 ps ahead (r22e): input hold improved to -119.6 ps and output setup to
  -20.6 ps, but 818 port registers fell outside the window, and the scan inputs' path through
  the lockup latches into ``u_slice0`` fell from -420.8 to -577.5 ps of setup.

The flow moves each port register to a leaf or a group buffer of its own near ``M``
(``cts_port_target mean``). At the tree of r22b 423 of the 2,066 port registers stand more than
45.5 ps from the mean (457 in r20g), most of them ``rx_data`` pin flops in the west strip,
whose nearest feeds are late leaves, and the 16 lockup latches behind ``scan_in``, which the
flow does not move.

Checks
------

The RTL carries these checks as immediate assertions in clocked blocks, skipped in reset, which
Verilator, Yosys and Icarus all read. The latency check keeps a small age counter per slice that
only the assertion uses, so synthesis must read the RTL with ``read_slang --ignore-assertions``
for the counter to be removed.

* the FIFO is never pushed when full and never popped when empty, both credit counts stay at
  eight or below, every ``head_select`` copy equals ``read_pointer[2:0]`` and the inverted
  credit copy matches ``rx_credit``,
* at most one slice valid is set in the spine register,
* ``cfg_done`` comes only while the decoder waits for it, and nothing is steered during a
  configuration packet,
* a slice never requests a lookup while its previous one is pending or outstanding, the grant
  is one-hot, and an answer names only slices with a lookup outstanding,
* a request that arrives alone is answered within 8 cycles of its ``miss_valid``,
* each port select is one-hot, no slice is granted both ports, ``wo_grant`` equals the union of
  the port selects, and a granted slice shows a non-zero ``wo_count``,
* no output buffer and no response queue is pushed beyond its two or four entries.
