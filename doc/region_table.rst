Region table
============

The region table answers the translation misses of the four slices. It holds 1,024 region
descriptors and a page list of 4,096 frames in eight single-port SRAMs, and runs a six-stage
lookup pipeline that takes one lookup in every cycle without back-pressure. A lookup that
matches one already in flight is merged into it, so one answer serves every slice that asked.
After reset the table clears every descriptor before it raises ``ready``. Configuration accesses
share the SRAMs with the pipeline and are made only while it is empty.

The ports and their meaning are given in the interface specification (section "Partition
ports"). This note describes the table as built, cycle by cycle. Cycle numbers follow the miss
latency table of the interface specification: the slice's miss flop is cycle 0 and a lookup is
on the table's input ports in cycle 2.

The RTL is split into four modules:

.. list-table::
   :header-rows: 1

   * - module
     - contents
   * - ``rpe_region_table``
     - the eight SRAMs, their address and enable selection, the read-bank registers and the
       assertions
   * - ``rpe_region_table_lookup``
     - input flops, merge compare, key and bounds check, answer flops
   * - ``rpe_region_table_sweep``
     - initialization counter and ``ready``
   * - ``rpe_region_table_config``
     - configuration input flops, access sequence, ``cfg_done`` and ``cfg_rdata``

Memories
--------

Descriptor ``d`` is word ``d[7:0]`` of descriptor bank ``d[9:8]`` (four ``rpe_sram_256x64``).
The descriptor occupies bits [40:0] of the 64-bit word in the format of the interface
specification (length in lines [21:0], first page-list index [33:22], key [39:34], valid [40]).
Bits [63:41] are written as zero and never read.

Page-list entry ``e`` is in page bank ``e[11:10]`` (four ``rpe_sram_256x128``), word ``e[9:2]``,
bits ``32 x e[1:0]`` to ``32 x e[1:0] + 31``. We bank the page list by the high index bits, as
the descriptors are, because a lookup reads only one entry and nothing gains from interleaving.

Both SRAM models give valid read data only in the cycle after a read. The top module therefore
records which bank was read (``descriptor_read_bank``, ``page_read_bank``, one bit per bank) and
which entry of the word is wanted (``page_read_lane``), and ORs together only the banks that were
read. When no bank was read the result is zero. Every user of the read data (the descriptor
register, the answer flop and the configuration read register) takes it through this selection.

.. list-table:: SRAM users by cycle
   :header-rows: 1

   * - user
     - descriptor SRAMs
     - page-list SRAMs
   * - initialization sweep
     - write, all four banks, every sweep cycle
     - --
   * - lookup
     - read of bank ``d[9:8]`` in cycle 3
     - read of bank ``e[11:10]`` in cycle 6, none for a failed lookup
   * - descriptor write
     - write in the cycle after ``cfg_valid``
     - --
   * - descriptor read
     - read in the cycle after ``cfg_valid``
     - --
   * - page-list read
     - --
     - read in the cycle after ``cfg_valid``
   * - page-list write
     - --
     - read in the cycle after ``cfg_valid``, write in the cycle after that

The three users never overlap. The sweep ends before ``ready`` rises, and configuration and
lookups exclude each other by the access rules below. The address multiplexer of the
descriptor SRAMs gives the sweep priority, then configuration, then the lookup.

Lookup pipeline
---------------

.. list-table:: Lookup stages
   :header-rows: 1

   * - cycle
     - registers (prefix)
     - work in the cycle
   * - 2
     - (ports)
     - the lookup is on ``lookup_*``
   * - 3
     - input flop (``request_``)
     - drives the descriptor SRAM address and bank enable; compares the handle and page with
       the lookups in cycles 4 to 7
   * - 4
     - ``fetch_``
     - descriptor SRAM read; bank selection of the read data
   * - 5
     - descriptor register (``check_``)
     - key and bounds check; page-list index ``(first + p) mod 4096``; bank decode
   * - 6
     - page-list address register (``entry_``)
     - drives the page-list SRAM address and bank enable (registered, and low for a failed
       lookup)
   * - 7
     - ``frame_``
     - page-list SRAM read; bank and entry selection of the read data
   * - 8
     - answer flops
     - ``answer_*`` presented for one cycle

Each stage carries a valid bit, the mask, the handle and the page. The valid bits, the answer
mask and the page-list bank enables are reset. The data registers of cycles 4 to 8 are clocked
through a clock gate enabled by the valid bit of the stage before. The input flops are loaded
every cycle, so the ports go straight to flops.

Results
~~~~~~~

For a lookup of handle ``h`` (key ``h[15:10]``, index ``h[9:0]``) and page ``p``, let the
descriptor at ``h[9:0]`` have length ``L`` lines, first entry ``F`` and key ``K``. Write
``L = 1024 x Lp + Lt`` with ``Lt`` below 1024.

.. list-table::
   :header-rows: 1

   * - condition
     - ``answer_error``
     - ``answer_frame``
     - ``answer_limit``
   * - descriptor not valid
     - 1
     - 0
     - 0
   * - ``K`` differs from ``h[15:10]``
     - 1
     - 0
     - 0
   * - ``p > Lp``, or ``p = Lp`` and ``Lt = 0`` (that is ``p x 1024 >= L``)
     - 1
     - 0
     - 0
   * - ``p < Lp`` (the whole page is in the region)
     - 0
     - entry ``(F + p) mod 4096``
     - 0
   * - ``p = Lp`` and ``Lt`` not 0
     - 0
     - entry ``(F + p) mod 4096``
     - ``Lt``

A failed lookup reads no page-list bank, so its frame is zero through the read selection, and
its limit is forced to zero in cycle 5. The table does not check the slice's line against the
limit. Each slice does that for its own line.

Merging
~~~~~~~

In cycle 3 the lookup in the input flop is compared on all 28 bits of handle and page with the
valid lookups in cycles 4, 5, 6 and 7. On a match its mask is ORed into the matching lookup as
that lookup moves to its next stage, and the new lookup's valid bit is cleared, so it goes no
further. Its descriptor read in cycle 3 still happens and is ignored. The compare and the mask
OR sit in the same cycle, so merging adds no latency to the answer.

In terms of the ports: a lookup presented in cycle ``t`` is merged into the lookup with the same
handle and page that was presented, and not itself merged, in cycle ``t - 1``, ``t - 2``,
``t - 3`` or ``t - 4``. Its slices get their answer in cycle ``t' + 6``, where ``t'`` is the
cycle of that earlier lookup. At most one lookup can match, because any earlier duplicate would
have been merged in turn.

Special cases:

* A lookup presented 5 cycles after its match is in the input flop while the match is in the
  answer flop. That answer is already on the ports and cannot take another mask, so the new
  lookup is not merged and is made again. Both answers are correct.
* Lookups whose handles differ only in the key are never merged, because each gets its own
  answer (a key mismatch is an error for one of them).
* A stream of identical lookups in every cycle gives one answer every 5 cycles, each carrying
  the masks of the lookups merged into it.

Initialization
--------------

The ``rst_n`` input is registered once beside its pin, and the table runs on that local reset.
The sweep starts at the first rising edge at which the local reset is sampled high, so no SRAM is
written while reset is held. For the next 256 cycles all four descriptor banks are written with
zero at addresses 0 to 255. ``ready`` rises at the 258th rising edge with ``rst_n`` high and
stays high until the next reset. Every descriptor then reads as zero, so it is invalid. The
page list is not cleared.

The ``ready`` register drives only its pin and is placed beside it. The sweep reads a second
register that holds the inverse of ``ready``, which keeps synthesis from merging the two.

Configuration access
--------------------

The configuration inputs go to flops that are loaded every cycle. In the cycle after
``cfg_valid`` (cycle ``k + 1`` for ``cfg_valid`` in cycle ``k``) the access uses those flops and
copies the index, the kind and the frame into a held register, because a second cycle may be
needed and the ports may have changed by then.

.. list-table:: Configuration timing (``cfg_valid`` in cycle ``k``)
   :header-rows: 1

   * - access
     - cycle ``k + 1``
     - cycle ``k + 2``
     - ``cfg_done``
   * - descriptor write
     - write ``{23'b0, cfg_wdata[40:0]}`` at ``cfg_index[9:0]``
     - --
     - ``k + 2``
   * - descriptor read
     - read at ``cfg_index[9:0]``
     - ``cfg_rdata`` loaded with descriptor [40:0]
     - ``k + 3``
   * - page-list read
     - read the word of ``cfg_index``
     - ``cfg_rdata`` loaded with ``{9'b0, frame}``
     - ``k + 3``
   * - page-list write
     - read the word of ``cfg_index``
     - write the word back with entry ``cfg_index[1:0]`` replaced by ``cfg_wdata[31:0]``
     - ``k + 3``

``cfg_done`` is high for one cycle. ``cfg_rdata`` is valid with ``cfg_done`` of a read and
keeps its value until the next read. For descriptor accesses ``cfg_index[11:10]`` is ignored,
and a page-list write ignores ``cfg_wdata[40:32]``.

The page-list SRAM has no write mask, so a page-list write is a read-modify-write of its
128-bit word. The word read in cycle ``k + 1`` is on the SRAM's read data pins in cycle
``k + 2``, and the write data of cycle ``k + 2`` is taken from them with a 2:1 multiplexer per
entry, so no register holds the word. This path runs from the SRAM's clock to its own data
inputs (about 240 ps clock-to-output, two gate levels and 50 ps setup), well inside the period.

Access rules
------------

The table relies on the following rules, which the top must keep. Each is checked by an
immediate assertion in ``rpe_region_table``, disabled while the local reset is asserted.

.. list-table::
   :header-rows: 1

   * - rule
     - assertion fails when
   * - no lookup before ``ready``
     - ``lookup_valid`` and not ``ready``
   * - no configuration access before ``ready``
     - ``cfg_valid`` and not ``ready``
   * - a configuration access starts only with the pipeline empty, that is no lookup on the
       ports in that cycle or in the 5 cycles before (it may start in the cycle in which the
       last answer is presented)
     - ``cfg_valid`` with ``lookup_valid`` or a valid lookup in cycles 3 to 7
   * - no lookup while an access runs; a lookup may come in the cycle of ``cfg_done``
     - ``lookup_valid`` in a cycle from ``k + 1`` to the cycle before ``cfg_done``
   * - one access at a time; the next may come in the cycle of ``cfg_done``
     - ``cfg_valid`` in a cycle from ``k + 1`` to the cycle before ``cfg_done``

A lookup or access made against these rules gives an undefined result.

Timing
------

Every input port goes to a flop with no logic before it, apart from the reset gating of the
two input valid flops (``request_valid`` of the lookup and of the configuration). Every output comes
straight from a flop. The deepest logic in a cycle is in cycle 5: the 12-bit add of first entry
and page, the bank decode and the AND with the check result that feeds the page-list bank
enables. A delay-driven mapping of the RTL to simple gates gives 13 levels there. The merge
compare of cycle 3 is four 28-bit equality compares and an OR of the masks, about 10 levels.
The paths that start at an SRAM output (cycles 4 and 7 and the page-list write) have 240 ps of
clock-to-output followed by at most four levels of selection.

.. list-table:: Registers
   :header-rows: 1

   * - group
     - flops
   * - lookup input flops and stages of cycles 4 to 7
     - 242
   * - answer flops
     - 48
   * - configuration input, held and read data registers, sequence
     - 145
   * - sweep counter, ``ready`` and its inverse, read-bank and lane registers
     - 21
   * - total
     - about 456, with 7 clock gates

A first mapping to the ASAP7 library (before buffering and hold fixing) gives about 2,800
cells, of which 456 are flops. The hold cells at the SRAM inputs (about 850 pins) come on top.

Clock tree
----------

``clk`` enters on the west edge at a height of 167.9 um, beside the flops of the logic strip,
which stand between x 1.3 and 13.1 um and y 108.7 and 248.0 um. The tree is built as the
slice's. The seven clock gates are sinks of the register tree beside the 126 ungated
registers, each at the centre of its own registers, and the builder adds no delay buffer. The
eight memories' clock pins are hung on the register tree after it is built, each fed one level
above a register leaf through a buffer of its own.

We plan the latency from the shortest branch. The farthest register stands 80 um from the pin
along the strip, and the builder reaches the 16 leaves of ungated registers in three BUFx12
levels: the root buffer beside the pin, one buffer for each half of the strip and a leaf
buffer. At SS, with the routed wires, these drive at 43 ps, 87 to 95 ps and 123 to 137 ps, so
a register on a leaf arrives at about 130 to 140 ps. A clock gate adds about 20 ps and its own
tree of two levels about 70 ps. A gate hung on the root's net, at about 45 ps, therefore
brings its registers to the ungated ones, and every register would be clocked near 135 ps at
SS.

The flow builds the tree in these steps:

* Each clock gate is moved to the centre of its registers, and the tree is built with the gates
  as sinks and no delay buffer.
* A gate whose registers arrive more than 15 ps after the ungated registers' median takes its
  clock from a tree net nearer the root. Five gates go to the root's net and the fetch and
  frame gates to a branch. The slice's margin of 30 ps leaves most gates one level short here,
  because a level of this shallow tree is worth 30 to 50 ps.
* The root's net, with five gates on it, has pins over 55 ps of slew, and the slow-pin step
  gives those gates four buffers of their own, which clock them at 77 to 95 ps, beside the
  branch's two at 92 and 93 ps.
* Each ungated leaf that arrives more than 15 ps ahead of the gated registers' median gets a
  buffer in front of its registers, one a round. All 16 leaves get one and four of them a second.
* The memories are hung on the tree.

The plan is not met by about 30 ps, which the slow-pin buffers add ahead of five gates and the
leaves' buffers then add to the ungated registers. Without the slow-pin step the root's net
carries 53 to 92 ps of slew at the gates, and the fetch and frame gates' registers arrive
47 ps after the mean (trial r28i, placement estimates).

The registers then arrive as follows at SS, as late arrivals with the constraints' derates,
read on the routed database with its parasitics (run r28g):

.. list-table:: Register clock arrival at SS
   :header-rows: 1

   * - registers
     - count
     - arrival
   * - ungated
     - 126
     - 152.0 to 183.9 ps
   * - behind the lookup's check, entry and answer gates and the configuration hold gate
     - 215
     - 163.1 to 171.7 ps
   * - behind the lookup's fetch and frame gates and the configuration read-data gate
     - 116
     - 173.7 to 178.4 ps
   * - all
     - 457
     - mean 168.7 ps, median 167.6 ps

The registers of the last three gates arrive about 10 ps after the others. Sign-off puts the
registers' mean at 156.7 ps at SS and their skew at 29.9 ps. The slow view's clock-tree arcs at
``clk``, which the top reads for its balance, give 125.6 ps and 178.3 ps, a latency of 152.0 ps
at their midpoint.

The earlier tree had one delay buffer ahead of the ungated registers and every gate on a tree
of its own. It gave a register mean of 181.1 ps, a skew of 28.7 ps and view arcs of 139.2 ps
and 221.6 ps (run r18a).

The shift mode's constraints hold ``scan_en`` high, and in the flow's shift session the clock
gates then pass no edge, so that session's port budgets count from a pin of the ungated tree.
With the gates hung near the root that pin stood 23 ps ahead of the main mode's reference at
FF (run r28b). The table's shift pass therefore leaves the paths from its inputs to the main
mode (``shift_hold_skip_inputs``). Sign-off times the gated registers in both modes and finds
the same hold in each (run r28g).
