Region table: first synthesis and placement
===========================================

The region table RTL of commit ebc29d6 was synthesized and placed at the slow corner with
the partition's functional constraints, 5% OCV and 10% on the memories.

First synthesis
---------------

The partition came out far smaller than the plan's estimate of about 19,000 cells.

============================  ========
figure                        value
============================  ========
cells                         3,191
logic cells (no buffers/ties)  2,900
flops                         455
clock gates                   7
cell area before scan         223 um2
memories                      8, 8,427 um2
============================  ========

The memories dominate the area, so the planned first cut of 82 x 292 um would sit at 39%.
The check of the floorplan targets reported it::

    FAIL  utilization 52% +-5   38.9% (cells, taps and macros over 82.1 x 282.4 um core)

We keep the height, since the top stacks the region table beside the four slices, and let
the width follow from the area. The height is four slice outlines of 66.42 um and three
12 um channels (core 299.7 um), and the width came out at 56.8 um, enough for the two
memory columns, their channels and a 17 um logic strip on the west side.

Placement
---------

Four things changed between the runs, each for a cause read in the reports.

* With a buffer on every port, the reset took 44 ps of the 182 ps that a partition input
  has inside, and every reset path failed (``rst_n`` to ``lookup_page_enable[1]_reg``,
  -57.8 ps, five stages). Inputs now go straight to their flops.
* The mapper used SLVT for 44% of the cells, over the 32% allowed, although the partition
  had slack to spare. SLVT is now left out of the mapping for this level.
* ``ready_reg`` to ``ready`` failed by 50.7 ps, 82 ps of it in the BUFx2 output buffer
  driving the 10 fF port load. Output buffers are now BUFx4f.
* The core was resized as above.

======  =========================  ========  ========  =======  ======  =====
run     change                     WNS ps    TNS ps    util %   SLVT %  cells
======  =========================  ========  ========  =======  ======  =====
a       82 x 282 um, port buffers  -57.8     -1,265    39.0     19.0    3,627
b       no input buffers           +5.2      0         38.9     34.7    3,440
c       56.8 x 299.7 um            -48.1     -48.1     52.8     35.3    3,385
d       no SLVT in mapping         -50.7     -51.8     52.9     0.0     3,449
e       BUFx4f output buffers      -40.7     -520      52.9     0.0     3,449
======  =========================  ========  ========  =======  ======  =====

The worst path of run e is internal::

    -40.7 page_read_lane[0]_reg/QN   cfg_rdata[25]_reg/D   10 stages, 7 of them logic

It runs from the page-list lane select through the 4-to-1 read mux of the page-list banks
into the configuration read register near the north end of the west edge, 150 um from the
southern banks. Hold at the slow corner with ideal clocks is -7.2 ps, which clock tree
synthesis and hold repair will settle. Global routing, congestion and the fast corner were
not run.
