Second layout of the top
========================

Run r15 builds the top again from RTL fcdcf71, with the chains re-ordered for the equivalence
check, hold repair with delay cells and a first balancing of the port registers' clocks, and
takes it through one detailed pass to a GDS and a whole sign-off run. The partitions are those
of runs r13a (region table) and r13g (slice); their scan stitching ran again on the changed
script and gave the same chains, flop by flop, so their later stages were kept.

The chains and the lockup latches
---------------------------------

In the sign-off run of r14b, ``equiv`` and ``rtl`` failed on the 16 latches of
``u_lockup_slice0``: the stitcher started each chain at ``scan_in`` with the top's own flops
and so moved the latches' input from ``scan_in`` to the end of the top's segment. The RTL now
has a sixth set of lockup latches, ``u_lockup_top``, between the region table's ``scan_out``
and ``scan_out``, and the stitcher puts the top's segment between those latches and
``scan_out`` (commit fcdcf71; the reason is recorded in ``doc/verification.rst``). Each chain now
runs lockup, ``u_slice0`` (1,128 flops), lockup, ... , ``u_region_table`` (29), lockup and the
top's own 629 or 630 flops, 5,170 or 5,171 in all. ``make shift-rpe_top`` shifts all 16
concatenated chains (10,542 cycles), and the top's bench passes on the new RTL. In the sign-off
run below, ``equiv`` passes 6 of 6 items and ``structure`` lists the 96 latches.

Hold repair with delay cells
----------------------------

Hold repair at the top had used buffers only, because the platform bars every ``*xp*`` cell,
the HB delay cells among them; r14b needed 12,915. The flow now frees
``HB1xp67`` to ``HB4xp67`` (RVT) for hold repair alone (``hold_delay_cells``). On the r14c tree
(run r15a, a scratch run from the r14c placement) the func pass then needed 4,831 and the
shift pass 949, 5,780 in all, and setup after the tree read -214.3 ps against -251.4 ps. A tree
built with ``-balance_levels`` came out the same.

Run r15b
--------

============================= ================ =============================================
stage                         r14b/r14c        r15b
============================= ================ =============================================
placement, WNS at SS          -121.1 ps (r14c) -166.8 ps, on the write port's tail_valid
                                               to ``wr0_wstrb``
hold buffers after the tree   12,915           5,507 (4,549 func, 958 shift)
setup after the tree          -251.4 ps        -582.9 ps (see below)
global routes (CUGR)          45,718 nets      39,742 nets overflowing, wire overflow
                              overflowing      376,051 (451,142)
detailed route, one pass      529,673          330,019 violations (the router's count), 54
                              violations, 85   min at eight threads, peak 23.4 GB
                              min, 41.6 GB
extracted, SS                 -9,706.8 ps      -9,610.4 ps setup, -1,919.0 ps hold
============================= ================ =============================================

The port registers' clocks spread from 652 to 920 ps around a median of 808 ps after the tree.
The new step in ``cts.tcl`` that moves a port register onto a leaf near the median moved 7 of
the 733 outside 20 ps and found no leaf in reach for the other 726. The input flops
``u_ingress.pin_beat`` stand at the late end, so their hold against ``rx_data`` needs delay,
and the shift pass's hold repair, which is timed at 100 MHz, added it on the input paths at
the main mode's expense: setup went from -427.5 ps after the func pass to -582.9 ps after the
shift pass, ``rx_data[511]`` to ``u_ingress.pin_beat[511]_reg`` through 8 cells.

The detailed pass left 38% fewer violations than r14b's and needed little more than half the
memory. The channels still overflow, and the extracted setup is set, as in r14b, by nets that
detour around them.

Sign-off of the top
-------------------

The whole run (``signoff run signoff/rpe_top.toml -j 4``) stopped as r14b's did: after
30 minutes the sign-off process grew from 18 GB to 46 GB within about five minutes and the
machine's memory killed it, so it wrote no report. By then it had judged 18 checks:

============================================================== ==========================
checks                                                         result (run r15b)
============================================================== ==========================
lock, size, design, equiv, structure, crossings, placement,    pass
grid, bench, gatesim, coverage, macros, rtl, parasitics,
corners, power
slack, electrical                                              open on their rows, with
                                                               r15b's figures
rebuilt, frozen, antenna                                       N/A
============================================================== ==========================

``equiv`` and ``rtl`` pass with the new chain order, and their pending rows are removed.
The checks that it had not reached were then run apart, each in a folder of its own:

================================ =============================================================
check (``--only``)               result (run r15b)
================================ =============================================================
routing (552 s)                  open: 126,150 markers in 42 of 44 items, 66,807 shorts, no
                                 open net, nothing outside the die or above M7
exceptions, constrained, sdc     pass
clocks                           open: port-register skew 0.873 ns at SS against 45.5 ps
                                 (``resp_entry[4]_reg`` at 0.69 ns, mean 1.563 ns), clock-pin
                                 slew 3,378.6 ps at TT at ``u_ingress.head_select[5]_reg``
ir                               open: 14.43% on VDD at ``u_slice2``, 149% on VSS at a router
                                 short
levels                           open: the partitions' reports predated ``rtl/rpe_top.sv``; both
                                 partitions' whole runs were repeated on the current RTL (region
                                 table OPEN, 24 passed; slice OPEN, 20 passed, as in r13a and
                                 r13g), and ``levels`` is then OPEN on them
bench, goals                     pass (13 of 13; 65 cycles a packet, 10 for a miss)
mutants                          pass in ``make ci`` on the same RTL: 29 of 30 and 20 of 20
lvs                              not judged: run alone, the sign-off process grew to 35 GB in
                                 22 minutes and the machine's memory killed it
drc (84 min at six jobs)         open: 24 of 27 items fail in the 389 of 1,944 windows drawn,
                                 31,324 markers, most of them M4 spacing and bends (17,820)
                                 and V4 to V6 spacing (7,913); 350,778 more lie in rules that
                                 stock blocks break too and are not judged. No V1 marker is left
                                 (r14b: 2.48 million, from the rails over the partitions)
================================ =============================================================

So ``lvs`` alone needs more memory than the machine has, and the whole run dies where it
starts. Its help says that a hardened block of the project's own is taken as right only with
its own GDS and an earlier run in which drc and lvs passed on that GDS. The slice's own run
fails both (``rpe_slice:drc:*``, ``rpe_slice:lvs:shorts``), so the top's lvs presumably traces
the slices' layouts too; that reading is not verified. The top's routing check, which r14b
could not finish, now completes in nine minutes on the cleaner layout.

Flat timing and targets
-----------------------

``make project-checks`` ran on the sign-off netlists and parasitics of r15b and of the
partitions' repeated runs (``runs/r15-flat-timing.txt``, ``runs/r15-target-check.txt``).
Flat timing fails as the top's own timing does: -9,610.6 ps setup and -1,919.0 ps hold at SS
in the func mode. R12's answer into ``u_slice0`` reads -602.9 ps of setup (-1,598.0 ps into
``u_slice1`` in r14b) and the slices' miss paths -509.2 ps of hold. In the shift mode the new
latches ``u_lockup_top`` read -421.5 ps of hold at SS from the region table's ``scan_out``, on
r15b's routes. After routing the top's registers are clocked from 727.9 to 2,947.0 ps at SS
(mean 1,651.8 ps; 665 to 2,965 ps in r14b). The target check passes every target it can
measure and misses the summed IR drop, which needs the top's report.

Run r15c: the tree for the next pass
------------------------------------

Two changes were tried on the r15b placement in a scratch run and committed for the next
pass (commit 801d045); no layout has them yet.

* Port registers that find no leaf near their median get leaves of their own: up to 16
  within 25 um share a tree buffer, fed from the net of their branch within 150 um whose
  arrival suits the median, and corrected from their measured arrival by another feed or by
  up to three buffers in front of their own. The port registers' clocks went from 652-920 ps
  to 800-877 ps between the 1st and 99th percentiles (median 808 ps). The late end is the
  write port's address head, behind its clock gate, at 847 ps.
* The shift pass repairs only the chain links (``shift_hold_scan_only``): the data pins see
  the same tree and the same minimum port delays in both modes, and the main mode's repair
  stops where setup would break.

With both, the tree needs 3,460 hold buffers (3,426 func, 34 shift) in place of 5,507, setup
reads -427.4 ps (TNS -37.4 ns, against -122.8 ns in r15b), and the func mode keeps -61.2 ps of
hold at FF on data pins whose repair would break setup.

Weaknesses found and not mended in this pass
--------------------------------------------

* The channels still overflow at global routing (39,742 nets), so one detailed pass leaves
  330,019 violations and the extracted timing is set by detours.
* The port registers' spread is not yet within sign-off's 45.5 ps of their mean after the
  tree, even with the r15c step (800 to 877 ps); gated branches that arrive late, such as the
  write port's address head, need their clock gate fed earlier.
* The flow's route summary still counts the markers of the router's report, which lists at
  most 10,000 of each kind (64,647 for r15b against the router's 330,019).
* The top's ``lvs`` needs more memory than the machine has while the partitions' own drc and
  lvs fail, so the top has no whole sign-off run with a report, and ``record`` and the summed
  IR drop cannot be judged.
* The top's mutant draw on the RTL of fcdcf71 keeps one survivor (26, a ``u_lockup_top``
  latch's clock stuck at 1), which no test answers (``doc/verification.rst``).
* ``u_lockup_top`` reads -421.5 ps of hold at SS in the shift mode in flat timing, from the
  region table's ``scan_out`` on r15b's routes.
