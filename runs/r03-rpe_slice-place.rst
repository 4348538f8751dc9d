Slice: first placements and the port registers
==============================================

The slice RTL was placed while it was still being written, so the runs below do not share
one netlist. Each was synthesized from the working copy of its time, swapped to scan flops,
floorplanned at 52% and placed with timing-driven global placement at the slow corner with
the partition's functional constraints.

First synthesis
---------------

=====================================  ===========
figure                                 value
=====================================  ===========
cells                                  76,006
logic cells (no buffers/ties)          70,156
flops                                  18,874
clock gates (all from the RTL)         224
cell area before scan                  10,545 um2
memories                               11, 5,640 um2
=====================================  ===========

That is three times the plan's 25,000 cells and 35% over its 14,000 flops. Most flops are in
the write-combining tags (4,480), the write-out queue body and side buffer (2,500), the input
skid (1,920), the rotator stages (2,100) and the tracker counters (576). At 52% and 64 um
high the core came out at 530 x 64 um.

Runs
----

======  ===========================================  ========  ==============  =========
run     change                                       WNS ps    place time      cells
======  ===========================================  ========  ==============  =========
r03a    first placement                              -511.8    935 s           82,954
r03b    later RTL                                    -579.5    866 s           80,538
r03c    port registers in regions during placement   --        stopped         --
r03d    the same, smaller placement step             --        stopped         --
r03e    regions dropped, port flops pulled after     -1,539.9  976 s           --
r03f    inverters and buffers pulled with the flops  -942.2    771 s           --
r05a    RTL c9bfe81, core 71 um high                 -545.3    563 s           65,830
======  ===========================================  ========  ==============  =========

* r03b placed the memory row in the wrong order. The script told the translation cache
  from the bitmap by matching a name pattern against object handles instead of instance
  names, so the cache went to the east end of the row, away from S0 and S1. Fixed before
  r03c.
* In r03b the write-out flops sat up to 200 um from their pins (``wo_line[0]_reg`` to
  ``wo_line[0]``, -210.4 ps in five stages). The floorplan now finds every port register by
  tracing each port through buffers and inverters to a flop, and holds it near its pin.
* Global placement with those groups as regions diverged (r03c)::

      [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing
      relative to minimum, and the HPWL has significantly worsened.

  With a smaller step (r03d) it needed 1,377 iterations to reach 29% overflow, and its
  electrical repair then ran for 20 minutes without progress, so it was stopped. The regions
  are now taken out before global placement and their members are moved into their boxes
  after it.
* r03e moved only the flops. Their inverters and the buffers that the timing-driven repair
  had kept stayed on the old route, and ``miss_region[14]_reg`` drove 80 fF::

      1   80.2  933.9  340.7  340.7 ^ miss_region[14]_reg/QN (SDFHx1_ASAP7_75t_L)

  r03f moved the chain between flop and pin as well, and global placement no longer keeps
  the repair's buffers, since they would lie on the route from before the move.
* In r03f the flops that drive a port and logic inside the slice (``wo_count``) were moved
  to the pin and dragged the queue-full decode with them (``wo_count[0]_reg`` to
  ``wo_strb[43]_reg``, -985 ps). An output flop is now held near its pin only when it
  drives the pin alone.
* One timing-driven reweight (at 30% overflow) in place of two took global placement from
  about 800 s to about 410 s.

The paths that remain need RTL work. They are listed in run r06 with their stages. Global
routing, congestion and the fast corner were not run.
