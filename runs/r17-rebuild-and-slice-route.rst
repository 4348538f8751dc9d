Rebuild on a new machine, the slice's route and the trees
=========================================================

Run r17 starts on a machine with an empty build: every level is built again from the
committed files at commit 9214f24 with ``make``, the region table through its whole sign-off
run, the slice through detailed routing, and the top through placement in the project's
build and through the tree and global routing in a trial. Probes of the slice's tree and two
scratch trials of its clock-tree stage look for the cause of its hold misses.

Rebuild (r17a to r17c)
----------------------

The stamps hash the inputs' content, so the new machine repeated the earlier runs exactly
where their inputs had not changed:

======================= ================================== ===============================
level and stage         r17                                earlier
======================= ================================== ===============================
region table, sign-off  SIGNOFF PASS, 27 passed; setup     r16a: the same figures, and
                        +2.45 ps, hold +11.0 ps            ``runs/signoff.csv`` unchanged
slice, placement        -620.3 ps, TNS -106.5 ns, 54.1%    r16j: the same
slice, after the tree   -422.4 ps; 9,639 + 3,895 hold      r16j: the same
                        buffers
slice, global route     -629.6 ps, overflow 176            r16j: the same
top, placement          -157.1 ps, TNS -0.74 ns            r16g (scratch): -155.8 ps,
                                                           TNS -0.86 ns
======================= ================================== ===============================

The region table was built in 13 minutes and its whole sign-off run took about 9 minutes at
four jobs. ``make ci`` ran on 9214f24: 15 of its 16 steps passed and the last, the model
tests, failed because pytest was not installed on the new machine outside ``.ci/run`` (which
installs it); installed, ``make ci-model-tests`` passed its 18 tests, and ``make ci`` on
commit e8b4c78 passed all 16 steps.

The slice's detailed route (r17b)
---------------------------------

The slice's detailed route ran its 20 passes at eight threads in 2 h 53 min, with a peak of
35.2 GB, alone on the machine but for trials at three and four threads:

======= ========== ======= ========== ======= ==========
pass    violations pass    violations pass    violations
======= ========== ======= ========== ======= ==========
0       66,550     7       1,422      14      242
1       21,207     8       1,166      15      203
2       21,339     9       1,019      16      172
3       4,478      10      597        17      174
4       2,620      11      417        18      125
5       1,905      12      317        19      120
6       1,736      13      272
======= ========== ======= ========== ======= ==========

r16 had 443 left after its 13th pass, r13g 7,564 after six. Of the 120 left, 117 lie over
the write-combining tag table (x 375 to 425 um, y 20 to 40 um), the window where r13g's
violations lay: 45 metal spacing, 31 end-of-line keep-out, 14 shorts, 11 end-of-line
spacing, 10 rechecks, 7 cut spacing and 2 cut shorts, most on M3. Extracted, the slice
reads -658.1 ps of setup and -284.3 ps of hold at SS (``final`` stage); the routed picture
is ``runs/rpe_slice_route.png``.

A routing ECO on the routed database was tried in a scratch folder: the 83 nets that the
router's report names and 3,339 more whose pins span a marker's window lost their wires and
were routed again (``global_route -start_incremental`` and ``-end_incremental``, then
``detailed_route``). Its first pass grew past 23 GB at a fifth of the die, with the sign-off
run and the top's flow beside it, and the kernel stopped it at 31.7 GB. No result came of it.

The slice's whole sign-off run (r17b)
-------------------------------------

``signoff run signoff/rpe_slice.toml -j 4 --record`` on the r17b layout took 43 minutes and
ended ``SIGNOFF OPEN``: 20 checks passed, and routing, ir, drc, lvs, slack, clocks and
electrical are open on their rows in ``signoff/pending``, which now give this run's figures.

=============================== ============================ ============================
item                            r13g                         r17b
=============================== ============================ ============================
setup at SS                     -644.7 ps                    -567.3 ps, 3,399 endpoints
hold at SS                      -154.5 ps                    -284.3 ps, 3,419 endpoints
lvs                             180 shorts                   11 shorts
routing markers                 30 of 34 rule classes        110 markers, 21 of 25 items
drc, windows drawn              10 of 13 rule groups fail    2 of 5 items fail (M4.S.2,
                                                             M5.S.2, two markers each)
slew over 320 ps at SS          4,235 pins                   3,435 pins
clock-pin slew at TT            228.8 ps                     481.3 ps
port-register skew at SS        96.1 ps                      217.4 ps
static drop, VDD                0.999%                       0.999%
=============================== ============================ ============================

The worst hold now runs from the read data of ``u_wcbuf.g_data[1]`` to its ``write_data``
registers, which ``u_s6_gate`` clocks late (see the tree below). One register,
``u_tcache.invalidate_q_reg``, sets the clock figures: its clock pin reads 481.3 ps of slew at
TT, 0.884 ns of arrival against a mean of 0.667 ns, and 124.1 ps short of the minimum pulse
width: its leaf's other registers stand 130 um west of it (see the top's section below). All but two of the routing markers
lie at x 390 to 412 um over the tag table, and the two drc items that fail are there too.

The top's tree and global routes (r17c, trial)
----------------------------------------------

The top was taken from the project's stitched database through the tree, the shift pass and
global routing in its own build folder without stamps, with the slice's clock-tree views
(``TREE_VIEWS=1``, written by ``make tree-views-rpe_slice`` from the r17b tree) and the
region table's routed views of r17a. The make rules balance the top's tree to the slice's
routed views, so the project build's own tree waits for them.

====================================== ==================== ====================
figure                                 r16h                 r17c
====================================== ==================== ====================
floorplan                              r16e                 r16g (commit 7fee461)
slice views                            r13g, routed         r17b, clock tree
hold buffers after the tree            6,090                3,639 (3,416 func, 223
                                                            shift)
setup after the tree, SS               -660.6 ps            -350.6 ps
CUGR wire overflow                     35,746               15,350
wire length of the global routes       2,181 mm             2,028 mm
setup on the global routes, SS         -17,209.3 ps         -7,684.4 ps
====================================== ==================== ====================

After the tree the worst paths are a lockup latch of ``u_lockup_top`` to
``beat_offset[31]_reg/SI`` (-350.6 ps), ``u_slice0/beat_hold`` to the ingress and steering
clock-gate enables (-291.2 and -270.4 ps) and ``wr0_wready`` and ``wr1_wready`` to the write
ports' tail gates (-267.9 and -224.8 ps). On the global routes the worst paths run from the
ingress FIFO's entries in the west strip (``u_ingress.entry[2506]_reg`` to
``u_ingress.return_count[2]_reg``, 16 levels, -7,684.4 ps), whose guides detour: the west
strip holds the FIFO's 5,144 entry flops (eight entries of 643 bits) in a strip at most 12 um wide. Which two changes
made the difference to r16h (the sequencer's fan-in of r16g or the slice's new views) was
not separated. The trial was not taken to detailed routing: the top's detailed route needed
23.4 GB in r15b and the slice's detailed route beside it held 23 to 35 GB.

The slice's tree and its hold misses (r17d to r17i)
---------------------------------------------------

Before hold repair the slice's tree misses hold at SS on 6,022 endpoints in the main mode
(run r17e, a probe of the r17b database ``4_1_tree``): 3,080 scan inputs, 2,251 data pins,
690 output ports and one clock-gate enable. The worst, -206.5 ps, runs from
``u_rotator.s3_data[303]_reg`` to ``u_wcbuf.g_data[5].u_data.write_data[60]_reg/SI``, one
wire: the launch clock arrives at 476.1 ps and the capture clock at 741.7 ps. The capture
register's gate ``u_wcbuf.u_s6_gate`` stands behind six ``delaybuf_*`` cells, which the tree
builder's latency balancing inserted (CTS-0033, 102 in all), and its registers lie four
levels below the gate. Of the 229 clock gates, 147 see their clock at 500 to 550 ps behind
10 to 13 such cells, while the rotator's and the skid's gates see it at 362 to 374 ps behind
none or one; the registers' clocks spread from 492 to 767 ps around a median of 591 ps.
The tool reports ``-balance_levels`` as obsolete (CTS-0132), so the slice's
``cts_balance_levels`` does nothing, and a tree built with ``-delay_buffer_derate 0`` still
had its 102 delay cells (stopped after the tree).

The figure after the tree's stage was thought to fall from -333.7 to -422.4 ps because of the
shift pass's 3,895 hold buffers. Trial r17d (HB delay cells for hold repair and a shift pass
on scan links only, as the top has had since r15) needed 67 shift buffers and still read
-422.4 ps: the step is the stage's timing in a new session, where the worst path is the
input ``wo_grant`` to ``u_outq.u_head_gate``, whose budget counts from the port registers'
mean clock arrival.

Gate levelling (run r17f, on branch ``slice-tree``): after the tree, a gate whose registers
arrive more than 30 ps after the median of all registers takes its clock from a tree net
nearer the root, up to as many buffers as the median allows, and tree buffers left without
a load are removed. Applied to the r17b tree in a probe, it moved 69 gates up 102 buffers
and took the worst hold before repair from -206.5 to -158.0 ps, hold TNS from -182.0 to
-103.3 ns and setup TNS before repair from -580.6 to -408.9 ns. In the stage itself (scratch
builds at three threads from the r17b stitched database):

============================== ============ ============ ============ ============
figure after the tree's stage  r17b         r17d         r17f         r17g
============================== ============ ============ ============ ============
HB cells, shift on scan links  no           yes          yes          yes
gate levelling                 no           no           yes          yes
port registers to the median   no           no           no           yes
gates moved, buffers up        --           --           53, 87       53, 87
hold buffers (func + shift)    9,639 +      6,037 + 67   5,298 + 67   5,421 + 36
                               3,895
hold repair stopped (RSZ-0060) yes          no           no           no
setup, SS                      -422.4 ps    -422.4 ps    -333.4 ps    -331.0 ps
setup TNS, SS                  -420.0 ns    -426.6 ns    -221.3 ns    -77.2 ns
hold, SS and FF                -89.0,       -82.2,       -163.5,      -156.2,
                               -60.8 ps     -75.8 ps     -135.5 ps    -108.8 ps
utilization                    59.8%        58.7%        58.4%        58.5%
============================== ============ ============ ============ ============

In r17g the port registers (2,651) spread from 496.8 to 723.1 ps before and from 504.3 to
619.2 ps after, around a median of 529.8 ps: 1,241 of them in 84 groups got clock buffers of
their own. Its worst setup path is ``s4_valid_reg`` to ``u_tcache.u_miss_gate`` (-331.0 ps,
10 levels), and its worst hold ``rst_n`` to ``reset_n_reg`` (-156.2 ps): the slice's
configuration leaves ``rst_n`` out of the port registers, as the top does for its reset
synchronizer, although here it feeds a port register. Built again from the
branch's commit at four threads, the stage gave the same figures, and its global routes read
-493.0 ps (TNS -328.5 ns) with an overflow of 109 and 1,410 mm of wire, against -629.6 ps
(-864.7 ns), 176 and 1,427 mm in r17b. With ``rst_n`` among the port registers
(run r17i) the stage's worst hold went to -128.5 ps at SS and -84.9 ps at FF, on the region
table's answer into ``u_tcache.fill_frame_q``, with setup unchanged at -331.0 ps (TNS -77.2
ns) and 5,463 hold cells. The changes are committed on branch ``slice-tree`` (bc11bba and
78bc749) and are not yet on ``main``, because the slice's routed layout of r17b, from which
its views and sign-off run come, was built without them.

The hold misses left after each stage are on input ports, which hold repair left alone in
every trial: in r17f ``invalidate`` to ``u_tcache.invalidate_q_reg`` reads -214.0 ps inside the
stage after repair (-208.9 ps in r17b) and -163.5 ps in a new session, its register clocked at
723.2 ps. The ports' reference, the port registers' mean clock arrival, reads 517.4 ps inside
the stage and 567.9 ps in a new session; why the two differ was not found.

The top on the slice's routed views (r17h)
------------------------------------------

Once the slice's routed views existed, ``make final-rpe_top`` built the top again in the
project's build: the views are inputs of its floorplan, so it was placed again, and its tree
is balanced to them.

====================================== ==================== ====================
figure                                 r17c (trial)         r17h
====================================== ==================== ====================
slice views                            r17b, clock tree     r17b, routed
placement, SS                          -157.1 ps, TNS       -157.0 ps, TNS
                                       -0.74 ns             -4.71 ns
port registers, median after the tree  654.0 ps; 526 in 41  694.5 ps; 1,170 in 84
                                       groups with buffers  groups with buffers
hold buffers after the tree            3,639                6,692 (6,271 func,
                                                            421 shift)
setup after the tree, SS               -350.6 ps            -329.6 ps
CUGR wire overflow                     15,350               45,841
wire length of the global routes       2,028 mm             2,206 mm
setup on the global routes, SS         -7,684.4 ps          -19,553.2 ps
====================================== ==================== ====================

The slice's two LEFs differ only in the extent of one obstruction (from x 0.103 um in the
routed views, 1.08 um in the clock-tree views). Their slow Liberty files differ in the
slice's clock: the clock-tree path reads 461.7 to 529.0 ps at its shortest and 1,009.7 to
1,093.0 ps at its longest in the routed views, against 417.8 to 461.3 ps and 698.9 to
773.0 ps in the clock-tree views. On the slice's extracted layout at SS (a probe of
``final.odb`` with ``final_SS.spef``), two sets of registers see their clock at about
942 ps: those of ``u_s6_gate``, whose chain of delay buffers gained two long wires in
routing (``delaybuf_77``, 136.8 ps, and ``delaybuf_72``, 175.3 ps), and
``u_tcache.invalidate_q_reg``, which stands at x 453.5 um by its pin while the 20 other
registers of its leaf ``clknet_leaf_86_clk_regs`` stand at x 317 to 323 um (163.3 ps of
wire, 490 ps of slew at its clock pin). Which of them sets the view's longest path was not
checked. On these views the top's port registers' median moved by 40 ps, and twice as many
port registers got clock buffers of their own and twice as many hold cells were added in the
strips. Which of these made the overflow triple was not separated.

Its one detailed pass took 40 minutes at eight threads (peak 21.9 GB) and left 140,057
violations by the router's count (330,019 in r15b; the flow's capped count reads 61,716).
Extracted, the top reads -15,608.9 ps of setup and -3,744.5 ps of hold at SS, and -20,266.5
ps of setup at FF.

Its whole sign-off run (``signoff run signoff/rpe_top.toml -j 4 --record``) ran alone on the
machine. After 37 minutes, while its routing and drc checks ran, the sign-off process reached
45.7 GiB resident and the kernel's out-of-memory killer stopped it, as the runs of r14b and
r15b were stopped at 46 GB. By then 19 checks had passed (lock, size, design, equiv,
structure, placement, crossings, grid, bench, parasitics, corners, coverage, macros,
gatesim, rtl, exceptions, constrained, sdc, power) and slack, electrical and clocks were
open on their rows, which now give r17h's figures; routing, ir, drc, lvs, mutants and levels
had not ended, and no report was written. So the top still has no whole run with a report.

The checks that did not end were then run apart on the same layout,
``signoff run signoff/rpe_top.toml --only routing,ir,levels -j 3`` with its own output folder
(15 minutes): routing is open with 82,524 markers in 42 of 45 items and 23,790 shorts (r15b:
126,150 and 66,807), ir with 14.44% of static drop on VDD at ``u_slice1`` and 215.8% on VSS
from supply shorts, and levels on the slice's OPEN run. drc, lvs and mutants were not run
again on r17h.

Flat timing across the hierarchy (``make flat-timing`` and ``make clock-tree``, about 15
minutes) then ran on the sign-off netlists and parasitics of r17a, r17b and r17h in both modes
at SS and FF; the excerpt is ``runs/r17-flat-timing.txt``. It fails as the top's detoured
routes make it fail: -15,608.9 ps of setup and -3,744.5 ps of hold at SS in the func mode
(r15b: -9,610.6 and -1,919.0 ps); the clock tree reaches all 82,873 sinks.
