Revision B on the top's r19e layout
===================================

Run r29 tries the revision B stage (``make eco-b-rpe_top``, ``doc/eco.rst``) on the best routed
top at hand, r19e's ``build/rpe_top/final.odb`` (47,861 router violations), with the r18b slice
and the r18a region table. The r19e layout is not clean, so its figures are trial figures.
Every run was made at two threads. r29a to r29f ran the stage by hand with the Makefile's
environment, each into a folder of its own, and r29g ran the committed target
(``make eco-b-rpe_top THREADS=2``) into ``build/rpe_top_b``.

======= ========================================================= ==============================
run     stage                                                     routing
======= ========================================================= ==============================
r29a    pins, port buffers, resizing, buffering                   global, started late
r29b    r29a with the moves of the gates on failing paths         detailed, on old guides
r29c    r29b with the global router started ahead of the edits    global
r29d    r29c                                                      detailed, in the stage
r29e    r29c's database                                           detailed, a session of its own
r29f    r29c's DEF and guides                                     detailed, a session of its own
r29g    the committed target                                      global
======= ========================================================= ==============================

The semaphore paths (r29c)
--------------------------

From ``build/rpe_top_b/reports/eco_b_summary.txt`` (9 min 7 s, 3.3 GB at most)::

    semaphore_slack_start_ps -63.551052 1
    semaphore_pins_moved 132
    port_buffers_moved 132
    semaphore_slack_pins_moved_ps -63.42926 1
    cells_resized 4
    semaphore_slack_resized_ps -32.5896 1
    cells_moved 134
    semaphore_slack_moved_ps -16.388113 1
    cells_added 1
    semaphore_slack_placed_ps -16.579294 1
    nets_rerouted 251
    guides_below_m7_over_partitions 151
    route_step global

Each slack is the worst of the 132 semaphore ports at SS on placement estimates under the ECO
constraints, followed by the number of failing ports. With revision A's pins the output ports
already had 286 ps to spare (``sem_address[0]``), and the only failing port was ``sem_ready``.
Its path runs through its port buffer, three gates and two long-wire buffers into the enable
of ``u_completion.u_buffer.u_tail_gate``, whose clock arrives at 644.2 ps against the
854.3 ps of the mean arrival that the budgets count from. Revision A placed the three gates in
the east channel at x 467 um, 125 um from the new pin and as far from the clock gate. The moves
of the pins and port buffers changed little. Resizing took the port buffer to BUFx6f and
``_51491_`` (OR2x2 to x6), ``_51492_`` (INVx1 to x3) and ``_51493_`` (AND3x1 to x4), and gained
31 ps. The moves took the two long-wire buffers ``wire9239`` and ``wire9240`` to the middle of
their pins and gained 16 ps more. One buffer went into the net from ``sem_valid``'s driver to
its port buffer, which broke the slew limit once the port buffer stood 123 um from the driver.

======================================== =================== ====================
figure                                   revision A (r19e)   revision B (r29c)
======================================== =================== ====================
semaphore pins                           132 on the north    132 on the east edge
worst semaphore slack, 45% budget        -63.6 ps            -16.6 ps
failing semaphore ports                  1 (``sem_ready``)   1 (``sem_ready``)
cells changed (of 48,683, limit 1,947)   0                   138 (0.28%)
final stage, setup and hold at SS        -11,205.0, -2,441.2 -11,198.0, -2,441.2
======================================== =================== ====================

The final stage (2 min 6 s, 3.1 GB) and the GDS (40 s, 2.0 GB, every signal via present) ran
on r29c. Its figures come from extraction, in which the 251 changed nets have no wires, so they
say nothing about the semaphore paths. 151 global-route guides of 42 changed nets lie below M7
over a partition's outline, where the top may route on M7 only. They were not looked at one by
one.

The ECO check, ``make check-eco-b`` on r29c's ``final.odb``::

    PASS  rpe_top: cells changed, at most 4% of 48683                        138 (0.28%): 1 added, 4 resized, 133 moved, 0 removed
    PASS  rpe_top: no flop or latch added or removed                         10213 before, 10213 after
    PASS  rpe_top: macros and partitions unmoved, outlines unchanged         5 in revision A, 0 changed
    PASS  rpe_top: die and core unchanged                                    die 536.22 x 357.48 um
    PASS  rpe_top: semaphore pins on the east edge, 40 um below the corner   132 of 132
    ECO check: 5 passed, 0 failed

Its bad inputs are in ``runs/eco-check-bad-input.rst``.

Sign-off checks on revision B (r29c)
------------------------------------

``signoff run signoff/rpe_top_eco.toml --only equiv,rtl,frozen -j 2`` (2 min 22 s, 5.7 GB at
most)::

    PASS  equiv        6 of 6 items passed, 53 s
    PASS  frozen       8 of 8 items passed, 134 s
    PASS  rtl          6 of 6 items passed, 136 s

``equiv`` proved 1,430 outputs, 10,208 registers and 2,978 partition inputs equal to revision
A's synthesized netlist, and ``rtl`` 1,430 outputs, 10,213 registers and 2,978 partition inputs
equal to the RTL, both with ``scan_en`` at 0. ``frozen`` found no change in the ports, the
logic, the clock tree, the outline or the wires of V7, M8, V8 and M9, and counted 1 cell added,
4 resized, 135 moved and 250 nets rerouted. It counts a resized cell that legalization moved
among the moved as well, which the ECO check does not.

The guides and the detailed route (r29a, r29b, r29d to r29f)
------------------------------------------------------------

r29a ran the stage before the moves were added, and started the global router's incremental
mode only after the edits. It changed 136 cells (1 added, 4 resized, 131 moved), left
``sem_ready`` at -32.8 ps, and passed the ECO check, ``equiv``, ``rtl`` and ``frozen``.

The detailed routes ran under a watch that would have stopped them above 9.5 GB.
``flow/rpe_top/eco_b_route.tcl`` held 51,998 nets as fixed metal and routed the 251 changed
nets (five passes at most):

======= =============================== ================= ============ ====================
run     start                           violations        route, peak  end
======= =============================== ================= ============ ====================
r29b    the stage's session, old guides 6,754 to 431      16 min 42 s, ``free(): invalid
                                        in five passes    9.36 GB      pointer`` in the
                                                                       router's database
                                                                       update
r29d    the stage's session             38, then 0        9 min 33 s,  the same
                                                          8.88 GB
r29e    r29c's database                 38, then 0        8 min 54 s,  segmentation fault in
                                                          6.25 GB      ``dbITerm::
                                                                       setAccessPoint``
r29f    r29c's DEF and guides           37, then 0        9 min 12 s,  51,886 of 51,998 held
                                                          7.25 GB      nets with other wires
                                                                       after, stopped by the
                                                                       stage's check
======= =============================== ================= ============ ====================

In r29b the guides were still revision A's, towards the old pins on the north edge, since the
global router had been told of the changes only after they were made. Of its last 431 markers,
288 are shorts, 159 of them naming ``u_region_table``, on M6 between x 510 and 520 um and
y 330 and 337 um, from the nets of the moved port buffers. With r29c's guides, which run along
the north strip and down the east strip to the new pins, the router cleared the changed nets
in two passes each time. r29e crashed where the router writes back the pins' access points,
probably on the four resized cells, whose pins had access points of their old masters. In
r29f the held nets' wire lengths differed after the route for almost every net, so the check
stopped the session before it wrote a database; why they differed was not found. No run wrote
a routed database.

The committed stage writes the DEF and guides after its global routes, and ``ECO_ROUTE=detailed``
runs r29f's session on them; by default the routing stops at the global routes. The committed
target (r29g) took 13 min 23 s and 3.6 GB at most, changed the same 138 cells as r29c with the
same slacks and the same final figures, and passed the ECO check (5 of 5), ``equiv``, ``rtl``
and ``frozen`` again (2 min 37 s, 5.8 GB).

What failed or went unchecked
-----------------------------

* ``sem_ready`` still fails by 16.6 ps on placement estimates. The early clock of the tail
  gate belongs to the frozen tree.
* No detailed route of the changed nets has been written (r29b to r29f). r29c's GDS lacks the
  changed nets' wires, and neither extraction nor the final timing covers them.
* The write ports were not repaired: their constraints are revision A's, and their failures on
  r19e come from its detours.
* The whole sign-off run of revision B was not made, and the hold of the semaphore outputs was
  not looked at beyond the final stage's figures.
