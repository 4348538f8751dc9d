The top's ingress and write-port pins: five floorplan trials
============================================================

Run r20 looks for the cause of the top's global-route overflow (34,662 in r18e, carried into
r19e) and tries five changes of the top's floorplan, each taken from a scratch worktree
through placement, scan, the tree and global routing (``flow/lib/floorplan.tcl`` to
``flow/lib/global_route.tcl`` run by hand, seven or eight threads) on the r18a and r18b views.
No trial was routed in detail. The flat timing of r19e's layout ran as well
(``runs/r19-flat-timing.txt``).

What fills the west strip (r19e)
--------------------------------

``scripts/guide_demand.tcl`` on build/rpe_top/5_1_grt.odb put the west strip's M3 guides at
93% of its tracks, and 65 bins of M3 over 100%, most in the strip's column at x 5.4 um
between y 97 and 172 um. A probe that sums each net's guide length inside the strip
(x 0 to 11.66 um) by the kind of its driver gave:

================================ ====== ========= ========= =========
driver                           nets   M3 (um)   M5 (um)   M7 (um)
================================ ====== ========= ========= =========
ingress FIFO and pin flops       3,711  25,980    9,606     4,966
hold cells                       2,462  25,562    15,641    12,026
other gates (FIFO head mux)      6,083  23,001    8,248     3,012
spine flops (``beat_*``)         419    12,945    9,753     6,893
repair buffers (``wire*``)       246    12,276    14,471    11,300
================================ ====== ========= ========= =========

Two things show in the nets. Each bit's eight entries sit together (a median spread of
6 um), but a median 38 um from the bit's pin flop and up to 185 um (p90 125 um), so the
wire from the pin flop to the entries runs upright in the strip. And the spine's wires to the
four slices, with their hold cells and long-wire buffers, run upright in the strip on M3 and
M5 rather than on M7 over the slices: a hold cell on ``beat_data[38]`` feeds three slices'
pins from x 10.0 um. The hold cells on the spine come from the slices' clocks, which reach
their registers 1,262 to 1,715 ps after the port at SS against the top's 603 ps and more
(flat clock tree of r19e).

Trials
------

Each trial changes only ``flow/rpe_top/floorplan.tcl``; the synthesized netlist, the views and
every other script are those of commit 9aa2989. Figures at SS; the overflow is CUGR's total
wire overflow, and the strips' figures are ``scripts/guide_demand.tcl``'s guide demand over
tracks, without adjustments.

- r20a: the ingress pins in four groups of 161 on the west edge, each 24 um long and centred
  on a strip that holds a slice's beat pins (the north strip and the three channels), in
  place of two rows along the whole edge.
- r20b: as r20a, with each group's FIFO entries and spine flops held by a region to the west
  strip beside the group (18 um up and down) and the mouth of the group's strip (90 um), the
  head mux's gates joined to it, and the bits that the decoder copies in the north group.
- r20c: as r20b, with the regions in the mouths only, the mouths 150 um long, and the write
  ports' unsourced pins as in r20e.
- r20d: r19e's pins, with the spine flops held in boxes 8 um wide over their slices' beat
  pins, in the beat strip nearest to the pin of their bit, and the write ports' pins as in
  r20e.
- r20e: r19e's floorplan, with the write ports' 76 pins that no slice pin feeds (valids,
  readies, responses and constant fields) in a row four M5 tracks apart west of ``wo_grant``,
  in place of packed under it with the address pins.
- r20f: r20e's tree routed again with M3 at 0.5 and M5 at 0.35 in place of 0.2 and 0.15
  (``set_global_routing_layer_adjustment``). The same trial with both layers at 0.5 in
  region adjustments over the west and middle strips only gave r20e's routes exactly (30,674):
  CUGR does not read region adjustments.

====== ========== ========== ====== ========== ========== ============== ==============
trial  placed WNS tree WNS   hold   overflow   WNS on the west strip   bins over 100%
                                    (CUGR)     global     M3 / M5 / M7   M2 / M3 / M4
                                               routes
====== ========== ========== ====== ========== ========== ============== ==============
r19e   -146.6 ps  -328.7 ps  5,747  34,662     -11,515.0  93 / 73 / 63   18 / 65 / 71
r20a   -286.9     -294.8     4,977  75,409     -17,162.3  85 / 67 / 56   45 / 67 / 104
r20b   -238.9     -327.0     5,383  107,731    -14,665.3  90 / 69 / 55   74 / 97 / 113
r20c   -228.3     -521.8     4,488  127,901    -23,207.8  92 / 69 / 55   71 / 106 / 108
r20d   -142.3     -236.6     5,344  44,302     -8,822.7   92 / 73 / 63   22 / 67 / 71
r20e   -142.3     -214.7     5,742  30,674     -8,890.2   92 / 72 / 62   11 / 56 / 58
r20f   (r20e)     (r20e)     5,742  44,415     -4,951.6   66 / 59 / 65   11 / 5 / 98
r20h   (r20e)     (r20e)     5,742  58,418     -7,448.0   66 / 60 / 66   22 / 6 / 14
====== ========== ========== ====== ========== ========== ============== ==============

r20h is r20f with M4 at 0.3 in place of 0.15. r19e's placement and tree are r18e's. The
overflow of r20f and r20h counts against the smaller capacity
that its adjustments leave, so it does not compare with the others; the guide demand does,
since it counts every track.

What the trials show
--------------------

Grouping the ingress pins makes the FIFO denser, not shorter. In r20a the entries stayed a
median 37 um from their pin flops (the placer still spread them), and the groups' mouths
became the hottest bins. In r20b and r20c the regions held the FIFO bits of a group
together, and its wires then crowded the few microns between the west strip and the mouth:
bins there came to two to seven times their M2 and M3 tracks, and CUGR ran 15,576 (r20b) and
19,739 um (r20c) of M2 and M3 guides over the slices, where those layers are blocked (1,458 um
in r19e). In r20c the mouths
could not hold the groups at the placement density, and legalization left 1,583 of the
5,144 entries in the west strip. By our estimate the FIFO needs about 3,500 um2 with its pin
flops and head mux (about 18 gates a bit were joined to each group), and only the whole west
strip with the mouths holds it at a density that routes.

Holding the spine flops over their beat pins (r20d) did not move the spine's wires out of the
west strip: the spine nets' M3 guides there rose from 15,229 to 19,477 um, and bins at the
spine boxes' columns came to 146% of their M2 tracks. With a beat pin 17 um east of the
strip (``beat_data[38]``), CUGR still took the wire down the strip on M3 and across on M4
rather than straight over the slices on M7. Only holding back M3 and M5 as a whole (r20f)
moved them: the west strip's M3 fell to 66% of its tracks and the middle strip's to 46%,
M3 bins over 100% from 56 to 5, and setup on the global routes gained 3.9 ns. The hot bins
left are M4 in the south strip (x 81 to 92 um and 313 to 329 um) and at channel2's mouth,
and the hold cells on the spine remain. Holding back M4 as well (r20h) cleared most M4 bins
(98 to 14) but doubled the M2 bins and cost 2.5 ns of setup on the global routes, so M4
stays at 0.15.

The write-port pins (r20e) gain little alone (overflow 30,674 against 34,662, setup on the
global routes -8,890.2 against -11,515.0 ps) and are kept. Commit 214fb3b takes r20e's pin
row and r20f's adjustments into the flow. ``make grt-rpe_top`` then built the top again from
its floorplan at eight threads (r20g, 47 min, 2.7 GB at most) and gave r20e's placement and
tree and r20f's global routes exactly: placed -142.3 ps, -214.7 ps after the tree with 5,742
hold cells, overflow 44,415 and -4,951.6 ps and -2,063.1 ps of hold on the global routes.
The thread count changed from seven to eight between them without changing a figure.

Other findings
--------------

- The slice's failing endpoints (r18b sign-off, 4,959 at SS) start mostly at the stall
  decode's flops: ``s4_full_reg``, ``s4_wait_reg`` and ``s4_valid_reg`` reach clock-gate
  enables across the slice (the worst, -655.2 ps, is ``u_tcache.u_miss_gate``'s enable,
  driven from x 49.6 um to the gate at x 452.6 um beside the miss pins). The rotator's
  S2 to S3 stage fails on 498 endpoints by up to 286 ps. Both need RTL work at closure.
- The slice's registers are clocked about 700 ps after its clock pin at SS, behind a chain of
  eleven delay buffers that balances the ungated registers with the gated branches (the tree
  builder puts the 229 clock gates on its macro tree). The top's registers reach 603 ps and
  more, so every path from the top into a slice needs hold cells.
- The flow's final summary counts filler cells in its SLVT share (``slvt_pct`` 70.6% in the
  slice's ``final_summary.txt``), while ``scripts/check_targets.py`` counts standard cells only
  (10.8%). The target's figure is the check's; the summary's field is wrong at the final
  stage and is left until ``flow/lib/report.tcl`` changes with a full rebuild.

Not run: detailed routing of any trial, and a sign-off run of any level in this session.
