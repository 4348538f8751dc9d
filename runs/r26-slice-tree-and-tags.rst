The slice's clock tree, its tag rows and its supply pins
========================================================

Run r26 builds the slice's clock tree without the builder's delay chain, spreads the
write-combining tag rows, and checks the slice's supply pins. Trials r26a and r26c built the
tree stage in scratch folders from r18b's stitched database with the stage's own scripts at
six and two threads, and r26c's global route as well. Trial r26b laid out the tag rows in a
box and was stopped in global placement. Run r26d is ``make scan-rpe_slice`` and then
``make grt-rpe_slice``, both at ``THREADS=6``, from placement on. Trial r26e repeated r26d's
tree stage in a scratch folder with one setting changed. Clock figures
below were read on each stage's database with placement estimates (SS and TT, each corner in
a session of its own), and the window is the tag table's, x 355 to 410 um and y 15 to 45 um,
with cell area over its 1,650 um2 and taps left out.

The tree without a delay chain (r26a, r26c)
-------------------------------------------

The builder put the 229 clock gates on a macro tree of their own and balanced it against the
2,017 ungated registers with 102 delay buffers, eleven ahead of the ungated registers. Built
with ``-no_insertion_delay`` (``cts_insertion_delay 0``), the gates are sinks of the register
tree and no delay buffer is inserted. In r26a the registers then arrived at 286.2 to
623.3 ps at SS (median 458.4 ps), the ungated ones at a median of 302.5 ps. A probe of the tree
alone put the gate's own tree at 60 to 170 ps after its clock pin, 87 ps for a tag row and
172 ps for ``u_wcbuf.u_s5_gate``.

Trial r26a moved each gate to the centre of its registers, levelled the gates to the ungated
registers' median (229 gates moved up 267 buffers) and split every clock net with a register
pin over 55 ps of slew into groups of at most 30 um. Levelling hung many gates on a few nets
nearer the root: 124 tag-row gates on ``clkbuf_4_10_0_clk`` (205 fF, 248 ps of slew) and 43
bitmap gates on ``clkbuf_4_7_0_clk``, whose far gates saw their clock at 500 ps. The gated
registers stayed near 440 ps while the ungated ones stood at 270 ps, and hold repair stopped
with -230.7 ps left at FF and 7,254 hold cells. Its session then stopped at its last report,
because the script was edited while it ran, so its shift pass was not run.

Trial r26c splits the clock gates' pins too, and then delays each leaf of ungated registers
by one buffer a round while it arrives more than 30 ps ahead of the gated registers' median
(106, 88, 82 and 66 leaves in four rounds, toward 404.7 ps). The port registers' step then
found them at 392.6 to 469.3 ps and left them at 448.6 to 468.8 ps (1st to 99th percentile).

=============================== ================= ================= =================
figure after the tree's stage   r18b              r26a              r26c
=============================== ================= ================= =================
delay buffers                   91                0                 0
registers at SS (min / median   492.2 / 593.5 /   270.7 / 448.6 /   323.2 / 435.5 /
/ max)                          685.8 ps          603.1 ps          557.8 ps
registers at TT (min / median   381.0 / 449.9 /   199.3 / 335.2 /   240.2 / 329.1 /
/ max)                          528.2 ps          503.3 ps          428.4 ps
port registers, worst from      74.8 ps, 406 over 72.8 ps, 17 over  27.6 ps, none over
their mean at SS                45.5 ps           45.5 ps           45.5 ps
clock-pin slew at TT            177.2 ps, 119     49.2 ps, none     64.7 ps, 3 over
                                over 60 ps        over 60 ps        60 ps
setup at SS, TNS                -331.0 ps,        -353.0 ps,        -291.7 ps,
                                -77.2 ns          -209.6 ns (main   -63.0 ns
                                                  mode)
hold at SS, FF                  -128.5, -84.9 ps  -192.2, -230.7 ps -88.2, -69.0 ps
hold cells                      5,463             7,254             4,549
window's cells after the tree   71.1%             74.3%             70.9%
=============================== ================= ================= =================

r18b's clock figures were read on its own ``4_cts.odb``, its timing is its stage's summary.
Three tag-row pins ended at 64.7 ps at TT after hold repair and legalization in r26c, so r26d
ran with a slow-pin limit of 45 ps.

The plan of about 300 ps at SS is not met: the gated registers stay near 435 ps, because a
gate's saving is counted on the tree before it moves and the nets nearer the root then carry
the moved gates' wires. The gates whose registers spread over the slice, ``u_wcbuf.u_s5_gate``
(665 registers) and the write-out queue's gates (624 each), take 150 to 170 ps in their own
trees and would need copies of the gate among parts of their registers.

The tag rows (r26b, r26d)
-------------------------

The 5,248 tag, owner and valid flops of the 128 rows cover 1,913 um2. Beside the register
files there is no such room: the lower 20 um under them holds the write-out pins' port
registers, and cells cover 35 to 50% of the band above them in r18b's placement.

Trial r26b laid the rows out before global placement, row by row in 128 slots of a box at
x 320 to 435 um and y 1.08 to 44.28 um (39.2% of it), held FIRM under a soft blockage of the
box. The placer then kept the read multiplexers of all 128 rows outside the box: at its timing
reweight the wire length read 1,337,424 um against 896,352 um in r18b, and the routability
pass's congestion 1.68 against 1.22. It was stopped after 31 minutes.

Run r26d gives the rows SDFHx4 in place of SDFHx1 for global placement (1.674 against 1.35 um
wide, 459 um2 more in all) and their own cells back before repair and legalization, so that
the space stays among them. Its first try stopped on EST-0104 in repair, because the cells were
given back after the wire estimates; they are now given back before them. The placement's wire
length at the reweight read 892,331 um.

Its tree stage then ran with the slow-pin limit at 45 ps, which split 406 clock nets with
1,785 tree buffers (104 nets and 449 buffers at 55 ps in r26c), and delayed the ungated leaves
in four rounds toward 419.2 ps. From its log (``logs/4_cts.log`` and ``logs/5_1_grt.log``):

::

    [INFO FLW-0093] gate levelling: 228 gates moved up 268 buffers in all, 4 tree buffers removed
    [INFO FLW-0096] clock pin slew: 406 clock nets over 45 ps split, 1785 tree buffers added
    [INFO FLW-0097] ungated leaves, round 3: 71 padded toward 419.2 ps
    [INFO FLW-0065] port registers: 2652, median 440.1 ps, 379.5 to 502.8 ps before; 18 moved
      to leaves within 10 ps, 1207 in 80 groups fed by buffers of their own, 0 left
    Total          4076822       2077078           50.95%             6 /  4 / 100

=============================== ================= =================
figure                          r18b              r26d
=============================== ================= =================
setup after placement at SS     -620.3 ps,        -361.5 ps,
                                -106.5 ns         -24.6 ns
window's cells after placement  51.3%             49.1%
window's cells after the tree   71.1%             71.7%
registers at SS (min / median   492.2 / 593.5 /   341.0 / 443.3 /
/ max)                          685.8 ps          539.1 ps
port registers, worst from      74.8 ps, 406 over 67.6 ps, 898 over
their mean at SS                45.5 ps           45.5 ps
clock-pin slew at TT            177.2 ps          50.3 ps
setup after the tree at SS      -331.0 ps,        -412.8 ps,
                                -77.2 ns          -55.2 ns
hold at SS, FF                  -128.5, -84.9 ps  -82.9, -58.0 ps
hold cells                      5,463             5,145
cell area, utilization          13,595.0 um2,     14,018.9 um2,
                                58.5%             59.8%
setup on the global routes, SS  -723.2 ps,        -406.6 ps,
                                -260.7 ns         -123.2 ns
wire overflow, in the window    101, 21           100, 30
wire length                     1,410,101 um      1,404,224 um
=============================== ================= =================

From the global route's congestion report, the window's share is the overflow of the gcells
whose centres lie in it. Trial r26c's tree on r18b's placement left 106 in all and 17 in the
window, with -554.7 ps of setup and -308.0 ns of TNS on its global routes.

The rows' space did not reach the router. Read by kind, the window's cells after the tree are:

============================ ============ ============
kind (um2 in the window)     r18b         r26d
============================ ============ ============
flops                        498.3        456.4
logic, gates, repair buffers 497.1        479.4
hold cells                   75.2         49.8
tree buffers                 101.7        102.6
slow-pin buffers             none         94.9
============================ ============ ============

Placement left 85 um2 fewer flops, logic and hold cells in the window, and the slow-pin step
put 95 um2 of buffers there at the 45 ps limit. So the window holds cells over 71.7% of its
area after the tree, as before, and overflows by 30 in place of 21.

Placement itself gained 259 ps of setup and most of its TNS, more than the rows' space
explains; which paths moved was not read. After the tree the worst path is the input
``wo_grant`` into the enable of the write-out queue's count gate (-412.8 ps in the stage's
last session, -346.1 ps in its main-mode session), a gate that levelling clocks one buffer
earlier. The port registers came out at 421.2 to 537.3 ps (1st to 99th percentile) after their
step, and 898 of 2,652 lie more than 45.5 ps from their mean at SS, against none in r26c.

Trial r26e ran the tree stage on r26d's stitched database with the limit at 55 ps (149 nets
split with 630 buffers) in a scratch folder at two threads:

=============================== ================= =================
figure after the tree's stage   r26d (45 ps)      r26e (55 ps)
=============================== ================= =================
registers at SS (min / median   341.0 / 443.3 /   341.0 / 436.4 /
/ max)                          539.1 ps          551.6 ps
port registers over 45.5 ps     898               838
from their mean at SS
clock-pin slew at TT            50.3 ps           61.0 ps, 2 over 60
setup at SS, TNS                -412.8 ps,        -312.9 ps,
                                -55.2 ns          -56.6 ns
hold at SS, FF                  -82.9, -58.0 ps   -169.8, -111.6 ps
hold cells                      5,145             4,944
window's cells after the tree   71.7%             67.4%
=============================== ================= =================

r26e's tree was routed globally in its folder at six threads: an overflow of 64 in 56 gcells,
8 of it in the window, with -499.4 ps of setup and -273.1 ns of TNS and 1,386,733 um of wire.
At 55 ps the rows keep part of their space and the window's overflow falls from 21 (r18b) to
8, while two pins stay 1 ps over the slew limit and hold is worse than at 45 ps. The slice's
setting is back at 55 ps for this, so its next build takes r26e's setting and not r26d's; the
build folder holds r26d's. The port registers' spread (423.2 to 550.1 ps after their step in
r26e) follows the new placement and not the limit; why the step leaves them so was not found.

The supply pins
---------------

The grid (``flow/lib/pdn.tcl``) makes the M6 straps the partition's supply pins
(``define_pdn_grid -pins M6``). All three LEFs that the flow writes for the slice, the placed
abstract, the clock-tree views and the routed views of r18b, hold 14 VDD and 14 VSS rectangles
on M6, each 0.288 um wide and 454.032 um long, from x 1.08 to 455.112 um: every M6 strap is a pin
along its whole length, and so are the routed DEF's pins. The top's M7 can land on every strap
wherever it crosses the slice, so the pins needed no change. The 14 pin shapes of each net that
the drop's pending row names are these straps. The flow has no drop analysis of its own, so the
drop was not measured again; the last figure is r18b's 0.999% on VDD at
``u_wcbuf.g_data[0].u_data.u_macro``, from sign-off's ir check, against the specification's
1.0%.

Not done and unchecked
----------------------

* The latency plan of about 300 ps at SS is not met: the registers' median is 443.3 ps in
  r26d. Copies of the widely spread gates, and levelling that counts the moved gates' wires,
  are not tried.
* The ungated leaves take up to four buffers each, a short chain where the builder used eleven.
* The rows do not stand beside the register files. Keeping the slow-pin buffers off the rows,
  and a limit between 45 and 55 ps, were not tried, and r26e's setting was not built again
  with make.
* Two clock pins read 61.0 ps at TT in r26e, over the specification's 60 ps.
* The port-register spread of r26d (898 registers over 45.5 ps at SS) is not explained.
* No detailed route, sign-off run or drop analysis ran, so the router violations, the LVS
  shorts, the routed clock figures and the drop are not measured again. The figures above rest
  on placement estimates and global routes.
* The tree's changes are in ``flow/lib/cts.tcl``, which the region table and the top read too,
  behind settings that only the slice sets; their stages were not run again.
