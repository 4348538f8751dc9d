Revision B: the semaphore ECO
=============================

Revision B of ``rpe_top`` is an ECO on revision A's routed layout. The chip's next floorplan
moves the NoC stop that serves semaphores to the east and tightens the budgets of the write
ports and the semaphore bus, so the ``sem_*`` pins leave the north edge for the east edge and
the port delays rise. Revision A stays the closed design: its RTL, scripts, constraints and
sign-off configuration are unchanged, and both revisions are delivered.

Changes
-------

================================ ================================= =====================================
item                             revision A                        revision B
================================ ================================= =====================================
``sem_*`` pins (132)             north edge, ending 6 um short     east edge, ending 6 um short of the
                                 of the north-east corner, M5      north-east corner, M4
write ports ``wr0_*``, ``wr1_*`` 40% outside, constrained at 50%   50% outside
semaphore bus ``sem_*``          40% outside                       45% outside
func constraints                 ``constraints/rpe_top_func.sdc``  ``constraints/rpe_top_eco_func.sdc``,
                                                                   which sets the semaphore budget and
                                                                   reads revision A's file
shift constraints                ``constraints/rpe_top_shift.sdc`` the same file
sign-off configuration           ``signoff/rpe_top.toml``          ``signoff/rpe_top_eco.toml``
================================ ================================= =====================================

The pins keep revision A's order and pitch (0.192 um), counted towards the corner, and stand on
the east edge from y 326.2 to 351.4 um. The write ports were constrained at 50% in
revision A already. Revision B's main-mode file sets the semaphore budget to 45% and reads
revision A's file, so every other constraint and exception is the same in both, the input delay
of ``rst_n`` and the lockup latches' false path among them. ``make check-eco-constraints``
(``scripts/check_eco_constraints.tcl``) records the constraint commands of both files and fails
on any difference beyond the four semaphore port delays. The function does not change, so
revision B has no RTL or test change and no patch in ``eco/``.

Frozen are the clock tree, the macros, the partition outlines and placements, and the power
grid. No flop is added or removed, and at most 4% of the cells of the top, and of each
partition, may be added, resized or moved. Partition pins may slide along their own edge, but
this ECO needs no partition change: the slices and the region table are revision A's databases
and views, r18b and r18a.

The flow stage
--------------

``make eco-b-rpe_top`` reads revision A's ``build/rpe_top/final.odb`` as it stands (it never
asks make to rebuild a level of revision A) and writes ``build/rpe_top_b``. The steps are in
``flow/rpe_top/eco_b.tcl``:

1. The ECO constraints are read at SS and FF, fill is removed, and the global router starts to
   follow the edits (``global_route -start_incremental``).
2. Pin moves: the 132 semaphore pins go to the east edge.
3. Port buffers: each semaphore pin has a buffer of its own from revision A's port buffering,
   which moves to the east edge of the core beside its pin.
4. Resizing: on the worst path of each semaphore port that fails, each gate takes the stronger
   drive of its own family and threshold voltage that gives the port the best slack, judged on
   placement estimates made again after every swap. Flops, clock gates and clock buffers keep
   their size.
5. Moves: a gate still on such a path moves to the middle of the pins that it connects to,
   and stays there only if the worst path through its output gains.
6. Buffering: a net between a port buffer and the logic that breaks the slew or load limit
   gets a buffer halfway along it.
7. Placement of the changed cells: every other cell is LOCKED around ``detailed_placement``,
   and PLACED again after it.
8. Incremental routing: the nets of the changed cells and of the moved pins lose their wires
   and get new global routes (``global_route -end_incremental``). With ``ECO_ROUTE=detailed``
   the stage writes its DEF and guides, and ``flow/rpe_top/eco_b_route.tcl`` routes the
   changed nets in detail in a session of its own, with every other signal net held as fixed
   metal, as the trial script ``scripts/eco_route_held.tcl`` did on the slice (run r19). That
   route has not yet written a database, so by default the routing stops at the global routes.
9. Fill, then the main flow's final stage (``flow/lib/final.tcl``: database, DEF, netlist,
   extraction, SDC and timing) and the GDS with its via check, into ``build/rpe_top_b``.
10. ``make check-eco-b`` (``scripts/check_eco.py``) measures the limits of the ECO that
    signoff does not.

The stage's figures are in ``build/rpe_top_b/reports/eco_b_summary.txt`` and its changed cells
in ``eco_b_cells.txt``.

Cell counts
-----------

The top's cells are its standard cells with signal pins, without fill, taps and partitions:
48,683 in revision A's r19e layout, so 4% is 1,947. Counted by ``scripts/check_eco.py`` on
run r29c (``runs/r29-eco-revision-b.rst``):

====================== ========== ===== ======= ===== ======= ======= ==========
level                  revision A added resized moved removed changed limit (4%)
====================== ========== ===== ======= ===== ======= ======= ==========
``rpe_top``            48,683     1     4       133   0       138     1,947
``rpe_slice``          unchanged  0     0       0     0       0
``rpe_region_table``   unchanged  0     0       0     0       0
====================== ========== ===== ======= ===== ======= ======= ==========

Of the 133 moved cells, 131 are port buffers and two are long-wire buffers on ``sem_ready``'s
path. The 132nd port buffer, on ``sem_ready``, was moved and resized and is counted once, among
the resized. No flop or latch was added or removed: the top holds 10,213 of them, without its
clock gates, in both revisions.

Proof of equivalence
--------------------

signoff's ``equiv`` and ``rtl`` checks on ``signoff/rpe_top_eco.toml`` compare revision B's
final netlist, read from ``build/rpe_top_b/final.odb``, with revision A's synthesized netlist
(``build/rpe_top/1_synth.v``) and with the frozen RTL under ``rtl/``. Both compare register by
register from matching start states, with ``scan_en`` held at 0:

* every output port, except the 16 ``scan_out`` bits, which scan stitching drives after
  synthesis,
* the next state, clock and edge, and reset of every register of the top,
* every input pin of the five partitions, which the top treats as macros.

At the top the SRAMs lie inside the partitions. Revision B takes the partitions unchanged from
revision A, so their registers and SRAM pins rest on their own ``equiv`` and ``rtl`` checks in
revision A's whole sign-off runs, r18b for the slice and r18a for the region table. Together
the two levels take every register and every SRAM pin as a comparison point.

.. list-table::
   :header-rows: 1

   * - level
     - equiv
     - rtl
     - run
   * - ``rpe_top``
     - pass: 1,430 outputs, 10,208 registers, 2,978 partition inputs
     - pass: 1,430 outputs, 10,213 registers, 2,978 partition inputs
     - r29c, revision B
   * - ``rpe_slice``
     - pass: 676 outputs, 18,039 registers, 1,844 SRAM inputs
     - pass: 676 outputs, 18,010 registers, 1,844 SRAM inputs
     - r18b, revision A's whole run
   * - ``rpe_region_table``
     - pass: 91 outputs, 457 registers, 856 SRAM inputs
     - pass: 91 outputs, 457 registers, 856 SRAM inputs
     - r18a, revision A's whole run

``equiv`` counts the registers of the synthesized netlist and ``rtl`` those of the RTL.

Sign-off results of revision B
------------------------------

The layout checks ran on run r29c's layout and again on r29g's, which the committed target made
with the same changes (``runs/r29-eco-revision-b.rst``). The constraint checks ran on the
current constraints. Nothing else ran:

================================================= =====================================================
check                                             result
================================================= =====================================================
``signoff validate signoff/rpe_top_eco.toml``     valid
``equiv`` and ``rtl``                             pass, 6 of 6 items each
``frozen``                                        pass, 8 of 8 items: ports, logic, clock tree,
                                                  outline and the wires of V7, M8, V8 and M9
``make check-eco-b``                              pass, 5 of 5 items
``--early`` (lock, sdc, constrained, exceptions)  pass on the top's synthesized netlist, 38 of 38
                                                  items, 7 exceptions over 20 endpoints, also a
                                                  CI step (8f5cf5c)
``make check-eco-constraints``                    pass: 33 commands, the same apart from the
                                                  semaphore delays at 45%
worst semaphore slack at SS, placement estimates  -16.6 ps at ``sem_ready`` (-63.6 ps with revision
                                                  A's layout under the same constraints)
================================================= =====================================================

``sem_ready`` fails because its path ends at the enable of the semaphore buffer's tail gate,
whose clock arrives 210 ps before the mean arrival that the budget counts from. That clock
belongs to the frozen tree.

The r19e layout that revision B starts from is not clean (47,861 router violations), so every
figure of r29c is a trial figure. In r29c the changed nets have global routes only, so its GDS
lacks their wires and its extraction does not cover them. Their detailed route with the other
nets held was tried four times (runs r29b to r29f). On r29c's guides the router cleared the
251 changed nets in two passes, in about 9 minutes and 6.3 to 8.9 GB, but each run then ended
without a database: twice the router crashed as it wrote its wires, and in r29f the held nets
came back with other wires, which the stage's check stopped. The whole sign-off run of
revision B has not been made.
