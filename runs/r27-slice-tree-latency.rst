The slice's clock gates copied by place
=======================================

Run r27 builds the slice's tree stage again on r26d's stitched database (its placement with the
tag rows placed as SDFHx4), from the older netlist, in scratch folders at three threads. Each
trial runs the stage's three sessions as the Makefile's cts command does (``flow/lib/cts.tcl``,
``cts_shift.tcl`` and ``figures.tcl`` with the level's environment). The clock figures were read
on each trial's ``4_cts.odb`` with placement estimates, one corner a session, and the window is
the tag table's, x 355 to 410 um and y 15 to 45 um, with cell area over its 1,650 um2 and taps
left out.

Cause
-----

In r26d the ungated registers arrived at a median of 307.0 ps at SS as the tree was built, and
all registers at a median of 476.7 ps. Read on its ``4_1_tree.odb``, the widely spread gates'
own trees took 150 to 190 ps from the gate's clock pin to its registers' mean: 191.3 ps for
``u_wcbuf.u_s5_gate`` (665 registers over x 69 to 330 um, five levels, 62 buffers), 174.5 ps
for ``u_rotator.u_residual_gate`` and 152.8 ps for ``u_skid.g_entry[0].u_gate``. Even a gate
of five registers had two levels and three buffers below it (74.8 ps for
``u_outq.u_count_gate``), since the builder gives every gated net a root buffer. Levelling then
took such gates' clocks up to four buffers nearer the root, and the ungated leaves were padded
to the rest, so the registers came to a median of 443.3 ps.

The port registers' spread came from their own step, which took them from 379.5 to 502.8 ps to
419.5 to 538.7 ps in r26d. A group's buffer is fed from a net of the group's own branch, and
below a clock gate those are the nets of that gate's tree, so a group could come out later than
its registers stood. With the gates copied (r27b) the only such feed is the gate's own buffer,
every group hung there came a buffer later, and the step took the port registers from 370.9 to
469.7 ps to 406.6 to 494.0 ps.

Fix
---

Before the tree is built, every gate with more than 24 registers is copied by place
(``cts_gate_copy_size`` and ``cts_gate_copy_span_um`` in ``flow/rpe_slice/setup.tcl``): its
registers are split at the median of the longer side until a group holds at most 24 within
100 um, and each group after the first gets a copy of the gate on the same clock, enable and test
enable. Each group gets one BUFx12 at its centre as the gate's only load, and the builder is
given ``clk`` alone (``cts_gate_trees 0``, ``-clk_nets``), so it builds no tree below a gate.
A gate whose output drives anything but flop clock pins is left whole, and none did. The gates
and copies move to their groups ahead of the scan nets' repair, so that the copies' enables are
repaired with them. In r26d the gates moved after that repair, and six enable and test-enable
pins stayed over their 320 ps slew limit after the tree (1,315.8 ps at
``u_tcache.u_miss_gate.u_icg/ENA``), against none in r27b, r27c, r27d and r27f.

In the port step, a group of port registers now gets its own buffer only where the feed's
estimate comes at least 5 ps nearer the median than the group stands (``cts_port_feed_gain_ps``).
Levelling is off for the slice, since it did not move the registers' median (411.4 ps in r27b,
407.7 ps in r27d without it). The builder's leaves hold 12 sinks in place of 20
(``cts_cluster_size``), because a gate's clock pin weighs as much as four or five flops'.
From r27f's log:

::

    [INFO FLW-0115] gate copies: 158 gates split, 809 copies added, 1037 gate buffers
    [INFO CTS-0010]  Clock net "clk" has 3054 sinks.
    [INFO CTS-0102]  Path depth 8 - 8
    [INFO FLW-0096] clock pin slew: 124 clock nets over 55 ps split, 975 tree buffers added
    [INFO FLW-0097] ungated leaves, round 3: 3 padded toward 373.5 ps
    [INFO FLW-0065] port registers: 2652, median 401.4 ps, 352.2 to 440.1 ps before; 7 moved to
      leaves within 10 ps, 39 in 4 groups fed by buffers of their own, 140 left; 382.8 to
      440.1 ps after (1st to 99th percentile 389.8 to 432.5 ps)

Trials
------

Trial r27a copied gates over 20 registers into groups within 80 um (1,249 gates) and gave them
the ICGx5 cell to drive their registers directly. As built, the registers arrived at 280.1 to
454.9 ps (median 380.9 ps), and the slow-pin step then split 503 nets with 2,183 buffers. It was
stopped in its third round of ungated padding. A start before it, with groups of at most 24
within 40 um as ICGx4, made 2,228 copies and was stopped after the gate step. The same split
gives the tag rows 1,757 gates, since a row's 41 flops spread over about 100 by 55 um (row 5 at
x 340 to 442 um and y 1 to 56 um).

Trial r27b is the fix with levelling still on (361 gates up one buffer each) and the port step
as before. Trial r27c adds the port step's check, r27d turns levelling off, and r27f, the
slice's setting, builds the register tree with leaves of 12 sinks in place of 20.

=============================== ============ ============ ============ ============ ============
figure after the tree's stage   r26d         r26e         r27c         r27d         r27f
=============================== ============ ============ ============ ============ ============
clock gates                     230          230          1,037        1,037        1,037
tree buffers (builder, gates,   3,941        not read     2,801        2,726        2,831
slow pins, pads, memories,
port groups)
delay buffers                   0            0            0            0            0
registers at SS (min / median   341.0 /      341.0 /      346.0 /      344.2 /      355.0 /
/ max)                          443.3 /      436.4 /      411.4 /      407.7 /      403.6 /
                                539.1 ps     551.6 ps     493.1 ps     494.6 ps     470.6 ps
registers at TT (median)        not read     not read     308.6 ps     304.5 ps     301.2 ps
port registers, worst from      67.6 ps, 898 80.4 ps, 838 38.2 ps,     27.5 ps,     37.5 ps,
their mean at SS, count over                              none         none         none
45.5 ps
port registers' worst at TT,    not read     not read     38.4, 38.1   27.2, 26.6   29.3, 24.9
FF                                                        ps           ps           ps
clock-pin slew at TT            50.3 ps      61.0 ps, 2   44.5 ps      45.6 ps      44.5 ps
                                             over 60
setup at SS, TNS                -412.8 ps,   -312.9 ps,   -391.4 ps,   -386.6 ps,   -404.6 ps,
                                -55.2 ns     -56.6 ns     -52.7 ns     -64.4 ns     -76.2 ns
hold at SS, FF                  -82.9,       -169.8,      -64.9,       -54.6,       -50.2,
                                -58.0 ps     -111.6 ps    -45.0 ps     -40.4 ps     -27.2 ps
hold cells                      5,145        4,944        3,796        3,348        2,488
pins over their slew limit      6            not read     none         none         none
cell area (um2)                 14,018.9     13,722.7     13,867.5     13,795.7     13,739.3
window's cells after the tree   71.7%        67.4%        67.6%        67.5%        67.0%
=============================== ============ ============ ============ ============ ============

r26d and r26e are the figures of ``runs/r26-slice-tree-and-tags.rst``, r26d's slow-pin limit
was 45 ps and the others' 55 ps. Trial r27b read 346.0 / 411.4 / 494.1 ps at SS, 97 port
registers over 45.5 ps (worst 60.3 ps at ``wo_data[412]_reg``), 44.5 ps of slew at TT, -347.6 ps
and -66.3 ns of setup, -126.6 and -90.3 ps of hold and 3,878 hold cells. Its port step had taken
the port registers from 370.9 to 469.7 ps to 406.6 to 494.0 ps, and r27c's, with the check,
to 406.6 to 469.7 ps.

The worst setup path is still the input ``wo_grant`` into the enables of the write-out queue's
count and head gates and their copies (-391.4 ps in r27c). Its budget counts from the registers'
mean clock arrival, 436.7 ps at SS on the path's launch, while the count gate sees its clock at
292.8 ps, so the path gives up 143.9 ps to the tree before its logic.

Latency
-------

The plan of about 300 ps at SS is not met; the median went from 443.3 to 403.6 ps. A gate is a
sink of the register tree's leaves, and the gate (24.0 ps) and its buffer (36.2 ps, medians in
r27f's ``4_1_tree.odb``) put its registers about 60 ps after its clock pin. A gate's clock pin
takes 2.1 fF against a flop's 0.46 fF, so leaves of 20 that hold gates are slow: in r27d the
slow-pin step split 166 nets with 987 gate pins among their loads, and the gates' clock pins
arrived at a median of 345.7 ps after the split, against 310.4 ps for the ungated registers as
the tree was built (r27b). With leaves of 12 the builder takes one level more, the split nets'
loads hold 142 gate pins, and the gates' clock pins arrive at a median of 341.4 ps (327.1 to
368.1 ps from the 10th to the 90th percentile). The gated registers then arrive near 400 ps,
and the ungated leaves are padded up to them. Leaves of 12 took the hold cells from 3,348 to
2,488 and the registers' spread from 150.4 to 115.6 ps, for 18.0 ps more of setup and 11.8 ns
more of TNS, with setup repair held to the worst fifth of its endpoints.

Trial r27e fed the slow-pin groups' buffers from the net above the split net and removed the
split net's buffer, so that a split adds no level. It split the same 166 nets and padded toward
380.2 ps (379.4 ps in r27d), so the gated registers stayed near 410 ps, and its port step left
the port registers at 403.3 to 481.5 ps against 392.8 to 445.3 ps in r27d. It was stopped after
that step and the change was not kept. Its first start stopped on a missing instance, because
``insert_buffer`` appends a number to the buffer name that it is given.

Not done and unchecked
----------------------

* The plan of about 300 ps at SS is not met (median 403.6 ps in r27f). Gates hung a level above
  the leaves on nets of their own, and a lighter leaf for the gates' pins, were not tried.
* The copies of a gate share one enable net across the slice, and the worst setup paths now end
  at the copies' enables. Their timing after routing was not read.
* No global route, detailed route or sign-off run was made, so the window's overflow, the routed
  clock figures and sign-off's own clocks, electrical and equivalence checks on the copied gates
  are not measured. The figures rest on placement estimates.
* The trials use the placement of r26d on the older netlist, and the shift mode's port-register
  skew was not read.
* The tree's changes are in ``flow/lib/cts.tcl`` behind settings that only the slice sets, and
  the region table's and the top's stages were not run again.
