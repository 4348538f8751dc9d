The slice's clock gates copied by place
======================================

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
repaired with them.

In the port step, a group of port registers now gets its own buffer only where the feed's
estimate comes at least 5 ps nearer the median than the group stands (``cts_port_feed_gain_ps``).
Levelling is off for the slice, since it did not move the registers' median (411.4 ps in r27b,
407.7 ps in r27d without it).

::

    [INFO FLW-0115] gate copies: 158 gates split, 809 copies added, 1037 gate buffers
    [INFO CTS-0010]  Clock net "clk" has 3054 sinks.
    [INFO FLW-0096] clock pin slew: 166 clock nets over 55 ps split, 1088 tree buffers added
    [INFO FLW-0097] ungated leaves, round 3: 43 padded toward 379.4 ps
    [INFO FLW-0065] port registers: 2652, median 417.3 ps, 368.5 to 445.3 ps before; 3 moved to
      leaves within 10 ps, 174 in 19 groups fed by buffers of their own, 140 left; 392.8 to
      445.3 ps after (1st to 99th percentile 397.8 to 444.1 ps)

Trials
------

Trial r27a copied gates over 20 registers into groups within 80 um (1,249 gates) and gave them
the ICGx5 cell to drive their registers directly. As built, the registers arrived at 280.1 to
454.9 ps (median 380.9 ps), and the slow-pin step then split 503 nets with 2,183 buffers, the
gates' own nets among them. It was stopped in its third round of ungated padding. A start before
it with groups within 40 um made 2,228 copies, 1,757 gates for the tag rows alone, whose flops
spread over about 100 by 55 um each, and was stopped after the gate step.

Trial r27b is the fix with levelling still on (361 gates up one buffer each) and the port step
as before. Trial r27c adds the port step's check, and r27d turns levelling off.

=============================== ============== ============== ============== ==============
figure after the tree's stage   r26d           r26e           r27c           r27d
=============================== ============== ============== ============== ==============
clock gates                     230            230            1,037          1,037
tree buffers (builder, gates,   3,941          not read       2,801          2,726
slow pins, pads, memories,
port groups)
delay buffers                   0              0              0              0
registers at SS (min / median   341.0 / 443.3  341.0 / 436.4  346.0 / 411.4  344.2 / 407.7
/ max)                          / 539.1 ps     / 551.6 ps     / 493.1 ps     / 494.6 ps
registers at TT (median)        not read       not read       308.6 ps       304.5 ps
port registers, worst from      67.6 ps, 898   80.4 ps, 838   38.2 ps, none  27.5 ps, none
their mean at SS, count over
45.5 ps
port registers' worst at TT,    not read       not read       38.4, 38.1 ps  27.2 ps, not
FF                                                                           read
clock-pin slew at TT            50.3 ps        61.0 ps, 2     44.5 ps        45.6 ps
                                               over 60
setup at SS, TNS                -412.8 ps,     -312.9 ps,     -391.4 ps,     -386.6 ps,
                                -55.2 ns       -56.6 ns       -52.7 ns       -64.4 ns
hold at SS, FF                  -82.9, -58.0   -169.8,        -64.9, -45.0   -54.6, -40.4
                                ps             -111.6 ps      ps             ps
hold cells                      5,145          4,944          3,796          3,348
cell area                       14,018.9 um2   13,722.7 um2   13,867.5 um2   13,795.7 um2
window's cells after the tree   71.7%          67.4%          67.6%          67.5%
=============================== ============== ============== ============== ==============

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

The plan of about 300 ps at SS is not met; the median went from 443.3 to 407.7 ps. A gate is a
sink of the register tree's leaves, and its latch (23.2 ps) and buffer (36.2 ps, medians in
r27d's ``4_1_tree.odb``) put its registers about 60 ps after its clock pin. A gate's clock pin
takes 2.1 fF against a flop's 0.46 fF, so the leaves that hold gates are slow: the slow-pin step
split 166 nets with 987 gate pins among their loads, and the gates' clock pins arrived at a
median of 345.7 ps after the split (r27d's ``4_1_tree.odb``), against 310.4 ps for the
ungated registers as the tree was built. The gated registers then arrive near 410 ps, and the
ungated leaves are padded up to them.

Trial r27e fed the slow-pin groups' buffers from the net above the split net and removed the
split net's buffer, so that a split adds no level. It split the same 166 nets and padded toward
380.2 ps (379.4 ps in r27d), so the gated registers stayed near 410 ps, and its port step left
the port registers at 403.3 to 481.5 ps against 392.8 to 445.3 ps in r27d. It was stopped after
that step and the change was not kept. Its first start stopped on a missing instance, because
``insert_buffer`` appends a number to the buffer name that it is given.

Not done and unchecked
----------------------

* The plan of about 300 ps at SS is not met (median 407.7 ps in r27d). Gates hung a level above
  the leaves on nets of their own, and a lighter leaf for the gates' pins, were not tried.
* The copies of a gate share one enable net across the slice. Setup repair ran on them, but the
  enables' own slew and load after the tree were not read on their own.
* No global route, detailed route or sign-off run was made, so the window's overflow, the routed
  clock figures and sign-off's own clocks, electrical and equivalence checks on the copied gates
  are not measured. The figures rest on placement estimates.
* r27d's port registers were read at SS and TT only, r27c's at all three corners.
* The trials use the placement of r26d on the older netlist, and the shift mode's port-register
  skew was not read.
* The tree's changes are in ``flow/lib/cts.tcl`` behind settings that only the slice sets, and
  the region table's and the top's stages were not run again.
