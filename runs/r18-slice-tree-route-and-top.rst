The slice's tree routed, and the top's feed and congestion
==========================================================

Run r18 merges the slice's tree changes (branch ``slice-tree``, trials r17d to r17i) into
main at commit e55e356 and builds with ``make``: the region table again through its whole
sign-off run (its clock-tree script changed), the slice from its tree to its views and its
whole sign-off run, and the top from its tree to GDS on the new slice views. Probes read the
slice's clock paths on the r17b layout, a trial routes the slice's clocks on M4 and up, and
a trial feeds the top's slices from the clock port.

Region table (r18a)
-------------------

The clock-tree script gained the slice's gate levelling, which the region table does not
use, so its stages from the tree on ran again (13 min at four threads). Its whole sign-off run
(``-j 3 --record``) ended ``SIGNOFF PASS`` with 27 checks passed and the same figures as
r16a and r17a: setup +2.45 ps and hold +11.0 ps at sign-off; ``runs/signoff.csv`` did not
change.

The slice's tree and global routes (r18b)
-----------------------------------------

The tree stage repeated trial r17i exactly: -331.0 ps of setup at SS with -77.2 ns of TNS, and
53 clock gates moved up 87 tree buffers in all. The global routes read -723.2 ps with a wire
overflow of 101 (r17b: -629.6 ps and 176), 87 congested gcells, in two places: over the
write-combining tag table (x 375 to 425 um) and beside the mask and bitmap memories (x 200
to 250 um).

The slice's detailed route (r18b)
---------------------------------

The detailed route ran its 20 passes at eight threads in 2 h 49 min, peak 34.6 GB, with
the trials above beside it at three and four threads:

======= ========== ======= ========== ======= ==========
pass    violations pass    violations pass    violations
======= ========== ======= ========== ======= ==========
0       64,708     7       925        14      134
1       20,995     8       775        15      136
2       20,078     9       683        16      123
3       4,469      10      453        17      123
4       2,237      11      315        18      88
5       1,497      12      166        19      69
6       1,075      13      145
======= ========== ======= ========== ======= ==========

All 69 lie over the write-combining tag table (x 375 to 425 um), as r17b's did: 26 metal
spacing, 20 end-of-line keep-out, 10 shorts, 7 rechecks and 6 end-of-line spacing, most near
the M5 straps' via stacks at x 390, 401 and 406 um. Extracted, the slice reads -655.2 ps of
setup and -260.5 ps of hold at SS (-263.7 ps at FF); r17b read -658.1 and -284.3 ps.

The routing ECO (r18b)
~~~~~~~~~~~~~~~~~~~~~~

A routing ECO stage now stands between detailed routing and final (``flow/lib/eco_route.tcl``,
``make eco-LEVEL``): it reads the router's last report line by line (an unread line stops it,
seen on a copy of r17b's report with one line changed), and routes again the nets that the
report names and every signal net with a pin within 1 um of a marker, global routes first.
On r18b it chose 1,171 nets for the 69 violations (45 named). Its first try stopped two
minutes into the router's first pass on DRT-1231, a pin without an access point
(``u_rotator.s2_data[399]_reg/SE``) on a net that it had not chosen; the stage now takes that
pin's net too and runs the router again. The second try went past it, but its first pass
covered the whole die again, as a full route does: 15,380 violations at 30% of it, the count
of r18b's own first pass at 30%. Ten passes would then cost about as much as the full route
and end above the 69 it started from, so it was stopped after 25 minutes. The stage now runs
only where a level sets ``route_eco 1``, and none does; the slice's final stage took the
router's database as it was. How to route the changed nets alone, with the other wires
held (the special-net route that some flows use), was not tried.

The slice's whole sign-off run (r18b)
-------------------------------------

``signoff run signoff/rpe_slice.toml -j 4 --record`` took 57 minutes, beside the top's
placement and tree, and ended ``SIGNOFF OPEN`` with 20 checks passed, the same seven open as
in r17b, each on its row in ``signoff/pending``:

=============================== ============================ ============================
item                            r17b                         r18b
=============================== ============================ ============================
setup at SS                     -567.3 ps                    -655.2 ps, 4,959 endpoints
                                                             (s4_valid_reg to the cache's
                                                             miss gate)
hold at SS                      -284.3 ps                    -260.5 ps, 3,605 endpoints
                                                             (bitmap scan links, SI pins)
output setup at SS              -91.2 ps at scan_out[9]      -80.1 ps at wo_data[184]
pulse width                     -124.1 ps at                 passes
                                invalidate_q_reg
lvs                             11 shorts                    5 shorts
routing markers                 110, 21 of 25 items          62, 15 of 19 items (10 shorts)
drc, windows drawn              M4.S.2, M5.S.2 fail          M4.S.2, M5.S.2 and M4.AUX.3
                                                             fail (74 of 368 windows)
slew over 320 ps at SS          3,435 pins                   3,322 pins
clock-pin slew at TT            481.3 ps                     239.6 ps at s4_packet_end_reg
port-register skew at SS        217.4 ps                     166.6 ps (reset_n_reg at
                                                             0.515 ns, mean 0.682 ns)
static drop, VDD                0.999%                       0.999%
=============================== ============================ ============================

The tree's changes halved the clock-pin slew and cut the port-register skew and the hold
miss; setup lost 88 ps at sign-off against r17b, while the tree stage had gained 91 ps, which
the global routes' -723.2 ps (r17b: -629.6 ps) already showed; which paths moved was not
read. Every routing marker and drc marker lies over the tag table, so the slice's drc and
lvs still fail there, and the top's lvs still cannot take the slice as a checked block.

The slice's clock paths (probe of r17b)
---------------------------------------

On the extracted r17b layout at SS (``read_spef`` of its sign-off corner), the registers'
clocks arrive at 608 ps at the earliest, 702 ps at the median and 1,089 ps at the latest, with
the latest percent over 1,061 ps. Two clock paths show why:

- The ungated registers' branch starts with eleven ``delaybuf_*`` cells in a row (240 ps),
  which the tree builder added to balance this branch against the gated ones, and reaches
  the register at 617 ps.
- A gated branch runs five tree levels to 212 ps, then a net of 55 fF (``clknet_3_0_1_clk``)
  whose load buffer sees 236 ps, then a leaf, the clock gate and three levels of its own
  tree (702 ps). The branch through ``u_wcbuf.u_s6_gate`` has two such nets, of 137 and
  175 ps, and clocks the write-combining buffer's ``write_data`` registers at 943 ps.

The routed ``clknet_3_0_1_clk`` spans 150 um, and most of it lies on M2 and M3 in steps of a
few microns: the slice's clock nets may use M2 to M6 (``clock_min_routing_layer M2``, set in
r09 when the tag rows' leaves on M4 to M6 took most of the overflow), and M2 and M3 have 46
and 36 ohm/um against 19 ohm/um for M5, on which the tree was estimated. So the routed
latency runs past the tree stage's estimate where the global router put clock wires low.

Slice clocks on M4 to M6 (trial r18c)
-------------------------------------

The r18b tree was routed globally twice in scratch folders at three threads, once as the
project routes it and once with ``clock_min_routing_layer M4``, and the registers' clock
arrivals were read on the global routes:

============================== ======================= =======================
figure                         clocks on M2 to M6      clocks on M4 to M6
============================== ======================= =======================
wire overflow                  101                     341 (M4 173, M5 73, M6 65)
setup at SS                    -723.2 ps               -658.1 ps
TNS at SS                      -260.7 ns               -235.3 ns
clock arrival, median          718.1 ps                699.9 ps
clock arrival, 99th percentile 1,060.1 ps              888.1 ps
clock arrival, latest          1,086.0 ps              921.8 ps
============================== ======================= =======================

The first equals r18b's own global route, so the trial repeats the project's stage. Clocks on
M4 and up take 170 ps off the latest registers (the write-combining buffer's ``write_data``,
where r17b's worst hold lies) and 65 ps off setup, but not the median, which the delay chain
sets, and they triple the overflow, in the same two places. The project's detailed route
went on with clocks on M2 to M6, because r17b's 120 violations were left where the global
routes overflow and the run is meant to clear drc and lvs; the trial's change waits for a
remedy of the tag table's crowding.

The top's slice feed (trial r18d)
---------------------------------

The top's tree fed each slice from ten levels above its leaves, which on r17h's tree is the
root's delay chain (``delaynet_47_core_clk``). The top's own registers are clocked at about
694 ps (the port registers' median), a slice's registers some 700 ps after its clock pin, so
every path into a slice needs hold delay and r17h's repair stopped at its cap with 6,271 hold
cells. The trial ran the tree stage's main-mode session (``flow/lib/cts.tcl``) on r17h's
stitched database and the r17b slice views, with the walk taken forty levels up, which ends at
the clock port, and then the global route stage:

=================================== ========================= =========================
figure                              r17h (ten levels)         r18d (the port)
=================================== ========================= =========================
slices fed from                     delaynet_47_core_clk      clk, 26 to 191 um from
                                                              their pins
clock at the slices' pins (SS)      not read                  199 to 285 ps
port registers, median              694.5 ps                  693.2 ps
hold cells, main mode               6,271, at the cap         6,064, below the cap
setup after the tree, SS            -329.6 ps, TNS -121.8 ns  -271.0 ps, TNS -7.0 ns
CUGR wire overflow                  45,841                    27,682
setup on the global routes, SS      -19,553.2 ps              -17,115.5 ps
=================================== ========================= =========================

r17h includes the shift pass's 421 hold cells and r18d does not; r17h's slice pins were not
read at this stage (after routing, ``u_slice2/clk`` read 235 ps). The port stands at the
middle of the west edge and the feed buffers drive wires of up to 191 um to the slices'
pins, so the pins still see 199 to 285 ps. The change takes the repair below its cap and
most of the TNS away, and ``flow/rpe_top/setup.tcl`` now walks forty levels (commit
7a822ee).

Where the top's global routes overflow
--------------------------------------

CUGR writes no congestion report, so ``scripts/guide_demand.tcl`` reads the route guides of a
global-route database and sets their length on each layer against the tracks of each strip,
of the partitions and of 5.4 um bins outside the partitions (each guide counted once, in the
bin of its centre line). On the r17h and r18d global routes:

=================================== ==================== ====================
figure                              r17h                 r18d
=================================== ==================== ====================
west strip, M3 / M5 / M7            92% / 72% / 62%      91% / 71% / 61%
south strip, M2 / M4                64% / 76%            62% / 74%
bins over 100%, M2 / M3 / M4        32 / 76 / 105        19 / 61 / 78
guides on M3 over the slices        2,477 um             135 um
hottest bins                        west strip's east    south strip, x 75 to
                                    column, M3, y 189    105 um, M2 and M4 (to
                                    to 255 um (to 163%)  139%); west strip, M3,
                                                         y 125 to 170 um (130%)
=================================== ==================== ====================

The overflow lies in two places: the west strip, where the ingress FIFO's 5,144 entry flops
and the beat spine to the four slices run upright in at most 12 um on M3 and M5, and the
south strip at the west end of the write ports, under the slices' write-out pins. Over the
slices M7 carries 617 to 646 mm of guides and no 5.4 um bin there is full. Neither place
changes without a change of the floorplan or of the ingress FIFO's place; that is left to
closure.

The top on the new views (r18e)
-------------------------------

``make final-rpe_top`` on commit 3d96911 placed the top again (the slice's views are
floorplan inputs) and built its tree with the slices fed from the clock port:

=================================== ==================== ====================
figure                              r17h                 r18e
=================================== ==================== ====================
setup after placement, SS           -157.0 ps            -146.6 ps
hold cells after the tree           6,692 (at the cap)   5,747
setup after the tree, SS            -329.6 ps,           -328.7 ps,
                                    TNS -122.2 ns        TNS -14.9 ns
CUGR wire overflow                  45,841               34,662
setup on the global routes, SS      -19,553.2 ps         -11,515.0 ps
violations after one detailed pass  140,057              109,210 (49 min, 21.9 GB)
setup, extracted, SS                -15,608.9 ps         -10,963.2 ps
hold, extracted, SS                 -3,744.5 ps          -2,433.6 ps
=================================== ==================== ====================

The region table's whole sign-off run was repeated on its newly streamed GDS (r18a, PASS).

The top's whole sign-off run (r18e)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/rpe_top.toml -j 4 --record`` ran alone on the machine under
``/usr/bin/time -v``. After 37 minutes the kernel's out-of-memory killer stopped it, with
the sign-off process itself (python3) at 47.8 GB resident, as in r17h (47.9 GB) and at the
same point. It had judged 26 checks and written no report: 19 passed (lock, size, structure,
design, equiv, crossings, grid, bench, gatesim, parasitics, placement, corners, coverage,
macros, rtl, power, exceptions, constrained and sdc), rebuilt, frozen and antenna were N/A,
and electrical, slack, clocks and ir were open, each on its row in
``signoff/pending``, which now gives r18e's figures: -10.963 ns of setup and -2.434 ns of hold
at SS, 14.45% of static drop on VDD. routing, drc, lvs, levels, mutants and the rest were
not reached. The slice's own run fails drc and lvs, so the top's lvs still has the slice
traced with the rest, and the process's growth in the last minutes fits that reading; it was
not verified. So the top still has no whole run with a report.
