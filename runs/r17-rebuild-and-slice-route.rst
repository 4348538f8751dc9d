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
installs it); installed, ``make ci-model-tests`` passed its 18 tests.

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

The slice's tree and its hold misses (r17d to r17g)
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
synchronizer, although here it feeds a port register. The changes are committed on branch
``slice-tree`` (bc11bba) and are not yet on ``main``, because the slice's routed layout of
r17b, from which its views and sign-off run come, was built without them.

The hold misses left after each stage are on input ports, which hold repair left alone in
every trial: in r17f ``invalidate`` to ``u_tcache.invalidate_q_reg`` reads -214.0 ps inside the
stage after repair (-208.9 ps in r17b) and -163.5 ps in a new session, its register clocked at
723.2 ps. The ports' reference, the port registers' mean clock arrival, reads 517.4 ps inside
the stage and 567.9 ps in a new session; why the two differ was not found.
