The top's clock plan: registers at the partitions' register arrival
===================================================================

Run r22 brings the top's registers to the time at which the partitions clock theirs. All
trials ran from r20g's scan database (commit 214fb3b's placement, the r18b and r18a views)
through the tree, the shift pass and global routing, with the stages run directly at four
threads. Figures are at SS unless named otherwise.

Cause
-----

r20g's tree clocked the top's registers at 652 ps on average (497 to 816 ps, midway between
early and late, as sign-off takes them), while the slices' clock pins, fed from the clock
port, arrived at 199 to 285 ps and their registers 699.8 ps later, as the r18b slow view gives
(899 to 985 ps, late). Every path from the top into a slice then needed hold delay: of the
6,059 hold misses before repair, 2,183 ran from the spine flops to a slice's beat pins, and the
tree stage left 5,742 hold cells, whose nets took 25.1% of the M3 guides in the west strip on
the global routes (``scripts/guide_nets.tcl``, 32.8% with the repair buffers).

Fix
---

``flow/lib/cts_top.tcl`` (``cts_partition_balance``) reads each partition's register latency
from its slow view, as the midpoint of the clock pin's ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs (699.8 ps for the slice, 180.4 ps for the region table). It takes
the latest register arrival among the partitions fed at the clock port as the target, puts a
chain of tree buffers in front of each root of the top's own tree until the top's register mean
meets it, pads the other slices to it, and moves the region table's feed up the top's tree.
The port registers are held to the mean of all registers (``cts_port_target mean``), which is
what sign-off measures both their skew and the port budgets against, and the top's clock
gates are levelled as the slice's are (``cts_level_gates``).

::

  [INFO FLW-0147] partition balance: top registers at 689.0 ps, target 984.7 ps, the top's tree at 2 loads of 3 root nets
  [INFO FLW-0148] partition balance, round 3: 0 changed, top chain 12 buffers, top registers at 972.0 ps, target 984.7 ps
  [INFO FLW-0149] u_region_table: clock pin at 806.1 ps, view latency 180.4 ps, registers at 986.4 ps, 0 pad buffers, fed from the tree
  [INFO FLW-0149] u_slice0: clock pin at 282.6 ps, view latency 699.8 ps, registers at 982.4 ps, 0 pad buffers, fed at the root
  [INFO FLW-0149] u_slice2: clock pin at 290.8 ps, view latency 699.8 ps, registers at 990.6 ps, 4 pad buffers, fed at the root

Clocking the port registers early from a short branch of their own was considered and not
built: r19e's sign-off report measures the port-register skew against
``mean 1.574`` ns, the mean of all 10,208 registers (its ``clock_arrival_core_clk_func_SS_ns``),
and ``at_mean_arrival`` takes the port budgets from the register nearest the same mean. An early
branch would put the 2,066 port registers hundreds of ps from that mean. The class targets are
derived in ``doc/top.rst``.

Trials
------

- r22a: the balance and the mean target.
- r22b: r22a with the clock gates levelled (margin 30 ps): 18 gates moved up 26 buffers.
- r22c: r22b with the input registers held 35 ps ahead of the mean and twelve rounds of feed
  correction in place of five. The feeds of 23 groups still changed in every round, 421 port
  registers stayed beyond the window (423 in r22b), and setup after the tree fell to
  -571.4 ps (4,087 hold cells). Not kept, and its global route was stopped.
- r22d: r22b's flow as committed, run again: the same tree and global routes to the last figure.
- r22e: r22b with every port register 40 ps ahead of the mean. Not kept, and its global route
  was stopped.

Figures after the tree are the stage summary's (4_cts, after the shift pass). The register
spread, the port registers beyond 45.5 ps of the mean and the paths between the levels come
from a probe of the same database with the partitions' views, and on the global routes from
the same probe in the global-route session. Other global-route figures are the stage's.

=============================================== ============ ============ ============ ============
figure                                          r20g         r22a         r22b, r22d   r22e
=============================================== ============ ============ ============ ============
top registers, mean (1st to 99th percentile)    652 (556 to  927 (828 to  924 (828 to  920 (828 to
                                                768)         1,056)       1,055)       1,056)
slices' registers (late)                        899 to 985   982 to 993   982 to 993   982 to 993
hold cells after the tree                       5,742        4,268        3,940        3,888
setup after the tree                            -214.7       -497.3       -420.8       -577.5
TNS after the tree (ns)                         -12.9        -22.7        -14.2        -37.5
hold after the tree, SS and FF                  -68.7, -64.7 -166.6,      -163.2,      -119.6,
                                                             -119.9       -124.4       -75.7
port registers beyond 45.5 ps at SS (of 2,067)  457          281          423          818
spine into the slices, worst setup              -82.1        12.8         12.8         12.8
write-out from the slices, worst setup          -92.4        12.1         11.7         20.0
scan inputs into the slices, worst setup        -83.7        -497.3       -420.8       -577.5
R1 worst setup and hold after the tree          -3.6, 19.8   11.7, 40.9   11.7, 40.5   20.0, 41.5
R12 worst setup and hold after the tree         -5.5, 0.5    159.4,       137.8,       16.1,
                                                             -166.6       -81.6        -83.2
CUGR overflow                                   44,415       21,037       20,150
setup on the global routes                      -4,951.6     -4,910.4     -5,367.5
TNS on the global routes (ns)                   -3,849.1     -2,156.8     -3,300.7
hold on the global routes                       -2,063.1     -3,800.2     -2,907.8
west strip M3 guides, of its tracks             66%          61%          61%
hold cells and repair buffers in those guides   32.8%        16.3%        15.9%
top registers on global routes, mean (range)    1,704 (631                1,672 (907
                                                to 2,890)                 to 3,783)
R1 worst setup and hold on the global routes    -613.3,                   -417.0,
                                                -428.0                    1.8
R12 worst setup and hold on the global routes   -753.7,                   -560.8,
                                                -614.0                    -243.4
=============================================== ============ ============ ============ ============

Times in ps unless named. The rows on paths take the worst of the four slices at SS and FF for
hold and at SS for setup.

What the runs show
------------------

The spine's hold cells are gone. Counted by the pin that each hold cell of r22b drives, 426
end at a slice's pins, against 2,183 misses on the beat pins before repair in r20g. The rest
stand inside the top: 2,254 in the ingress (FIFO entries behind gated subtrees that spread over
150 ps, the pin flops and their scan links) and 805 on the write ports' data and strobes, where
the slices' write-out registers, the earliest in their views, launch ahead of the top's
capture.

The spine into the slices and the write-out from them now meet setup after the tree, as R1
does at both corners. R12 is met for setup, but the miss of ``u_slice0`` into the miss
arbiter's request registers keeps -81.6 ps of hold at SS, which repair leaves because the
path's setup has only 143 ps. The worst setup after the tree is now on the scan inputs, which
the main mode times as ordinary paths: ``scan_in`` at 40% of the period from the mean, through
a lockup latch, into a slice's ``scan_in`` pin (-420.8 ps into ``u_slice0``). In r20g the
slices' registers stood 250 to 290 ps after the top's mean and covered it.

The input flops' hold got worse, -163.2 ps against -68.7 ps: with no reconvergence credit
against the reference pin, the 5% derates cost about a tenth of the latency, which is now
about 970 ps, and the ``rx_data`` pin flops stand up to 143 ps past the mean because their
nearest feeds in the west strip are late leaves. Hold repair leaves the input paths, as it did
in r20g. Moving every port register 40 ps ahead of the mean (r22e) took the input hold to
-119.6 ps and the outputs' setup from -70.5 to -20.6 ps, but it put 818 port registers outside
the window and the scan inputs into ``u_slice0`` at -577.5 ps.

On the global routes the clock nets detour: the top's registers reach 907 to 3,783 ps
(mean 1,672 ps) in r22b against 769 to 1,110 ps at the tree, and 631 to 2,890 ps in r20g (497
to 816 ps at its tree). The clock nets' guides in r22b are 2.4 times their half-perimeter, up
to 10.6 times on the ingress entries' leaves. The global-route timing is set by those detours,
as r19e's routed clocks (603 to 3,496 ps) were, and the tree's balance shows there only in
part: R1's grants and R12's answers into the slices, which missed hold by up to 428 and 614 ps
on r20g's global routes, keep 1.8 ps and miss by 125.6 ps, while R1's occupancy and R12's miss
from ``u_slice0`` still miss setup by 417.0 and 560.8 ps. The overflow halved and the west
strip's M3 guides fell from 66% to 61% of its tracks, with the hold cells' share of them from
25.1% to 4.4%.

Not done
--------

- Hold cells are still counted in thousands (3,940), the port registers' skew misses 45.5 ps
  for 423 of them, and R12's miss path from ``u_slice0`` misses hold after the tree.
- The scan inputs' paths into the slices in the main mode were not treated; they set the worst
  setup after the tree.
- The commit message of caf3060 names the spine into ``u_slice0`` as the worst setup after
  the tree of r22a. That path is the scan inputs' path into ``u_slice0``, as above.
- Flat timing across the hierarchy was not run: it needs routed and extracted layouts of all
  three levels. R1 and R12 were read in the top's own timing with the views.
- The clock nets' detours at global routing were measured, not treated.
- No trial was routed in detail, and no sign-off run was made.
