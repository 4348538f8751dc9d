Montgomeryite-RPE specification
===============================

Montgomeryite-RPE is the receive placement engine of the accelerator NIC. It takes the payload
stream of one 400G port from the transport engine, translates the region offset of every beat to
a physical address, writes the bytes into accelerator memory through two AXI4 write ports and
reports each completed message on a semaphore bus. The chip has two instances, one per port.

The block runs on one clock at 1.1 GHz (909 ps) in ASAP7 and takes one 64-byte beat per cycle.
That is 1,100 million slots a second against the 781 million beats a second that carry 400 Gb/s.
The 41% of headroom pays for beats that an unaligned offset splits across two lines and for the
flush slot at the end of a packet. An unaligned 4 KB packet is 64 beats and 65 slots, so it is
placed in 65 cycles on hits.

A one-beat message whose beat is split across two lines takes two slots and makes two writes.
The two write ports take a line each in every cycle, so over four slices such messages run at
0.918 beats a cycle (bench ``test=rates`` on commit dc8282c). On one slice they complete at one
message every 8.50 cycles, and at one every 3 cycles when aligned, which is the rate at which a
slice presents done events, with write responses 2 cycles late (the bench's one-slice case
lengthened to 600 messages on commit 9b54616, ``runs/one-slice-steady-rate.rst``).

What is seen at the ports, the ordering rules and the configuration packets are given in the
*Interface specification* and are not repeated here.

Levels and names
----------------

The block is built in three levels. Both partitions are hardened blocks that the top places as
macros. Their RTL stays in the top's design, and the top instantiates them with no parameter
override.

============= ===================== ============================ ============= =======
level         module                instances                    planned cells SRAMs
============= ===================== ============================ ============= =======
top           ``rpe_top``           1                            34,000 own    0
slice         ``rpe_slice``         ``u_slice0`` to ``u_slice3`` 68,500 each   11 each
region table  ``rpe_region_table``  ``u_region_table``           3,200         8
============= ===================== ============================ ============= =======

Each level has its own sign-off configuration (``signoff/rpe_top.toml``,
``signoff/rpe_slice.toml``, ``signoff/rpe_region_table.toml``), which includes the level's locked
limits. Slice ``s`` is instance ``u_slice<s>`` and serves the messages with ``rx_message[1:0]`` =
``s``.

The one sizing parameter is ``WRITE_QUEUE_DEPTH`` of ``rpe_slice``, the number of entries in the
write-out queue. An entry is about 620 flops in each of the four slices. The grant loop and the
freeze decided a cycle ahead make 4 the smallest depth that moves one line per cycle (see
`Write-out queue depth`_). The range is 3 or 4. Depth 3 was the default value in ``rpe_slice``
until the freeze moved a cycle ahead, because by the flop count both depths put the total above
119,000. The default is now 4.

The requirement's 119,000 cells (4 x 22,000 + 12,000 + 19,000) were an estimate made before any
synthesis, and the flops that the function needs already put the total near 138,000 at depth 3.
We correct the planned size from synthesis rather than cut function. The planned cells above are
those of the frozen RTL's synthesis (run r13, commit 5555f7a), which gave 68,453 cells for the
slice, 33,805 for the top's own logic and 3,192 for the region table. The block therefore plans
4 x 68,500 + 34,000 + 3,200 = 311,200 cells, about 311,000.

The difference from 119,000 is the function's logic, not padding. The slice's final netlist holds
18,039 scan flops (run r18b) against the 14,600 of the first cut, and synthesis gives about 2.5
other logic cells for each of them where the first cut allowed less than one. The region table
comes out far below its estimate, because its descriptors and page list are held in its eight
SRAMs. Sign-off's size check allows each level 1.5 times its planned cells.

Clocks and modes
----------------

There is one clock port, ``clk``, at every level. It carries a different SDC clock in each mode.

========== ================ ============= ================ ==========================
mode       case analysis    SDC clock     period           uncertainty (setup, hold)
========== ================ ============= ================ ==========================
``func``   ``scan_en`` = 0  ``core_clk``  909 ps (1.1 GHz) 27 ps, 8 ps
``shift``  ``scan_en`` = 1  ``scan_clk``  10 ns (100 MHz)  27 ps, 8 ps
========== ================ ============= ================ ==========================

Every level has both modes. Each mode is timed at the slow corner (SS, 0.63 V, 100 C) with
maximum RC and at the fast corner (FF, 0.77 V) with minimum RC, with 5% OCV. The period is set
by the slow corner, and hold is met at both. The SDC is in ps and fF.

Each level builds its own clock tree from its ``clk`` pin. The SRAM clock pins hang on the
register tree, not on a separate macro tree, so most of the 50 ps of hold at the SRAM inputs is
met by clock placement. In the slice each memory is fed four levels above the register leaves,
through a buffer beside that feed and one at the memory, because the ungated registers nearest
to the memories' clock pins stand 65 to 142 um away. The top's tree drives its own registers and the ``clk`` pins of the five
partitions, and it is balanced so that the registers of every level share one mean clock arrival.
The partitions' insertion delay is taken from their Liberty, as the midpoint of the clock pin's
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs in the slow view. Clock slew at register clock pins is
held to sign-off's 60 ps at the typical corner, and the tree is built to meet it at the slow
corner.

Sign-off holds the registers on port paths within 5% of the period of the mean clock arrival of
all the level's registers, and the port budgets count from that mean. After the tree, the flow moves each port register
whose arrival lies more than 20 ps from the median of them all (at the top, from the mean of all
its registers) onto the nearest leaf of its own
branch (below the same clock gate) whose registers arrive within 10 ps of it, if one stands
within 60 um. The rest are grouped, up to 16 within 25 um, and each group gets a tree buffer
of its own, fed from the net of its branch within 150 um whose arrival suits the median, and
corrected from the group's measured arrival by another feed or by up to three buffers in front
of it. Hold is repaired with buffers and the HB delay cells (RVT), which the platform otherwise
bars; a delay cell stands in for several buffers in the strips and channels. The main mode's
repair stops where more delay would break setup; the shift mode's repair, timed at 100 MHz,
then repairs only the chain links, because the data pins see the same tree and the same
minimum port delays in both modes.

Reset
-----

``rst_n`` is asynchronous and active low at the top pin. It passes the two-flop synchronizer
(``rpe_sync``) and then a reset register in the top for each level: one for the top's own logic
and one for each partition. Each level registers its reset once more (the partitions in a flop
beside their ``rst_n`` pin, so the pin keeps the ordinary 80% budget). The top and the region
table drive their control flops from that register through a buffer tree that has the whole
cycle. A slice registers it again into a copy for each group of control flops, and each copy is
placed among its own loads. Every flop with a reset uses it as a synchronous reset, because no
ASAP7 scan flop has an asynchronous one.

================================ ============================================================
edge after ``rst_n`` changes     register that takes the new value
================================ ============================================================
1 (2 if the first flop is late)  synchronizer, first stage
2                                synchronizer output
3                                reset registers of the top, one for each level
4                                local reset register of each level
5                                control flops of the top and the region table (cleared, or
                                 released), reset copies of each slice
6                                control flops of each slice
================================ ============================================================

The slices follow one edge later. In the cycle between edges 5 and 6 the valid, grant,
acknowledge and invalidate inputs of every slice are already driven low by cleared registers of
the top and the region table, and a slice's ``wo_count`` is zero when it leaves reset. Control state (valids, counters, pointers,
state machines) is cleared. Data flops and SRAMs are not, since the valid state of every SRAM is
held in flops.

A clock-gated control flop must see the reset too. The enable of every clock gate that feeds
control flops is therefore on while reset is asserted, or is computed from flops that the reset
clears. In the second case each dependent gate costs one more edge.

The minimum length of a reset pulse is 8 cycles of a running ``clk``. It is long enough because:

* The synchronizer may lose one edge at each end of the pulse, so the reset registers are
  asserted for at least 7 consecutive edges.
* One edge clears every ungated control flop and the valid of every pipeline stage (the ingress
  input flops, the FIFO, the spine register, the slice skid and stages S0 to S6, the region
  table's lookup stages, the port buffers and the completion writer), because each valid is reset
  directly and not shifted out.
* The credit, AXI and semaphore handshakes are held by flops on both sides, which are cleared
  together. A handshake with a slice is cleared at the top's end one edge before the slice's.
* The remaining edges cover a chain of up to six clock gates whose enables come from cleared
  flops.

After reset the region table writes every descriptor invalid (256 cycles, four banks at once).
The first credit is returned only after that sweep. The sweep is not part of the minimum length.

Scan and clock gating
---------------------

Every level has full scan in 16 chains, with ports ``scan_en``, ``scan_in[15:0]`` and
``scan_out[15:0]``. The RTL declares them and ties the outputs low, and the flow stitches the
chains after placement. Each chain takes a strip of the level and visits its flops in lanes,
and within every 20 um of a lane the flops of one clock gate follow one another, so that few
links join two branches of the tree. Shift runs at 100 MHz on ``scan_clk``.

The top builds its 16 chains by concatenation. Chain ``k`` of the top runs from ``scan_in[k]``
through chain ``k`` of each partition and then through the top's own segment to
``scan_out[k]``. A lockup latch is placed at each partition boundary, ahead of each partition
and behind the last, so a partition clocked later than the top's
registers costs no hold margin in shift. The order of the partitions on a chain follows their
placement and is set by the top's scan script. No chain ends on the first stage of a
synchronizer.

By the flop counts below a slice chain is about 910 flops and a top chain about 4,500, so a full
load takes about 45 us at 100 MHz. These are first-cut figures. The lengths come from the scan
netlists.

Every register group with a common enable (a pipeline stage that stalls, a table row) gets its
clock through ``rpe_clock_gate``, an ASAP7 ICG whose test enable is ``scan_en``. In ``shift``
every gated clock therefore runs. Stalls drive clock-gate and SRAM enables only, and no data path
carries a recirculation multiplexer for a stall that a gate serves.

Pipeline
--------

The full stage tables are in the top-level, placement slice and region table documents. This
section gives the pipeline of each level in summary.

Top
~~~

==================== ================== ========================================================
stage                place              work
==================== ================== ========================================================
input flops          west pins          every ``rx_*`` input, within 15 um of its pin
FIFO                 west strip         8 entries of 643 bits, the credit pool, with
                                        ``rx_credit`` from a flop
steering             west strip         head beat to the slice that ``rx_message[1:0]`` names
                                        unless its ``beat_hold`` is high, configuration decode
                                        and drain
spine register       west strip         641-bit beat with a valid for each slice, on M7 over
                                        the slices' west ends
grant register       south strip        up to two slices a cycle, one to each write port
port buffers         south pins         two AW and W entries for each port, response input
                                        flops and queue
miss arbiter         east channel       one outstanding miss per slice, round robin
completion writer    north-east corner  done events, read answers and error events onto the
                                        semaphore bus
==================== ================== ========================================================

Configuration packets are decoded at the FIFO head. The top stops steering, waits until every
slice reports ``idle`` with no miss outstanding, performs the operation and resumes. The drain
ignores the ``idle`` signals for the latency from the steering stage to each slice's ``idle`` flop
as seen at the top, because a beat in that window does not yet show in ``idle``.

Placement slice
~~~~~~~~~~~~~~~

A slice makes one line slot per cycle, and every slot does its own translation.

====== =========================================================================================
stage  work
====== =========================================================================================
S0     input skid, slot formation, translation-cache set index
S1     translation-cache SRAM read, rotation by 8-byte words
S2     cache row register, rotation by bytes, merge with the residual
S3     four tag compares and way select on the registered row, key and line-limit check
S4     physical line, outstanding-write count, full line to the write-out queue, partial line to
       the write-combining read with tag, owner and valid written, bitmap read at a packet's
       last slot, miss flop
S5     write-combining merge with forwards from S5 and S6, bitmap bit set and write-back
S6     write-combining write-back, or the line to the write-out queue
====== =========================================================================================

The hit check runs on the registered row, out of the SRAM's read cycle. There are two stalls,
both from flops. A miss holds S0 to S4 until its answer. A full write-out queue, or more than 250
writes outstanding in the slice, freezes S0 to S6 and the completion sweep. Both are decided one
cycle ahead and registered, and the queue is then counted without the pop of the cycle before.

Region table
~~~~~~~~~~~~

Counted from the cycle in which ``lookup_valid`` is high:

====== =========================================================================================
cycle  work
====== =========================================================================================
1      lookup input flop, merge with the lookups in flight, descriptor SRAM address
2      descriptor SRAM read
3      descriptor register
4      key and bounds check, page-list address register
5      page-list SRAM read
6      answer output flop (entry select) with the mask of the slices that asked
====== =========================================================================================

Configuration accesses use the same SRAM ports while no lookup is in flight.

Memories
--------

====================== =========== ======================== ============ ========== =============
unit                   count       ASAP7 macro              words x bits ports      size (um)
====================== =========== ======================== ============ ========== =============
translation cache      1 a slice   ``fakeram7_64x256``      64 x 256     single     33.25 x 46.80
completion bitmaps     1 a slice   ``fakeram7_64x256``      64 x 256     single     33.25 x 46.80
write-combining data   8 a slice   ``fakeregfile_128x64``   128 x 64     read+write 8.36 x 33.60
write-combining masks  1 a slice   ``fakeregfile_128x64``   128 x 64     read+write 8.36 x 33.60
region descriptors     4           ``fakeram_256x64``       256 x 64     single     16.72 x 42.00
page list              4           ``fakeram_256x128``      256 x 128    single     16.72 x 84.00
====================== =========== ======================== ============ ========== =============

That is 4 x 11 + 8 = 52 macros. The register files have a bit write mask. A slice's macros cover
5,640 um2 and the region table's 8,427 um2. The macros sit behind the project's wrappers, and the
project writes their simulation models with the LEF's pins. Read data is defined only in the
cycle after a read.

The Liberty of these macros is typical only. Their timing therefore carries sign-off's 10%
derate, and every figure that rests on it (an SRAM clock-to-output of about 240 ps and a setup of
50 ps at the slow corner) is an estimate. All their pins lie on one edge on M4 and need about
50 ps of hold at every corner. Each macro is placed with that edge towards the logic.

Floorplan
---------

The data flow fixes the floorplan. The stream enters on the west, every slice writes to the
south, misses go east to the region table and semaphores leave in the north-east. The partitions
route M1 to M6, so the top crosses a partition only on M7, which runs north to south. The slices
are stacked in one column with the same orientation, so bit ``i`` of every slice's write-out pins
lies at the same x, and the write crossbar in the south strip takes the four copies of bit ``i``
straight down on M7. No wide bus runs east to west in the top. The sketch is not to scale.

::

    y=316 +---------------------------------------------------------------+
          |  north strip: configuration bus       completion writer,   NE |
    y=304 |   +-------------------------------+   +-----------+  sem_*    |
          |   | u_slice0                      |   |           |  buffer   |
    y=240 |   +-------------------------------+   |           |           |
          |   :  channel                      :   |           |           |
    y=228 |   +-------------------------------+ e |           |           |
          | w | u_slice1                      | a | u_region_ |  east     |
    y=164 | e +-------------------------------+ s | table     |  strip    |
          | s :  channel                      : t |           |           |
    y=152 | t +-------------------------------+   |           |           |
          |   | u_slice2                      | c |           |           |
    y=88  |   +-------------------------------+ h |           |           |
          |   :  channel                      :   |           |           |
    y=76  |   +-------------------------------+   |           |           |
          |   | u_slice3                      |   |           |           |
    y=12  |   +-------------------------------+   +-----------+           |
          |  south strip: write crossbar, grant register, port buffers    |
    y=0   +---------------------------------------------------------------+
         x=0  12                             368 380         462        474

=================== ======================= ==========
object              lower-left corner (um)  size (um)
=================== ======================= ==========
die                 0, 0                    474 x 316
``u_slice0``        12, 240                 356 x 64
``u_slice1``        12, 164                 356 x 64
``u_slice2``        12, 88                  356 x 64
``u_slice3``        12, 12                  356 x 64
``u_region_table``  380, 12                 82 x 292
=================== ======================= ==========

These coordinates are a first cut and are redone from the first synthesis. Every channel and
strip is at most 12 um wide. These are the west, north, south and east strips, the three channels
between slices and the east channel between the slices and the region table. The starting
utilization is 52% in each partition, counting cells and macros over the core.

The top's logic is placed by function:

* Input flops are within 15 um of the west pins. The FIFO fills the west strip and the west
  mouths of the channels between slices, and the steering stage and spine register sit at the
  west end.
* The spine runs on M7 over the west ends of the slices (about 41 um of tracks) and drops into
  the channel above each slice onto its beat pins.
* The miss arbiter, answer routing and configuration paths are in the east channel. The
  configuration bus (about 100 bits) runs east along the north strip.
* The write crossbar, grant register, port buffers and response queue are in the south strip,
  with bit ``i`` of both write ports near bit ``i`` of the write-out band.
* The completion writer and the semaphore output buffer are in the north-east corner, within
  40 um of both the north and the east pin sites.

Pins
~~~~

============= ================================================ ==============================
level         edge                                             pins
============= ================================================ ==============================
top           west, middle                                     ``clk``, ``rst_n``
top           west                                             ``rx_*``
top           south, under the write-out band                  ``wr0_*``, ``wr1_*``
top           north, last 40 um before the north-east corner   ``sem_*`` (base revision)
top           east, first 40 um below the north-east corner    ``sem_*`` (ECO revision)
top           east, south end                                  ``scan_en``, ``scan_in``,
                                                               ``scan_out``
slice         north, west end                                  ``beat_*``
slice         north, middle                                    ``clk``
slice         south, east of the spine band                    ``wo_*``
slice         east                                             ``miss_*``, ``fill_*``,
                                                               ``invalidate``, ``resp_*``,
                                                               ``done_*``, ``idle``,
                                                               ``rst_n``, scan
region table  west                                             ``lookup_*``, ``answer_*``,
                                                               ``cfg_valid``, ``cfg_write``,
                                                               ``cfg_page``, ``cfg_index``,
                                                               ``cfg_wdata``, ``ready``,
                                                               ``rst_n``, scan
region table  west, north end                                  ``cfg_done``, ``cfg_rdata``
region table  north, middle                                    ``clk``
============= ================================================ ==============================

The slice's ``wo_*`` pins lie in a band under its write-out queue. Every partition output comes
from a flop and every partition input goes to a flop, each within about 20 um of its pin. The
one exception is ``wo_grant``, which the slice uses unregistered for its pop.

Routing layers
--------------

===================== ============== ==========================================================
level                 signal layers  supply
===================== ============== ==========================================================
slice, region table   M1 to M6       M1 and M2 rails, M5 and M6 straps, supply pins on M6
top                   M1 to M7       rails and straps in channels and strips, M8 and M9 grid
===================== ============== ==========================================================

Over a partition the top routes on M7 only. The signal bands on M7 (spine and write-out) leave
free the columns where the top's via stacks come down from M8 onto the partitions' M6 supply
pins. The top's global routes are made by CUGR, which assigns layers as it routes; FastRoute,
which assigns them after a two-dimensional route, kept the routes over the slices off M7
(runs r13f and r14a, ``runs/r14-top-route.rst``). The partitions keep FastRoute. The top's
clock tree is balanced to the partitions' routed views.

Power grid and static drop
--------------------------

The top has M8 and M9 straps fed at the chip's bump pitch (planned 50 um for each rail). Each
bump is modelled as a set of feed points across its pad rather than as one point. Via stacks
through M7 join the top's grid to the partitions' M6 supply pins. M8 and M9 are given the
extraction rules' resistance in the flow, because the stock technology has none for them.

The static drop limit of 3% on each rail is shared out between the levels, since a partition's
drop adds to the top's at its supply pins:

=================================================== ===================
level                                               share of the supply
=================================================== ===================
top, from bump to partition supply pin              2.0%
each partition, from its supply pin to its cells    1.0%
=================================================== ===================

The shares were first 2.5% for the top and 0.5% for each partition. The routed slice measured
0.999% on VDD (run r13g, and the same in r17b and r18b), in a grid that is fed only through its
14 supply pin shapes on M6, while the top's own drop was estimated at about 2.0% (R11 in the
design review). The shares were therefore moved to 2.0% and 1.0%, and their sum stays at 3%.

Each SRAM macro counts 3 mW when accessed every cycle. A slice's eleven macros count 33 mW in a
22,800 um2 core (about 1.45 W/mm2 before logic and clock), the region table's eight 24 mW, and
the block's 52 macros 156 mW. The workload run of the testbench gives the activity for the
logic. Sign-off runs ir at each level, and a project script adds the top's drop and each
partition's.

Threshold voltages
------------------

LVT is the first threshold voltage named in synthesis, so flops and the clock tree are LVT. RVT
and SLVT are allowed for logic. SLVT is limited to 32% of the cells at every level, measured by a
project script on the final netlist.

Port budgets
------------

Port delays count from the mean clock arrival at the registers. "Outside" is the share of the
909 ps period taken by the port delay, and "inside" is what is left to the block.

=============================== ==================== =========== ==================================
interface                       outside              inside      how it is met
=============================== ==================== =========== ==================================
``rx_*`` in, ``rx_credit`` out  65% (591 ps)         318 ps      a flop within 15 um of each pin,
                                                                 no logic between
``wr0_*``, ``wr1_*``            40% (364 ps),        545 ps,     output flops at the pins, ready
                                50% (455 ps) in ECO  455 ps      into pointers, gates and the
                                                                 grant's final select,
                                                                 constrained at 50% from the start
``sem_*``                       40% (364 ps),        545 ps,     output buffer in the north-east
                                45% (409 ps) in ECO  500 ps      corner
every partition port            80% (727 ps)         182 ps      flops at the pins
``wo_grant`` into a slice       80% (727 ps)         182 ps      the slice's pop logic
top path between levels         (none)               about       wire and repeaters, timed flat
                                                     520 ps
=============================== ==================== =========== ==================================

The top path is what is left of the period after both partitions' 182 ps and the 27 ps of
uncertainty (909 - 2 x 182 - 27 = 518 ps). It applies between two partitions and between a
partition and a top flop. The region table's answer into a slice and a slice's ``beat_hold``
into the steering stage are such paths. They are timed flat across the hierarchy by a project
script, because sign-off times the top against the partitions' Liberty only.

Sizes and margins
-----------------

The figures in this section are a first cut, made before any synthesis. Those listed under
`First-cut figures`_ are replaced by the figures of the first synthesis.

Slice outline
~~~~~~~~~~~~~

The flops size the slice. Each is a scan flop of 0.3645 um2 (``SDFHx1``, 1.35 x 0.27 um).

====================================================== ===================================
group                                                  flops
====================================================== ===================================
write-combining tag, owner and valid (128 x 42)        5,400
pipeline stages S0 to S6 and the residual              3,600
input skid, 2 or 3 entries                             1,300 to 1,900
write-out queue, about 620 an entry                    1,240 at depth 2, 1,860 at depth 3
cache row, valid bits, per-message state and counters  2,300
total                                                  about 14,000 at depth 2,
                                                       14,600 at depth 3
====================================================== ===================================

At depth 2 the flops take 5,100 um2. With about 11,000 other cells at about 0.1 um2 (1,100 um2)
and the macros' 5,640 um2, the slice holds 11,850 um2, which at 52% needs a core of about
22,800 um2. We make it 356 x 64 um, because the column of four slices then matches the region
table's height and the die comes to 3:2. Depth 3 adds 226 um2, which the same arithmetic turns
into about 23,200 um2 (363 x 64 um). That is within the error of the count, and the outline is
redone from the first synthesis, including the hold cells at the slice's 1,824 SRAM inputs.

Region table outline
~~~~~~~~~~~~~~~~~~~~

The region table takes the height of the slice column, 4 x 64 + 3 x 12 = 292 um. Its eight
macros cover 8,427 um2, and its 19,000 planned cells about 4,000 um2. At 52% that is about
23,900 um2, so the width is about 82 um. The macros fit in two columns on the east side (two
256x128 and two 256x64 macros stack to 252 um), with their pins facing the logic on the west.

Die
~~~

The width is the west strip, a slice, the east channel, the region table and the east strip,
12 + 356 + 12 + 82 + 12 = 474 um. The height is the south strip, the slice column and the north
strip, 12 + 292 + 12 = 316 um. The die is therefore 474 x 316 um, 3:2 with the wide side south,
as a first cut to be redone from the first synthesis.

The synthesized slice needs about 34,000 um2 at 52%, so the implemented outlines are larger.
The slice is 456.19 x 74.52 um and the region table 54.22 x 334.26 um. Four slices and five
gaps of just under 12 um set the height, and the die is 536.22 x 357.48 um. That leaves 11.66 um
for the west strip and 6.91 um for the strip between the slices and the region table. A wider,
flatter slice of the same area left the west strip at 5.6 um, too narrow for the FIFO and its
hold buffers (run r12c).

From RTL freeze each level's outline is also held to an area, as a sign-off goal on
``die_area_um2``:

====================== ================= ==========================================
level                  die area (um2)    last whole sign-off run
====================== ================= ==========================================
``rpe_slice``          at most 35,400    33,995, 456.19 x 74.52 um (run r18b)
``rpe_region_table``   at most 18,300    18,122, 54.22 x 334.26 um (run r18a)
``rpe_top``            at most 200,000   191,688, 536.22 x 357.48 um (run r19e)
====================== ================= ==========================================

The top's bound is the area in which the first pass's cells and macros fill 52%, in a 3:2
outline.

Channels of 12 um
~~~~~~~~~~~~~~~~~

The requirement caps top channels at 12 um, and the floorplan is arranged so that 12 um is
enough. A 12 um channel has about 400 usable horizontal tracks (M4 at 48 nm and M6 at 64 nm,
less the straps). That is fewer than one write-out bus of 627 wires and fewer than the 641-bit
spine, so neither runs along a channel. The spine comes down on M7 over the slices' west ends
and drops straight onto the beat pins, and the write-out buses run straight down on M7 to the
south strip. What runs along a channel is narrow: the miss, answer, response, done and control
pins of each slice (about 110 wires) towards the east channel, and the configuration bus along
the north strip.

The strips also carry cells. The ingress input flops, the 8 x 643-bit FIFO and the spine register
are 6,427 flops, 2,343 um2, which would fill the 12 x 292 um of west strip beside the slices to
67% before the FIFO's read multiplexer. The FIFO therefore also takes the west mouths of the three
channels between slices. Global-route overflow and placed density of the top are recorded in
``runs/``.

Write-out band on M7
~~~~~~~~~~~~~~~~~~~~

A slice's write-out port is 627 wires (``wo_line`` 42, ``wo_data`` 512, ``wo_strb`` 64,
``wo_entry`` 6, ``wo_count`` 3), about 620. The buses of ``u_slice0``, ``u_slice1`` and
``u_slice2`` all pass over ``u_slice3``, so the band there carries 3 x 627 = 1,881 wires. At the
M7 pitch of 64 nm that is 120 um of tracks. With about a quarter of the tracks taken by the via
stacks of the power grid and by blockages, the band must be at least 160 um wide. We place it
240 um wide, about half of its tracks, because at 160 um the top's global routes overflowed
around it (run r12e).

Miss latency
~~~~~~~~~~~~

A slice's miss must be answered within 11 cycles without contention. Counted from the S4 miss
flop (cycle 0) to the fill written into the cache:

====== ============= ===================================================================
cycle  level         register
====== ============= ===================================================================
1      slice         miss request flop at the east edge
2      top           arbiter grant register (``lookup_valid``)
3      region table  lookup input flop, descriptor SRAM address
4      region table  descriptor SRAM read
5      region table  descriptor register
6      region table  key and bounds check, page-list address register
7      region table  page-list SRAM read
8      region table  answer output flop (``answer_valid``)
9      slice         answer input flop
10     slice         answer copied into the S4 registers; the held slot is translated
                     from them and the fill is written at the end of the cycle, when
                     the hold ends
====== ============= ===================================================================

That is 10 cycles of the 11 allowed. The copy into S4 registers keeps the answer input flops
off the translation paths of S4, which the first placement showed to be too long. The steps from cycle 1 to 2, 2 to 3 and 8 to 9 are top
paths between levels, each within the 520 ps above.

Write-out queue depth
~~~~~~~~~~~~~~~~~~~~~

The slice presents its queue head and its occupancy ``wo_count`` from flops. The top's grant
register grants from the occupancy less its previous grant, and the slice pops on ``wo_grant`` in
the same cycle. The slice cannot count that pop as room for a new line, because ``wo_grant``
arrives unregistered and drives only the pop, while the freeze of S0 to S6 comes from the count
flop. At depth 2, with one slice streaming:

====== ============== ====== ================= =================
cycle  ``wo_count``   grant  count less grant  new line pushed
====== ============== ====== ================= =================
t      2              1      1                 no (queue full)
t + 1  1              1      0                 yes
t + 2  1              0      1                 yes
t + 3  2              1      1                 no (queue full)
====== ============== ====== ================= =================

The loop moves 2 lines in 3 cycles, so a 4 KB packet takes about 96 cycles against the 65
required. At depth 3 the count settles at 2 with a grant in every cycle, and one line leaves each
cycle, as long as the freeze sees the count of its own cycle. The slice decides its freeze one
cycle ahead, where the grant of that cycle is not yet known, so it counts the queue as the lines
held plus the line that enters, without the pop. At a count of 2 with a push that is 3, so depth
3 would freeze the stream, and depth 4 is the minimum.

Ingress FIFO
~~~~~~~~~~~~

The 8 FIFO entries are the credits. An entry is used again only after its credit has gone round
the loop:

====== ==========================================================================
cycle  event
====== ==========================================================================
0      a beat leaves the FIFO head
1      ``rx_credit`` is high, from the output flop at the pin
1 + s  the transport engine presents a beat (``rx_valid``), s cycles later
2 + s  the beat is in the input flop
3 + s  the beat is in the FIFO and may be steered
====== ==========================================================================

The loop is 3 + s cycles, so 8 credits keep one beat per cycle as long as the transport engine
turns a credit into a beat within 5 cycles. A sender that registers the credit and launches the
beat from a flop has s = 2, which leaves 3 entries of margin.

Input skid
~~~~~~~~~~

A slice's ``beat_hold`` leaves a flop in cycle h, and the top's steering stage uses it in the
same cycle without a register (a top path of about 520 ps). The last beat steered to the slice is
therefore the one of cycle h - 1. It reaches the slice's input flop in cycle h + 1, and the beat
steered in h - 2 reaches it in cycle h. The slice decided on the hold at the end of h - 1 without
seeing either, so up to two beats arrive after the decision and the skid needs at least 2
entries. The placement slice document sets the depth at 2 or 3.

Ordering decisions
------------------

These rules were fixed where requests meet in the slice pipeline and the region table. The
outcomes seen at the ports are in the *Interface specification*, and the models that check them
are described in the models document. Each counterexample that a model finds becomes a bench
case.

* A write-combining entry matches a slot only on both the line address and the owner entry. A
  partial line of another owner is evicted as a strobed write and counted under its own owner,
  so a message's sweep never leaves its bytes behind in a line that another message touched.
* A cache fill uses the single SRAM port. A slot waiting in S1 sees its own set's row after the
  fill, from a saved row or a re-read, and never the SRAM output of the fill cycle.
* Misses are merged only on equal full handles (key included) and equal pages. The region table
  reports page-wide errors only, and each slice checks its held slot's line against the answer's
  line limit.
* The configuration drain does not trust ``idle`` for the beats still between the steering stage
  and a slice (see `Top`_).
* A line is counted as outstanding when its slot leaves S4. The counters are 9 bits, and
  completion is judged after the last slot has left S6 and the sweep has ended.
* The bitmap is read in S4 and written in S5. A packet-end slot directly behind another holds S0
  to S4 for one cycle.

ECO readiness
-------------

The ECO revision follows the chip's next floorplan, which moves the NoC stop that serves
semaphores to the east and tightens the write ports. Both revisions are delivered.

======================= ================================================ ===========================
item                    base revision                                    ECO revision
======================= ================================================ ===========================
``sem_*`` pins          north edge, last 40 um before the NE corner      east edge, first 40 um
                                                                         below the NE corner
write-port budget       40% (constrained at 50%)                         50%
semaphore budget        40%                                              45%
partition pins          as placed                                        may slide along their edge
======================= ================================================ ===========================

Frozen in the ECO are the clock tree, the macros, the partition outlines and placements, and the
power grid. No flop is added or removed. Up to 4% of the cells in each partition, or in the top,
may be added, resized or moved (on the first-cut counts about 1,000 in a slice, 760 in the region
table and 660 in the top). The ECO's sign-off includes a proof of equivalence with the frozen
RTL, with every register and SRAM pin as a comparison point.

The base revision is prepared for it:

* The write ports are constrained at 50% from the first layout, so the ECO changes nothing on
  them.
* The semaphore output flops sit in the north-east corner within 40 um of both pin sites, so
  moving the pins needs only rerouting and buffering within the 500 ps left at 45%.
* The 52% starting utilization leaves room for the ECO's cells near the paths that it changes.

The ECO is a script on the frozen database. Any RTL or test change is a patch in ``eco/`` that
make applies to a copy. The ECO has its own sign-off configuration with the same limits, a
``[frozen]`` table and its own port targets, added with the ECO.

First-cut figures
-----------------

These figures were estimated before any synthesis. Each is replaced by the run named and
recorded in ``runs/``.

======================== ============================ ============================================
figure                   first cut                    measured
======================== ============================ ============================================
cells, top's own logic   about 16,500                 33,805 (run r13e, commit 5555f7a)
cells, each slice        about 25,000 (depth 2)       68,453 (run r13b, commit 5555f7a)
cells, region table      19,000                       3,192 (run r13a, commit 5555f7a)
``WRITE_QUEUE_DEPTH``    3                            first synthesis: to be recorded in runs/
slice core               22,800 um2 (356 x 64 um)     first synthesis: to be recorded in runs/
region table             82 x 292 um                  first synthesis: to be recorded in runs/
die                      474 x 316 um                 first synthesis: to be recorded in runs/
scan chain, slice        about 910 flops              scan netlist: to be recorded in runs/
scan chain, top          about 4,500 flops            scan netlist: to be recorded in runs/
======================== ============================ ============================================
