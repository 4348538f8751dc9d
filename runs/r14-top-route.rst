First layout of the top
=======================

Runs r14a and r14b take the top from its clock tree through global and detailed routing to a
GDS, with the partitions as routed and streamed in runs r13a (region table) and r13g (slice).
The result is dirty: the routes detour around full channels, and one detailed pass leaves
529,673 router violations. It is the layout that the top's first whole sign-off run judges.

Why FastRoute could not route the top
-------------------------------------

Over a partition only M7 is free, and M7 runs north to south. In the congestion report of
run r13f, 9,796 of the listed vertical edges over the slices have a capacity of 0, and the
guides of the final routes lie over the partitions on M2 (30,556), M3 (19,900), M4 (5,332) and
M5 (3,986), against 445 on M7. The beat spine net ``beat_data[304]``, which joins a driver in
the channel above slice 1 to four slice pins that all stand at x = 55.02 um, went west to the
strip at x = 1 to 12 um and back, in steps of one cell on alternating layers, rather than down
M7 at x = 55 um. FastRoute routes in two dimensions and assigns layers afterwards, and here it
did not put the vertical routes over the slices on M7, where the capacity is.

CUGR, which the same global router offers with ``-use_cugr``, routes in three dimensions. From
the r13f tree, in a scratch session without pin access (run r14a), it put 9,834 route guides on
M7 over the partitions and left 20,712 nets overflowing after its pattern stages, with 366,272
of wire overflow in its own measure. The top's setup now sets ``route_use_cugr``; the
partitions keep FastRoute. On the r14b tree below, scratch sessions with layer adjustments of
0 and of 0.1 on every layer, and with 0.5 on M2 and the flow's values above, left 372,893,
434,932 and 380,094 of wire overflow, so the adjustments are not what limits it.

The top's clock tree on the routed views
----------------------------------------

The top's tree is now built against the partitions' routed views (``make views-LEVEL``), which
the Makefile makes a prerequisite and hashes, instead of their clock-tree views. After the
tree, setup reads -251.4 ps at SS (-520.8 ps in run r13f) and hold -126.5 ps at FF (run r14b).
Hold repair stopped at its cap in both modes: 6,092 buffers for 6,483 endpoints in the func
mode and 6,823 for 3,734 in the shift mode, 12,915 in all. The registers' clock arrivals
spread from 556 to 751 ps between the 1st and 99th percentiles, and the input flops
``u_ingress.pin_beat`` reach 930 ps, so their hold against ``rx_data`` needs 290 ps that the
port's budget, measured from the mean arrival, does not give.

Global routing by CUGR
----------------------

On the r14b tree CUGR leaves 45,551 nets overflowing after its maze stage, with 447,535 of wire
overflow in its own measure and 2.54 m of wire (run r14b). Counted from the guides, per cell of
the routing grid:

============ ========================== ========================== ==========================
layer        channels                   south strip                west strip
============ ========================== ========================== ==========================
M3 (up)      mean 5.6, 15% over 85%     mean 5.2, 8% over 85%      mean 16.5, 75% over 85%
M4 (across)  mean 14.5, 67% over 85%    mean 14.6, 78% over 85%    mean 8.1, 30% over 85%
M6 (across)  mean 7.0, 53% over 85%     mean 7.4, 60% over 85%     mean 3.7, 12% over 85%
M7 (up)      mean 3.3, 11% over 85%     mean 2.1, 2% over 85%      mean 5.4, 17% over 85%
============ ========================== ========================== ==========================

The capacities per grid cell are 15.8 tracks on M3, 11.9 on M4, 8.9 on M6 and M7; over the
slices M7 holds a mean of 3.4. M2, with 14.6 tracks across, holds a mean of only 1.6 in the
channels, so CUGR leaves the lowest layer across nearly empty where the others overflow; why
is not found yet. The channels and the south strip run out of tracks across
(M4, M6), since only they carry routes east and west, and the west strip runs out of tracks
up and down (M3). The nets' horizontal spans add to 440 mm, 211 mm of it on the 19,256 nets
that repair and hold buffering created and 139 mm on synthesis's own nets, against about
28 mm for the write-out buses and 13 mm for the FIFO head. So the hold buffers and the
spread of the top's logic along the channels fill them, more than the buses do.

Detours of 200 to 300 um then load nets in the write ports (197 fF on
``u_write_port0.u_data.tail[123]_reg/QN``) and the clock, and setup reads -6,498.6 ps on the
global routes.

Detailed routing and GDS
------------------------

One detailed pass took 85 minutes at eight threads, up to 39 GB, and left 529,673 violations
(the router's own count, DRT-0199; its report lists at most 10,000 of each kind, so the flow's
count of 70,119 from the report is low). The top stage stops after that pass, since later passes would
spend hours on violations that only a less crowded channel removes. The GDS has every signal
via (141,900 V1 to 56,805 V6) and the partitions' streams. Extracted, setup reads -9,706.8 ps
at SS and hold -1,922.7 ps at SS, both on detoured nets (run r14b). The picture
``runs/rpe_top_route.png`` shows the top's M7 routes over the slices.

Sign-off of the top
-------------------

The whole run (``make signoff-rpe_top``'s command, eight jobs) judged 24 checks in 37 minutes:
16 passed (among them the benches, coverage, mutants, gate-level runs, placement, grid,
power, parasitics, corners, macros and the constraints' checks) and 8 failed. The sign-off
process then grew to 46.7 GB while its DRC windows ran (100 of 389 were done) and the
machine's memory stopped it, so the run wrote no report and ``runs/signoff.csv`` has no row
for the top.

============== ============================================================================
check          what failed (run r14b)
============== ============================================================================
structure      80 lockup latches and 35 constant outputs not listed under ``[[allow]]``
crossings      the shift-mode entry for ``rst_n`` matched nothing: in the shift mode the
               synchronizer's first stage takes its scan input, so ``rst_n`` reaches no flop
equiv, rtl     16 lockup latches ``u_lockup_slice0.g_chain[*].u_latch``, whose input the
               stitcher moves from ``scan_in`` to the end of the top's own chain segment
slack          -9.707 ns setup and -1.923 ns hold at SS, -1.117 ns output hold at
               ``sem_valid``, -2.10 ns pulse width at a clock pin with 2.3 ns of slew
electrical     8,281 pins over the slew limit at SS (up to 18.38 ns), 645 over the load limit
clocks         port-register skew 1.371 ns at SS, clock-pin slew up to 2,347 ps at TT
ir             14.4% drop on VDD and 199% on VSS, the second from supply shorts
============== ============================================================================

The first two were the configuration's: the latches and the constant bits (the six low
address bits of each write port and bits 63 to 41 of ``sem_increment``) are now listed with
their reasons, and the shift-mode crossing entry is removed. Run alone, both checks pass
(``--only structure,crossings``, out folder ``build/signoff/rpe_top_structure``). The other six
are pending rows with these figures.

The routing check then ran apart (``--only routing,drc,lvs,levels,goals,faults``): it checks
the routes in strips, and its first strip, 28.8 um wide over the west strip, took 17.5 minutes
and found 43,712 markers. At that pace the whole die would take over three hours, so it was
stopped.

The checks that judge the run as a whole ran apart too: ``levels`` is OPEN, since the
partitions' own runs are OPEN on their pending rows; ``goals`` passes with the bench's figures
(65 cycles a packet, 10 for a miss; ``--only bench,goals``); ``faults`` has no entry (N/A).

DRC, and the top's rails over the partitions
--------------------------------------------

Run apart (``--only drc``, out folder ``build/signoff/rpe_top_drc``, 73 minutes at ten jobs,
the sign-off process steady at 9 GB), the deck drew 389 of the die's 1,944 windows and failed
31 of its 34 items. Most markers are V1 spacing: 1,244,887 of V1.S.1 and 1,237,490 of V1.S.2.
The first of them lies at (87.13, 99.37) um, over slice 2, between two V1 cuts 24 nm apart in
y: one in a VSS rail of the top at y = 99.36 um, one in a rail of the slice, whose rows are
offset by its placement. The top's M1 and M2 supply rails run the whole width of the core,
1.08 to 535.14 um, with a V1 array of 14,835 cuts each: pdngen draws the followpins of the
top's rows (which stand in the west, middle and east strips at every height) straight across
the partitions, although the partitions' grid has a halo. 2,476 of the top's 2,634 rail
pieces on M1 and M2 cross a partition. Over the slices they lie on the slices' own rails and
wiring, which explains the V1 markers; whether they also cause the 199% drop on VSS is not
yet checked. The other
failing rules are spacing, width and bend markers on M2 to M7 and V2 to V6, from the router's
violations. The cause is the order of the floorplan: the top builds its grid in its own floorplan script,
and tapcell cut the rows at the partitions' halos only afterwards, while pdngen draws the
followpins along the rows as they stand (the partitions build their grid after tapcell, and
none of their rails crosses a memory). The top's floorplan now runs ``cut_rows`` with the
same halos ahead of its grid (commit 64ccada). A scratch floorplan of the same netlist then
has 7,398 rail pieces on M1 and M2 and none over a partition, with the same 2,632 endcaps and
1,793 taps. The r14b layout predates the fix.

Weaknesses found and not mended in this pass
--------------------------------------------

* The top's rails over the partitions (above; mended in the flow, not yet in a layout).
* The stitcher starts each of the top's chains at ``scan_in``, so the lockup latches ahead of
  slice 0 take the end of the top's own segment where the RTL gives them ``scan_in``, and equiv
  and rtl fail on them. Ending each chain with the top's segment after the region table, behind
  a lockup latch of its own, needs an RTL change, whose reason is this run.
* The flow's route summary counts the markers in the router's report, which lists at most
  10,000 of each kind: it read 70,119 for the top against the router's 529,673. Figures here
  are the router's (DRT-0199).
* CUGR leaves M2 nearly empty in the channels while M4 and M6 overflow; the cause is not found.
* Every level's pins straddle its outline: ``place_pin_row`` centres each pin on the edge, so
  half of its 0.192 um length lies outside. The slice's LEF has ``beat_data[0]`` up to
  74.616 um against a height of 74.52 um, and the top's global router warns of its own pins.
* The top's whole sign-off run needs more than the machine's 47 GB on this layout; which check
  held the memory is not known.

Run r14c: the floorplan with the rails cut
------------------------------------------

The top was built again from its floorplan with the rows cut first (commit 64ccada) and taken
to global routing. The floorplan has no rail over a partition. Placement and the tree came out
as in r14b: the tree reads -251.4 ps again, with 12,915 hold buffers. Placement reads -121.1 ps
at SS against -50.7 ps in r13e, on the top's own paths (``u_write_port0.u_data.tail_valid_reg``
to ``wr0_wstrb``); the partitions' views changed from placed to routed in between, and why the
same placement reads worse is not found. CUGR
leaves 45,718 nets overflowing (45,551 in r14b), with 451,142 of wire overflow, and setup reads
-6,935.4 ps on the global routes. So the rails over the partitions were not what filled the
channels. They were a fault of their own. The top was not routed further in this pass.
