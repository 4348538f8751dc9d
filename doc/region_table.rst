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
