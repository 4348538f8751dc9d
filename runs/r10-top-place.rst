Top placed on the wider slice
=============================

The top's netlist of commit f41a743 (33,805 cells at synthesis, 10,112 flops, 47 clock gates)
was placed with the placed abstract of the re-synthesized slice and the routed views of the
region table. Timing is at the slow corner with ideal clocks, 5% OCV and the SDC's
uncertainty, so paths into the slices rest on their placed views.

Floorplan
---------

The slice grew from 442.80 to 463.10 um wide (73.44 um high). The die is still set by the
region table's height with a 12 um strip above and below it (528.93 x 352.62 um, 3:2), so
the three vertical strips now share 11.40 um in place of 31.70 um. The old rule, a 12 um west
strip and the rest split between the middle and east strips, no longer fits.

The region table has no pins on its east edge, so it now stands against the core's east edge
(0.38 um to the core, 1.46 um to the die). The middle strip keeps 4.32 um for the arbiter and
the west strip takes the rest on the partitions' 0.432 um grid. The FIFO that no longer fits
in the west strip goes to the mouths of the north strip and the three channels, each 90 um
long, which end past the slices' beat pins.

==============  ======  ======
strip           r08e    r10
==============  ======  ======
west            11.66   5.62
middle          9.94    4.32
east            10.10   1.46
south, north    11.71   11.71
channels 1-3    11.81   11.81
==============  ======  ======

The floorplan check passed all 18 items on the stitched database, and the target check
passed the channels (widest 11.90 um, south of the region table) and the 3:2 outline. The
bump feed points written from the new grid are the same as those in the sign-off
configuration.

Placement
---------

Legalization passed. Global placement left 3,613 cells on the blockages (2,297 in the trial
of f41a743 on the old outline), because the narrow west strip pushes the FIFO around it.

====================================  ========  ==========  ======  =========  ======
run                                   WNS ps    TNS ps      cells   area um2   SLVT %
====================================  ========  ==========  ======  =========  ======
r08e, old RTL and outline             -90.0     -127.8      35,242  6,367.0    11.9
f41a743 trial, old outline            -14.3     -88.0       --      --         --
r10a, old slice timing, new outline   -143.7    -10,912.1   --      --         --
r10b, new slice abstract              -122.2    -4,365.1    36,515  6,402.1    6.5
====================================  ========  ==========  ======  =========  ======

In run r10b setup repair took the worst slack from -881.4 to -122.2 ps, with 649 cells
resized and 65 buffers added. 134 endpoints fail. Hold is -7.7 ps with ideal clocks. The
worst paths, from ``reports/place_paths.txt``::

    -122.2 u_ingress.held_packet[23]_reg/QN   reply_address[15]_reg/D          2   2
     -66.8 u_ingress.pin_beat[132]_reg/QN     u_ingress.entry[775]_reg/D       5   1
     -60.9 u_ingress.held_packet[78]_reg/QN   base_value[6]_reg/D              2   1
     -60.1 u_write_port0.u_data.tail_valid_reg/QN  wr0_wstrb[3]_reg/D         14   4
     -56.7 u_ingress.rst_n_reg/QN             u_ingress.head_select[19]_reg/D  7   2
     -54.9 u_ingress.read_pointer[2]_reg/QN   u_ingress.return_count[2]_reg/D 13  10

* ``held_packet`` to ``reply_address`` and ``base_value``. The captured head crosses the die
  to the configuration registers unbuffered. ``held_packet[23]`` drives 89 fF and the NOR2
  ahead of ``reply_address[15]`` reaches the register with a 498 ps slew. Repair left it.
* ``pin_beat`` to the FIFO entries. Each input flop feeds the eight entries of its bit,
  which now lie in the west strip and up to four mouths.
* ``tail_valid`` to ``wr0_wstrb`` and the top bits of ``wr0_wdata`` (-60.1 ps, 14 stages, 10
  of them buffers). The write-out band of the wider slice spreads the port pins further.

Strip fill
----------

From ``reports/place_strips.txt`` (cell area includes taps):

==============  =================  ========  =========  ======
strip           width x height um  rows um2  cells um2  fill %
==============  =================  ========  =========  ======
west            5.62 x 352.62      1,278.3   812.6      63.6
south           467.42 x 11.71     4,420.1   1,276.1    28.9
north           467.42 x 11.72     4,419.9   580.7      13.1
middle          4.32 x 329.18      775.4     206.8      26.7
east            1.46 x 352.62      7.2       2.1        28.6
south of table  54.43 x 11.90      529.1     9.6        1.8
north of table  54.43 x 11.86      514.4     95.9       18.6
channel 1       463.10 x 11.81     4,376.3   981.3      22.4
channel 2       463.10 x 11.81     4,251.3   1,104.5    26.0
channel 3       463.10 x 11.81     4,376.3   1,332.4    30.4
==============  =================  ========  =========  ======

Scan and checks
---------------

The chains were stitched against the slice's new chain report (16 chains of 5,112 to 5,113
flops through the top, the lockup latches and all five partitions) and the shift
simulation passed: 16 of 16 chains, 10,426 cycles. ``signoff run --early`` on the stitched
database passed lock, placement (taps), exceptions, constrained and sdc. The slices have no
views under ``views`` yet, so their paths were not judged there. The flow checks fail on 65
unconstrained endpoints: the 64 lockup latches ahead of the slices 1 to 3 and the region
table, whose views have no arc on ``scan_out``, and ``u_reset.u_sync.first_stage_reg/D``.
The reset registers are now kept apart (17 of them, with the two synchronizer stages).

Clock tree
----------

The tree stage was started at 19:57 on the slice's views from its clock tree database
(clock pin latency 691 to 775 ps at SS). It was still in the electrical repair of the scan
nets after 33 minutes (40,771 nets left, none repaired) and was stopped at 20:30, so no tree
figure exists. That repair needs a look before the next attempt.

Not run: the top's clock tree, hold repair, global and detailed routing, the fast corner and
the GDS. The stages were run by script, not by make, so the top's stamps are stale.
