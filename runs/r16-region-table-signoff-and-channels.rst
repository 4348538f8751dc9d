Region table sign-off, the slice's reroute and the top's channels
=================================================================

Run r16 signs off the region table, places and routes the slice again to clear its router
violations, and changes the top's floorplan and global routing for the channel overflow of
r15b. The slice's route did not finish (see below), so the slice and the top keep the layouts
of r13g and r15b.

Region table (r16a)
-------------------

The four items of r13a were all local to the partition:

* The stitcher cuts the flops into one strip a chain across the edge that holds the scan pins.
  From the south edge each strip was a column about 1 um wide running the whole height of
  the logic, so chain ends stood up to 330 um from their pins. The scan pins now stand on
  the west edge at the heights of their strips.
* A memory's ``read_data[0]`` pin lies 48 nm above its lower edge, and its wire broke M4
  spacing to the memory stacked flush below. The memories now stand 0.48 um apart.
* Detailed routes came out up to 3% slower than the global routes that the last repair saw.
  The flow now repairs slew to 280 ps (``repair_slew_limit_ps``); sign-off keeps 320 ps.

========================== ================= =================
figure                     r13a              r16a
========================== ================= =================
setup at SS                -11.2 ps          +2.45 ps
output setup at SS         -76.2 ps          +12.9 ps
hold                       -2.3 ps           +11.0 ps
worst slew at SS           330.5 ps          289 ps
router violations          6                 0
scan wire a chain          480 to 735 um     41 to 145 um
whole sign-off run         OPEN, 24 passed   PASS, 27 passed
========================== ================= =================

``make shift-rpe_region_table`` shifts all 16 chains. The setup margin is thin (+2.45 ps, on a
chain head 11.9 um from its ``scan_in`` pin), and the pin heights follow the flop spread of
r13a, so a large change in the table's placement needs them set again.

Slice (r16, not finished)
-------------------------

In r13g, 7,295 of the 7,564 router violations lay in one window over the write-combining
tag table (x 355 to 410 um, y 15 to 45 um), where cells covered 70.5% of the area after the
tree (48.9% over the free core). The placement density went from 0.62 to 0.55 and the
detailed route from 6 to 20 passes.

* Placement: -547.5 ps (TNS -60.7 ns) against -522.9 ps (-90.3 ns) in r13b. The tag table
  kept its window at 49.5% before the tree, and the tree and hold repair took it back to about
  70%. The window holds 1,243 hold buffers, and 518 of the 638 endpoints behind them are scan
  inputs, on links between flops of different clock gates.
* After the tree: -397.0 ps, 9,743 hold buffers (6,751 in r13d).
* Global route: overflow 2,454 (257 in r13d). The overflow moved from the tag table to the
  macro row at x 210 to 235 um, over the last write-combining memories. There the bitmap
  memory's inputs (``u_bitmap.row_new``) and the write-combining read data run east over the
  memories on M6, because the bitmap faces west while its logic lies east of it.
* Detailed route, passes 0 to 12: 73,138, 23,235, 22,112, 4,493, 2,571, 1,748, 1,435, 1,167,
  1,046, 940, 762, 606 and 443 violations (r13g: 7,564 after its sixth pass). In pass 10, 336
  of the 762 lay over the memories at x 225 to 250 um and about 360 over the tag table.

In the 13th pass, after 2 h 50 min, the machine's memory ran out and the kernel stopped the
router (30 GB), because ``make ci`` had been started beside it and its synthesis took 16 GB.
No routed database was written. The slice's build keeps the r13g layout and views.

The overflow over the macro row came from the bitmap memory: it faced west, while its logic
lies east of it, so the hold buffers of its inputs stood in the channels west of the last
write-combining memories and its inputs crossed those memories on M6. A scratch trial with the
bitmap facing east (r16i, four threads) overflowed by 176 in global routing, against 2,454:

============================ =============== ===============
figure                       r16             r16i
============================ =============== ===============
placement, SS                -547.5 ps       -620.3 ps
setup after the tree, SS     -397.0 ps       -333.7 ps (func)
hold buffers after the tree  9,743           13,534
global-route overflow        2,454           176
setup on global routes, SS   -679.8 ps       -629.6 ps
============================ =============== ===============

The bitmap now faces east (6940f03), and the slice was taken again to global routing in the
project's build; the shift mode's 3,895 hold buffers in r16i (1,202 in r16) were not
explained.

Top channels (r16b to r16e)
---------------------------

Two causes explain most of r15b's overflow, measured with CUGR on r15b's own tree in a
scratch build (r16b):

* CUGR routes no wire on the lowest layer that it is given. With M2 at the bottom the top's
  channels went without M2 (1 to 3% used) and the horizontal routes piled onto M4 and M6.
  Given M1 as well, at no capacity, M2 carries wires and the wire overflow falls from 374,138
  to 95,611. Detailed routing keeps to M2-M7; a detailed route started on such guides read
  them without a warning.
* Flat synthesis names the write ports' gates ``_N_``, so the write ports' group held only
  their flops, and 6,714 gates sat in the channel above the south strip. Each path from flop
  to flop then crossed the lowest slice twice on M7. With those gates moved to the south strip
  as well, the wire overflow is 32,097.

``global_route.tcl`` now gives CUGR the layer below ``min_routing_layer``, and the top's
floorplan adds to the write ports' group every gate with most of its loads in the group or in
the port registers at the south pins (7,210 gates). Trial placements in scratch builds:

============ =========================================== ========= ======== ===========
run          floorplan                                   WNS, ps   TNS, ns  CUGR wire
                                                                            overflow on
                                                                            placement
============ =========================================== ========= ======== ===========
r16c         write ports' fan-in in their group          -224.8    -3.20    7,873
r16d         and the decoder's sequencer with its        -263.1    -54.17   8,579
             whole fan-in in channel2
r16e         r16c, the packet copy in the north strip,   -164.1    -1.19    6,578
             operands at its east end, the sequencer
             and its gates toward the FIFO in channel2
============ =========================================== ========= ======== ===========

In r16c the worst path ran from ``u_config.state[0]_reg``, which global placement put beside
the region table, to ``rx_credit_reg`` in the west strip (17 levels, -83.8 ps in r15b). r16e
keeps the sequencer by the FIFO's mouth and the copy's 136 bits along the north strip;
channel2's fill falls from 19.3% to 16.4%. Its worst path is ``beat_valid[1]_reg`` to
``u_config.state[1]_reg`` (11 levels), out to the decoder's compare logic by the table and
back. r16e's floorplan is committed (817f7c1). The CUGR figures on a placement without a tree
are not comparable with r15b's after the tree; no detailed route or timing was run on them.

The floorplan of r16e was then taken through the tree to global routing in a scratch build
(r16h), with r15c's tree settings and the slice's r13g views:

======================================= ==================== ====================
figure                                  r15b                 r16h
======================================= ==================== ====================
hold buffers after the tree             5,507                6,090
setup after the tree, SS                -582.9 ps            -660.6 ps
CUGR wire overflow                      376,051              35,746
wire length of the global routes        2,438 mm             2,181 mm
horizontal use over capacity, south     0.86                 0.76
strip, channel3, channel2, channel1     0.96, 0.81, 0.56     0.75, 0.64, 0.59
vertical use over capacity, west strip  0.87                 0.86
setup on the global routes, SS          -6,825.8 ps          -17,209.3 ps
======================================= ==================== ====================

Setup after the tree is set by ``u_slice0/beat_hold`` into the clock-gate enables of steering
and ingress (11 to 14 levels). Setup on the global routes is set by a few short nets in full
spots of the south strip whose guides detour: ``net161`` joins two cells 25 um apart and got
1,190 um of guides (13 um in r15b). Why CUGR detours so far there was not found. The south
strip now holds the write ports' gates, and its horizontal overflow (10,729 by the guides'
own count) is the largest after channel2's.

Not run
-------

The slice has no new routed layout, the top was not built from the new floorplan in the
project's build, and no sign-off run of either was made in r16.
