Integration notes
=================

Montgomeryite-RPE is delivered as one hard macro, ``rpe_top``, which contains four placement
slices and the region table as hardened partitions. The chip places one instance for each 400G
port. Each instance runs on one clock at 1.1 GHz, takes one 64-byte beat per cycle from the
transport engine, writes into the accelerator NoC through two AXI4 write ports and signals
completed messages on a semaphore bus. The first-cut outline is 474 x 316 um, wide side south.
The final outline comes from the layout (to be recorded by the integrator from ``runs/``).

The ports, their timing within a cycle and the configuration packets are specified in the
*Interface specification*. These notes give what the chip must provide and what it receives.

What the block needs from the chip
----------------------------------

* The transport engine resets its credit count with the block. A reset in mid-traffic then
  starts the credit link from zero on both sides.
* The NoC write channels that serve ``wr0_*`` and ``wr1_*`` reset with the block, so no write
  response for a write issued before the reset arrives afterwards.
* Configuration packets are sent only between packets, after the ``rx_end`` beat of every packet
  that has started.
* A message number is used again only after its semaphore has been seen.
* After every reset the page list is written before any region uses it, since reset does not
  initialize it.
* The semaphore base is set before traffic. It is zero after reset.
* For one beat per cycle, the transport engine turns a returned credit into a beat within 5
  cycles (the derivation is in the specification, under the ingress FIFO). A slower sender is
  correct but does not reach full rate.
* For one beat per cycle, write responses come within 240 cycles of their writes. At that
  latency one message of unaligned 4 KB packets on one slice still takes 65 cycles a packet. At
  250 cycles more than 250 writes are outstanding in the slice, which then freezes, and a packet
  takes 66.55 cycles (bench ``test=slow_responses +latencies`` on commit dc8282c).

The semaphore bus may be held off for as long as the chip needs. Completions then wait in the
slices, and placement goes on. A configuration packet that gives an answer (a read, or an
unknown opcode) stops steering until its answer enters the completion writer's two-entry output
buffer, which completions share, so a held semaphore bus can stop placement at such a packet.
Long periods of AXI ``ready`` low stop the stream through the credits, and no byte is lost.

Clock and reset
---------------

=================== =============================================================================
item                requirement
=================== =============================================================================
``clk``             1.1 GHz (909 ps) in functional mode, 100 MHz (10 ns) in shift, on one pin
``rst_n``           asynchronous, active low, at least 8 cycles of a running ``clk``
first credit        only after the region table's initialization, at least 256 cycles after
                    reset ends
``scan_en``         0 in functional mode, 1 in shift
=================== =============================================================================

The block synchronizes ``rst_n`` itself, so the chip may drive it from any reset source that it
shares with the transport engine's credit count and the NoC write channels. Port timing counts
from the mean clock arrival at the block's registers. The chip's clock tree delivers ``clk`` to
the pin, and the block's own tree balances its levels behind it. The clock latency from the pin to
the registers is given in the block's Liberty.

Port timing budgets
-------------------

"Outside" is the share of the 909 ps period that the chip may use, counted from the block's mean
clock arrival. The minimum outside delay is 0 ps on every port.

=============================== ====================================== ==================================
interface                       base revision (outside, inside)        ECO revision (outside, inside)
=============================== ====================================== ==================================
ingress ``rx_*`` in,            65%: 591 ps, 318 ps                    65%: 591 ps, 318 ps
``rx_credit`` out
write ports ``wr0_*``,          40%: 364 ps, 545 ps                    50%: 455 ps, 455 ps
``wr1_*``, in and out
semaphore ``sem_*``,            40%: 364 ps, 545 ps                    45%: 409 ps, 500 ps
in and out
=============================== ====================================== ==================================

The base revision is already constrained at 50% on the write ports, so the ECO changes nothing
there.

Pins
----

=============================== ============================================================
pins                            edge
=============================== ============================================================
``clk``, ``rst_n``              west, middle
``rx_*``, ``rx_credit``         west
``wr0_*``, ``wr1_*``            south
``sem_*``                       north, last 40 um before the north-east corner (base),
                                or east, first 40 um below the north-east corner (ECO)
``scan_en``, ``scan_in[15:0]``, east, south end
``scan_out[15:0]``
=============================== ============================================================

The exact pin positions are in the LEF of each revision.

Power
-----

The block routes signals on M1 to M7 and leaves M8 and M9 for its power grid, which the chip
feeds at its bump pitch (planned 50 um for each rail) on the supplies ``VDD`` and ``VSS``. The
chip routes no signal over the block on M8 or M9.

The block's static drop, from its feed points to its cells, is at most 3% of the supply on each
rail. Inside the block that is 2.0% for the top level and 1.0% for each partition, because their
drops add. The drop up to the block's feed points belongs to the chip.

Each of the 52 SRAM macros counts 3 mW when accessed every cycle, 156 mW in all. The power of the
logic comes from the bench's workload run (to be recorded by the integrator from ``runs/``).

Scan
----

The block has full scan in 16 chains. ``scan_en`` high selects shift, which runs at 100 MHz on
``clk``, and opens every clock gate. Each chain runs from ``scan_in[k]`` through chain ``k`` of
each partition and then through the top level's own flops to ``scan_out[k]``, with a lockup
latch at every partition boundary, so the chip sees 16 plain chains. The chain lengths come from the scan
netlist (to be recorded by the integrator from ``runs/``). The test pins are on the east edge,
south end.

Hand-off views
--------------

The Makefile's hand-off target builds these views for every level and both revisions from the routed database of
each. The chip needs only those of ``rpe_top``. The partitions' views are delivered because the
top is built and timed from them.

==================== =====================================================================
view                 content
==================== =====================================================================
GDS                  the layout, partitions included at the top
LEF                  abstract with pins, obstructions and supply pins
Liberty              one file for each corner (slow, fast, typical), written with one corner
                     in each session
netlist              the final Verilog netlist, scan included
SPEF                 parasitics for each corner
SDC                  one file for each mode (``func``, ``shift``)
==================== =====================================================================

The location of each view under ``build/`` and the sign-off result of each level and revision
are to be recorded by the integrator when the hand-off target has run.

Revisions
---------

Two revisions are delivered, because the chip's next floorplan, which moves the NoC stop that
serves semaphores to the east, still awaits approval.

=================== ========================================== ==========================================
item                base                                       ECO
=================== ========================================== ==========================================
``sem_*`` pins      north edge, near the north-east corner     east edge, near the north-east corner
write-port budget   40% (constrained at 50%)                   50%
semaphore budget    40%                                        45%
=================== ========================================== ==========================================

The ECO revision keeps the clock tree, the macros, the partition outlines and placements, and the
power grid of the base. It adds or removes no flop and changes at most 4% of the cells of any
level. Its sign-off includes a proof of equivalence with the base RTL, with every register and
SRAM pin as a comparison point, so the two revisions behave identically at the ports.
