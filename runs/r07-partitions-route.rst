Partitions from the scan database to GDS
========================================

The flow now runs past scan stitching through four more stages, each a make target with
content-hashed inputs: ``cts-L`` (``4_cts.odb``), ``route-L`` (``5_route.odb``),
``final-L`` (``final.odb``, ``final.def``, ``final.v``, ``final.gds``, one SPEF linked
under each corner's name, ``final.sdc``) and ``views-L`` (``views/L.lef`` and
``views/L_{slow,typical,fast}.lib``). ``signoff-L`` runs the whole sign-off of a level
and ``signoff`` every level. The region table was taken through all of them and through
sign-off. The slice, whose RTL changed twice while this ran (placed WNS -413.9 ps and then
-580.9 ps at commit dbee764), got no further than the clock tree.

Both corners, SS and FF, are loaded for every repair. Setup is judged at SS and hold at
FF. The extraction rules hold one process corner, so one SPEF serves all three corners.

Clock tree
----------

The tree is built in BUFx12 (LVT) with clock wires estimated on M5, sink clustering on,
and the gated branches balanced by the tree builder. Memory clock pins are taken off
before the tree is built. Each memory then gets its own BUFx12 at its clock pins, fed
from a tree net near it.

* Fed from the net above the leaves (region table, and slice run r07b), the memories'
  wires went onto the trunk. In the slice all 20 memory pins landed on one level-2 net,
  ``repair_clock_nets`` put two BUFx24 into it, and a quarter of the registers came 200 ps
  late: 527 ps of skew, 20,677 hold buffers and still -186 ps of hold at SS. That run was
  stopped.
* Fed from the nearest leaf, all nine register files shared one leaf in run r07c, whose
  60 fF of wire put their clocks 350 to 420 ps after the registers. Stopped too.
* Each memory now takes a leaf of its own (run r07f). The slice's memories stand up to
  112 um from any leaf, so their leaves still got long wires, and
  ``bitmap_hold_reg`` was clocked at 797 ps against 437 ps for ``s3_packet_end_reg``.

The region table keeps the feed from above the leaves. Its worst memory, the west column's
top descriptor bank, is clocked at 277 ps against 185 ps for the registers, which costs
hold buffers at its inputs (1,121 in all after the tree, 1,137 after routing).

After the tree the SDC is read again with ``::clock_tree_built`` set, so every port budget
takes its reference pin. Shift-mode hold is repaired in a second session with the shift
SDC and scan enable freed (a test enable held high stops the clock at every gate in
OpenSTA). On the region table it found 92 hold misses in shift (run r07e) and added 112
hold buffers, after 1,009 for func. A third session times the result in func mode again.

Fixes found on the region table
-------------------------------

The first whole sign-off (r07a) failed electrical, slack and routing on the layout:

* Scan enable was left unbuffered by stitching, with 13 ns of slew at 465 SE pins, because
  repair passes over a net under case analysis. The tree stage now lifts scan enable's
  case analysis for its first repair.
* Thirteen inputs met logic with no buffer (``port_buffers``). Every input now gets a
  BUFx4f at its pin before the tree.
* Hold at FF was -5.6 ps on ``cfg_wdata`` inputs. The hold margin went from 15 to 25 ps.
  The next pass (r07d) still ended at -38.5 ps, because setup repair on the global routes
  had taken out the input buffers and hold buffers of those ports. Setup repair now keeps
  existing buffers (``-skip_buffer_removal``), after the tree and on the global routes.
* Filler placement wants a filler for every threshold voltage (DPL-0050 for RVT).
* Six M4 spacing markers stay from the third routing pass on, each between the lowest
  pin (``read_data[0]``) of a memory and the memory stacked directly below it. Both
  columns are stacked without a gap in the floorplan. The router's passes are capped (8
  for the region table, 12 for the slice), since the other 56 passes changed nothing.

ASAP7's technology LEF has no antenna rules, so antenna repair is skipped with a message.

Results
-------

``final`` reads the extracted SPEF; the other stages are placement or global-route
estimates. Utilization after routing counts the filler cells.

==========  ==========  ========  ========  =======  ========  ====  ======  =====  =======
level, run  stage       WNS SS    TNS SS    hold FF  overflow  DRC   cells   util   runtime
==========  ==========  ========  ========  =======  ========  ====  ======  =====  =======
RT r07a     cts         -137.5    -1,380    4.2                      4,778   53.5   105 s
RT r07a     grt         -126.3    -2,467    4.4      0                       53.5
RT r07a     route       -114.7    -822      -3.1     0         6     4,786          864 s
RT r07a     final       -88.5     -342      -7.4               6     4,786          31 s
RT r07d     final       -91.3     -314      -32.6              6     5,225          35 s
RT r07e     cts         -137.0    -2,259    14.8                     5,325   53.8   67 s
RT r07e     grt         -120.4    -4,124    13.7     0               5,325   53.8
RT r07e     grt repair  -117.3    -1,009    6.7      0               5,362   54.0
RT r07e     route       -117.3    -1,009    6.7      0         6     5,362          967 s
RT r07e     final       -81.5     -468      8.0                6     5,362          35 s
RT r07e     views                                                                   33 s
RT r07g     cts         -135.2    -2,108    14.5                     5,357   53.9   64 s
RT r07g     grt         -115.8    -3,783    15.0     0               5,357   53.9
RT r07g     route       -115.8    -934      7.7      0         6     5,384   54.0   1,022 s
RT r07g     final       -77.1     -435      9.1                6     5,384          30 s
RT r07g     views                                                                   31 s
slice r07b  place       -413.9    -372,691                           71,249  53.9
slice r07b  cts         -286.0    -278,362  -153.9                   93,761  59.7   stopped
slice r07f  place       -580.9    -421,410                           70,998  54.0
slice r07f  cts         -375.1    -199,063  -185.1                   91,620  59.8   stopped
==========  ==========  ========  ========  =======  ========  ====  ======  =====  =======

Runtimes are for 4 threads (region table) and 8 (slice) on a shared machine. The route
stage of r07a ran 20 router passes, r07e 8. Hold at SS after r07e is 0.9 ps. The slice's
setup repair after the tree covered the worst fifth of the failing endpoints and took
694 s, and hold repair 266 s more for 17,578 buffers without reaching 0 (-185.1 ps at FF).
Its worst paths after the tree are ``wo_grant`` to the clock-gate enables of the
write-out queue (-375.1 ps), because the clock gates sit high in the tree and are clocked
300 ps ahead of the registers around them.

Sign-off of the region table
----------------------------

Run r07a (``build/signoff/rpe_region_table``, since overwritten): FAIL, 22 checks
passed, with electrical, slack, routing, gatesim, mutants and record failing. The
electrical and hold misses led to the fixes above.

Run r07e, with ``--record``: FAIL, 20 checks passed, among them placement, lvs, drc,
grid, ir, power, clocks, sdc, equiv and parasitics. What fails::

    fail slew/func/SS: 6 pins over; worst u_config.u_rdata_gate.u_icg/SE 0.3455 ns (at most 0.32)
    fail output_setup/func/SS: -0.078114 ns, cfg_rdata[34]_reg/QN to scan_out[0]; 13 of 107 endpoints miss
    fail setup/func/SS: -0.02666 ns, scan_in[1] to u_config.request_index[10]_reg/SI; 5 of 1677 endpoints miss
    fail rules/Metal_Spacing/M4: 6 in routing/violations.txt
    fail run/test=errors,seed=3: BENCH FAIL (errors): 2 errors

* electrical: the scan enable tree is 7% over the 320 ps slew limit at a few pins after
  routing. It was repaired on placement estimates only. A slew margin on that first
  repair, or a repair on the global routes with its case analysis lifted, should clear
  it.
* slack: only the scan ports miss, and hold now passes (3.6 ps). The chains start and end
  at flops far from the scan pins: the tail of chain 0 is a ``cfg_rdata`` port register at
  the north end of the west edge, about 330 um from ``scan_out[0]`` at the south-east
  corner, against 155 ps inside the block. The stitching has to take the flop nearest
  each scan pin as the chain's head or tail.
* routing: the six M4 markers at the stacked memories. The floorplan needs a gap of at
  least one M4 pitch between memories in a column.
* bench, coverage, mutants, gatesim: the bench test ``errors`` with seed 3 ends with two
  errors on the RTL of the working tree, and the netlists fail it alike. In run r07a every
  gate-level test had stopped at time 0 on ``a_credit_bound`` in ``rpe_top_ingress.sv``,
  which no longer happens.

Figures of r07e: setup -78.1 ps, hold 3.6 ps, 658 um2 of cells, wire 124,730 um,
49.4 mW.

Run r07g added a 20% slew margin to the first repair of the tree stage. Scan enable still
ends at 342.7 ps at the same clock gate's SE pin, so the margin did not reach it. By then
the bench had been fixed in the working tree, and bench, coverage, mutants and gatesim
passed. With the stale pending rows for those removed, what is left is open: routing
(the six markers), slack (scan ports, -76.1 ps at SS, hold 3.4 ps) and electrical (scan
enable slew). The verdict of r07g as run was FAIL only on those four stale rows.

Not run or not finished
-----------------------

A comment in the tree script was corrected after r07g, so the region table's stages rerun
from the tree on the next make. ``make signoff`` stops at the first level that fails;
``make -k signoff`` runs every level.

The slice run r07f was stopped after its func repair, ahead of the shift pass, because
hold did not converge (-185.1 ps at FF with 17,578 hold buffers, from 360 ps of skew
between registers). The slice therefore has no route, GDS, views or sign-off yet, and
its congestion was not judged. The top's stages were not run here. The slice's memory
clocks need another scheme before its routing is worth running: either the tree builder's
own macro tree, which clocks memories early and so helps their input hold, or a branch of
their own from a net near the root. Its clock gates need to sit nearer their registers,
or the enables that reach them to come from earlier flops.
