First full pass of the slice and the top
========================================

This pass rebuilt every level from the committed files on a new machine and took the slice and
the top through their clock trees and routing to GDS. The region table came out identical to run
r07g, down to the last picosecond, and its whole sign-off run is again OPEN only on items in the
pending list (run r11e). The slice and the top were built from the RTL of 0496199. The RTL was
frozen afterwards at 12c6d06, with the slice's reset copies as its last change (run r11f).

Slice outline and placement
---------------------------

The slice's width followed from its synthesized area, and 0.6% more area than in run r10b made
the slice 465.9 um wide, which left the top's west strip at 3.0 um, under its 4.32 um minimum.
The slice core is now fixed at 460.94 x 71.28 um (die 463.10 x 73.44 um), the outline that the
top was floorplanned for, at 54.3% utilization.

A trial global route of the placed slice (signal nets only, before stitching) overflowed by
40,480 with M2 and M4 at 73% of their capacity, most of it between x = 325 and 400 um over the
write-combining tag table. Routability-driven placement brought the placer's own congestion
figure from 1.36 to 1.30 and the placed WNS from -510.3 to -474.1 ps (TNS -77.6 to -48.2 ns),
but could not reach its target at the planned density.

Slice clock tree
----------------

Clusters of 20 sinks within 40 um, with level balancing, gave the register clocks a spread of
482 to 638 ps at SS (1% to 99% of 18,253 clock pins, from ``4_1_tree.odb``). The memories
arrive at 626 to 717 ps, 50 to 150 ps after their registers, since each is fed beside a net one
level above the leaves and then carries 54 to 115 um of wire. Hold repair reached its cap of 12%
in both passes (20,743 buffers) and left -93.4 ps at FF. Of the buffers, 11,329 drive further
hold buffers and 4,336 end on scan inputs, where chains stitched by location join registers of
different gated branches, and 841 end on memory inputs.

=========================== ============ ============ ==========
figure at SS                placement    clock tree   global route
=========================== ============ ============ ==========
WNS                         -474.1 ps    -405.7 ps    -765.3 ps
TNS                         -48.2 ns     -68.4 ns     -343.6 ns
hold (FF)                   -4.7 ps      -93.4 ps     -333.7 ps
cells                       71,383       96,978       96,978
utilization                 54.3%        61.9%        61.9%
=========================== ============ ============ ==========

The worst paths after the tree run from ``wo_grant`` into the write-out queue's clock-gate
enables (-394.6 ps), from the queue's count through the stall decode to the data memories'
read addresses and the stage gates (-204 ps), and from the reset register (-184 ps).

Slice routing
-------------

With the adjustments of the region table (0.45 on M2, 0.3 on M3, 0.25 above), the global router
had not cleared its overflow after 50 passes, then dropped the double-spacing rule of one clock
net after another and started its passes again. It was stopped after 70 minutes (run r11c).
With 0.25 on M2 and 0.15 above, the clock rules removed beforehand and ten passes, it ended with
an overflow of 5,022 (M4 2,705, M2 1,192, M6 1,026) and went on to detailed routing (run r11d).
The first detailed pass took 33 minutes, used 36 GB and left 105,721 violations. The second
removed violations at about 25 minutes a pass, so twelve passes would have taken five hours.
Detailed routing was therefore run again from the global routes with one pass.

Top clock tree
--------------

The top was placed at -33.9 ps (TNS -96.2 ps) on the new slice abstract and the routed region
table views (run r12a). Its clock tree stopped twice before this pass.

* Repair of the scan nets made no progress in 33 minutes (run r10d). A stack sample showed the
  resizer building a Steiner tree for the 10,000-pin scan enable after every buffer it added.
  The scan enable now gets a tree first: the pins are split at the median of the longer side
  until a group holds at most 32, and each group gets a buffer at its centre. That took 2
  seconds for 528 buffers in two levels, and the repair then finished in two minutes.
* With the partitions on the tree, the builder balanced the slices' insertion delay (405 to
  645 ps in their views) with 207 delay buffers and clocked the top's flops 0.98 to 1.59 ns
  after the source. Setup after hold repair was -567.7 ps (run r12b), most of it on
  ``pin_beat`` to the FIFO entries through 32 hold buffers. The partitions' clock pins are now
  taken off the tree and fed after it by buffers of their own, the slices from the root and the
  region table two levels above the leaves, as the slice feeds its memories. The top's flops
  then arrive at 0.59 to 0.70 ns (10% to 90%) and the slices' pins at 212 to 305 ps.

============================ ================ ================ ================
top clock tree               r12b             r12c             r12d
============================ ================ ================ ================
partition clocks             on the tree      fed after it     fed after it
hold cap, margin             30%, 15 ps       30%, 15 ps       12%, 0 ps
setup after the func pass    -567.7 ps        -201.3 ps        -198.4 ps
hold after the func pass     -403.1 ps        -256.9 ps        -305.4 ps
hold buffers                 15,041           14,857           5,943 + 6,658
shift pass                   not run          DPL-0036         passed
============================ ================ ================ ================

The shift pass of r12c failed legalization in the west strip (1,278 um2 of rows, 63.6% full
after placement), where the FIFO's input flops and their hold buffers stand. The remaining hold
misses are mostly scan links between FIFO entries of different clock gates.

The second detailed pass ended with 55,206 violations (run r11g). Extraction read -695.0 ps
of setup at SS and -321.7 ps of hold at FF (run r11h). The GDS holds every signal via of the
DEF, and the routed views were written one corner to a session.

Top routing
-----------

Global routing of the top with the region table's adjustments was still in its passes after
half an hour. With 0.3 on M2, 0.2 on M3, 0.15 above and ten passes it carried its overflow
into detailed routing, mostly in the west strip, the channels' mouths and the south strip
(run r12e). Repair on the global routes then stalled: a stack sample showed the resizer
recomputing the congested nets' routes after every buffer. It was stopped, and detailed
routing started from the saved global routes without that repair.

Two detailed-routing sessions ran out of memory beside the slice's (36 to 40 GB at eight
threads). A third, at seven threads beside the slice's sign-off run, grew to 32 GB in half an
hour without reporting a tenth of its first pass, and was killed for memory as well. The top therefore has no GDS, no routed
netlist and no sign-off run from this pass, and the flat timing and the clock scripts across
the hierarchy, which need the top's extracted netlist, did not run on routed data.

What the pass shows
-------------------

* The strips and channels of the top cannot hold the top's logic with its hold buffers: the
  west strip was 63.6% full after placement and failed legalization once hold repair had
  added its buffers. The FIFO and the hold buffers on scan links between its entries need
  room, or a floorplan that puts the FIFO elsewhere.
* The slice cannot be routed at its planned density. Its 61.9% after the clock tree includes
  20,743 hold buffers, most of them on scan links between registers of different gated
  branches and on memory inputs, where the memories are clocked 50 to 150 ps late.
* Stitching chains by location without regard to the clock tree costs thousands of hold
  buffers at every level. Chains ordered within each clock gate's registers, and memories
  clocked with their registers, are the next changes to the flow.
