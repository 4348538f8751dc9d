The top's global routes: clock nets routed first
================================================

Run r25 looks for the cause of the clock nets' detours on the top's global routes and routes
the clock nets ahead of the others. All runs use r20g's placement and the r18b and r18a views
and stop at global routing, with the stages run directly at four threads. r25a routes r22d's
tree again, r25b builds the tree again from r22d's scan database with a constraint change,
and r25d to r25g route r25b's tree. The probes that decided between the ways of routing the
clocks first (r25c) ran the global-route stage's commands on r22d's global-route database
without pin access, which reproduced the stage's figures exactly (20,150 of overflow,
-5,367.5 ps). Figures are at SS unless named otherwise. No run was routed in detail.

Cause
-----

CUGR orders the nets by the size of their boxes and routes them in three stages, and the
second and third stages reroute every net that still overflows. The clock nets are among
them, and the third stage, a maze route, keeps neither their layers (M4 to M7) nor their span.
Routed alone, with every other net marked special so that the router passes it over, the
1,123 clock nets take 58,005 um of route, all on M4 to M7, with no overflow. Routed with the
other nets (r25a, r22d routed again) they take 85,775 um, of which 14,548 um run on M2 and
M3. The ingress entries' leaves run up to 8.8 times their own route: ``clknet_leaf_27`` of
``g_entry[2]``, whose 20 registers lie within 90 um of each other, runs east to x 444 um and
back through M2 to M7 (1,009 um against 115 um). The registers are then clocked from 960 to
3,993 ps (late, at SS).

The stage's options do not reach this. With ``-critical_nets_percentage 10`` the clock nets
still took 81,830 um (M2 and M3 14,919 um), with the clock layers at M5 or M6 and up they
overflowed more, and neither the clock nets' double-spacing rule nor ``-resistance_aware``
changed a route.

Fix
---

With ``route_clocks_first`` (``flow/lib/global_route.tcl``, set by the top) the stage writes
its database after pin access and runs itself once more on it, in a session of its own, where
the other nets are marked special and only the clock nets are routed. That session writes the
clock routes, their guides and their parasitics on those routes. The stage then draws each
wire of the clock routes as an obstruction along the nearest track of its layer, marks the
clock nets special, routes the other nets, and takes the obstructions away again. The clock
nets' guides are read from the clock pass before the other nets are routed, because
``read_guides`` replaces every net's guides, and their parasitics are joined to those of the
other nets before both are read, because ``read_spef`` drops the parasitics of every net that
its file does not name.

Three simpler ways did not work (trials r25c):

- Routing the other nets incrementally after the clock pass reroutes them with FastRoute, not
  CUGR (the stack of the running stage shows ``FastRouteCore::mazeRouteMSMD`` under
  ``GlobalRouter::updateDirtyRoutes``). It had not finished the 49,333 nets after 14 min.
- A second ``global_route`` in the same session routed the other nets to 62,225 of overflow,
  with the clock wires as obstructions or without them (49,599 with every adjustment at
  zero), where the same nets in a session of their own overflow by 14,006 without the clock
  wires and by 16,938 with them.
- ``read_global_route_segments`` replaces every route in the session and rejects CUGR's own
  segments of some nets (GRT-0263, a pin not covered), so the two passes' routes cannot be
  joined in the router.

::

  [INFO FLW-0002] clock routes done at 387 s
  [INFO FLW-0151] clock routes: 1123 nets, 15587 wires held as obstructions
  Total wire overflow:   17052
  [INFO FLW-0050] grt: -4489.8 ps worst slack, -2479519.3 ps TNS, 85.5% utilization

Scan paths in the main mode
---------------------------

The worst setup after r22d's tree, -420.8 ps, ran from the lockup latch of ``scan_in[8]``
into ``u_slice0``'s ``scan_in[8]``, a path that the main mode times because the scan flops'
SI checks carry no condition on SE. A trace of the top's database (``4_cts.odb``) and of the
partitions' netlists shows that all 96 lockup latches drive only scan inputs: 80 partition
``scan_in`` pins, each of which reaches the SI pin of one scan flop inside its partition
through buffers and hold cells, and the SI pins of 16 top flops, the first of each chain's top
segment. With ``scan_en`` held at 0 by this mode's case analysis every scan flop takes its D
input, so nothing that a latch launches is captured. The main mode now cuts the paths from the
latches (``constraints/rpe_top_func.sdc``); the shift mode times them, and the ports' own
budgets stay. Run r25b took the tree again from r22d's scan database with this change.

Results
-------

======================================= ============ ============ ============ ============ ============
figure                                  r25a (r22d)  r25b         r25d, r25f   r25e         r25g
======================================= ============ ============ ============ ============ ============
setup after the tree                    -420.8       -517.2       (r25b)       (r25b)       (r25b)
TNS after the tree (ns)                 -14.2        -3.8         (r25b)       (r25b)       (r25b)
hold after the tree, SS and FF          -163.2,      -163.5,      (r25b)       (r25b)       (r25b)
                                        -124.4       -124.6
CUGR overflow                           20,150       20,397       17,052       15,025       16,372
setup on the global routes              -5,367.5     -5,505.9     -4,489.8     -7,405.5     -4,350.8
TNS on the global routes (ns)           -3,301.6     -3,035.3     -2,479.5     -2,250.2     -2,002.4
hold on the global routes, SS and FF    -2,907.8,    -2,359.2,    -313.4,      -313.3,      -313.4,
                                        -2,806.5     -2,236.1     -255.1       -255.0       -255.1
clock nets' route (um)                  85,775                    58,007
register clocks on the global routes    960 to                    839 to
                                        3,993                     1,296
west strip M3 guides, of its tracks     61%                       60%                       69%
M2, M3 and M4 bins over 100%            5, 0, 79                  3, 0, 138    27, 0, 135   4, 1, 140
======================================= ============ ============ ============ ============ ============

Times in ps unless named, registers late at SS. r25d is r25b's tree with the clock nets
routed first, r25e is r25d with M2 held back by 0.15 in place of 0.3, and r25g is r25f with
M3 held back by 0.4 in place of 0.5, the committed flow. The bins are
``scripts/guide_demand.tcl``'s. In r25d the clock guides were read after the other nets were
routed, which dropped every other net's guides. r25f is the committed flow, which reads them
first: it gave r25d's figures exactly, with guides on all but 89 of the 49,331 other nets (as
in r25a), and its bins are those above.

What the runs show
------------------

Routed first, the clock nets keep their own routes (58,007 um, all on M4 to M7, in r25d), and
the registers are clocked from 839 to 1,296 ps on the global routes (mean 998.3 ps) against
960 to 3,993 ps before. Hold on the global routes went from -2,359.2 to -313.4 ps, TNS from
-3,035.3 to -2,479.5 ns and the overflow from 20,397 to 17,052. The worst setup in r25d is set by
signal nets of the ingress: ``u_ingress.pin_beat[155]_reg`` into its FIFO entries at
-4,489.8 ps, six stages with one logic cell, where the wire from the pin flop to the entries
detours around the west strip.

CUGR's bottleneck after r25d is M2 at x 12 um, y 173 um, the west strip's edge. With M2 held
back by 0.15 (r25e) the overflow fell to 15,025 and TNS to -2,250.2 ns, but the worst setup
went to -7,405.5 ps and the worst signal path to -6,603.0 ps (``u_ingress.entry[4014]_reg``
into ``held_packet[100]``), and M2 bins over 100% rose from 3 to 27. M2 stays at 0.3. The
worst path of r25e, ``u_miss.g_pending[3].stored_page[7]_reg`` into the SI pin of
``beat_byte_en[31]_reg``, is a link of the top's own scan segment, which the main mode still
times although no scan flop takes SI there.

Holding back less of M3 (r25g) gave the west strip's nets more room there: its M3 guides rose
from 60% to 69% of the tracks with a single bin over 100%, the overflow fell to 16,372, setup
on the global routes to -4,350.8 ps and TNS to -2,002.4 ns. On r25f's database M5 at 0.25 in
place of 0.35 gave 15,068 of overflow but -4,650.6 ps, and both changes together 15,227 and
-5,914.8 ps, so M5 stays.

With the clock nets first, M4 carries more of the congestion: its bins over 100% went from 79
(r25a) to 138 (r25f), the south strip's M4 guides from 69% to 72% of its tracks and the west
strip's M5 from 55% to 60%, while its M3 went from 61% to 60%. The clock nets alone put 28,783 um on
M4. The hottest bins are M4 in the south strip (x 75 to 330 um, up to 139% of the tracks in
r25e) and at the mouths at y 173 um.

The worst setup after r25b's tree is the reset pin's bound: ``rst_n`` takes the 40% input
delay counted from the mean register, about 982 ps late, under a one-period
``set_max_delay -ignore_clock_latency``, which drops the capture clock's latency but not the
reference's. It reads -517.2 ps, and -528.0 ps on r22d's tree with the constraints of
16ce740. The r22 trials ran on a branch without the reset's input delay (1d91efd).

The input flops' hold (-163.5 ps after the tree) is not skipped by the flow's hold repair but
cannot be repaired with delay. At ``u_ingress.pin_beat[245]_reg`` on r22d's tree the repair
put one ``HB4xp67`` (74 ps) at the pin and stopped: the path keeps -167.9 ps of hold against
147.2 ps of setup, so the two together are short by 20.7 ps and any delay that meets hold
breaks setup. The flop is clocked at 1,131.5 ps late against the reference's 865.8 ps early, and
the derates take about a tenth of that latency. Only a flop clocked nearer the mean (or
earlier) meets both.

Not done
--------

- The overflow is not zero (16,372) and setup on the global routes (-4,350.8 ps) is far from
  -45 ps. With the clock nets routed first, the worst paths are signal nets of the ingress
  that detour around the west strip's congestion, and M4's bins in the south strip are the
  hottest. A placement that gives the FIFO and the south strip room was not tried.
- The input flops' hold was explained, not repaired, and ``rst_n``'s bound was not changed.
- The links of the top's own scan segment into SI pins are still timed in the main mode. The
  lockup latches' cut does not cover them, and cutting every SI pin would reach the partitions
  in flat timing, whose own constraints time their scan inputs.
- An obstruction stands for a clock wire on one track of its layer. How CUGR weighs it against
  a routed wire was judged only by the overflow (14,006 without the clock wires, 16,938 and
  17,478 with them). The clock pass runs without timing: with the views and constraints read,
  CUGR put 13,079 um of the clock routes on M2 and M3 even alone.
- No run was routed in detail, no sign-off run was made, and the clock routes' guides were not
  checked by a detailed router.
