Revision B on the top's r19e layout
===================================

Run r21 tries the revision B stage (``make eco-b-rpe_top``, ``doc/eco.rst``) on the best routed
top at hand, r19e's ``build/rpe_top/final.odb`` (47,861 router violations), with the r18b slice
and the r18a region table. The r19e layout is not clean, so its figures are trial figures.
Everything ran at two threads.

The ECO stage (r21e)
--------------------

The stage ran with ``ECO_ROUTE=global``, so the changed nets got global routes and no wires
(9 min 44 s, 3.6 GB at most). It was run by hand with the Makefile's environment and then the
main flow's final stage and GDS (3 min 7 s and 1 min 8 s, 3.1 and 2.0 GB), and
``make check-eco-b``. From ``build/rpe_top_b/reports/eco_b_summary.txt``::

    semaphore_slack_start_ps -63.551052 1
    semaphore_pins_moved 132
    port_buffers_moved 132
    semaphore_slack_pins_moved_ps -63.42926 1
    cells_resized 4
    semaphore_slack_resized_ps -32.5896 1
    cells_added 1
    semaphore_slack_placed_ps -32.753578 1
    nets_rerouted 249
    route_step global

Each slack is the worst of the 132 semaphore ports at SS on placement estimates under the ECO
constraints, followed by the number of failing ports. With revision A's pins the output ports
already had 286 ps to spare (``sem_address[0]``), and the only failing port was ``sem_ready``:
its path runs through its port buffer, three gates and two long-wire buffers into the enable of
``u_completion.u_buffer.u_tail_gate``, whose clock arrives at 644.2 ps against the 854.3 ps of
the mean arrival that the budgets count from. The moves of the pins and port buffers changed
little. Resizing took the port buffer to BUFx6f and ``_51491_`` (OR2x2 to x6), ``_51492_``
(INVx1 to x3) and ``_51493_`` (AND3x1 to x4), and gained 31 ps. One buffer went into the net
from ``sem_valid``'s driver to its port buffer, which broke the slew limit once the port
buffer stood 123 um from the driver.

======================================== =================== ====================
figure                                   revision A (r19e)   revision B (r21e)
======================================== =================== ====================
semaphore pins                           132 on the north    132 on the east edge
worst semaphore slack, 45% budget        -63.6 ps            -32.8 ps
failing semaphore ports                  1 (``sem_ready``)   1 (``sem_ready``)
cells changed (of 48,683, limit 1,947)   0                   136 (0.28%)
final stage, setup and hold at SS        -11,205.0, -2,441.2 -11,198.0, -2,441.2
fill cells                               744,518             744,503
======================================== =================== ====================

The final stage's figures come from extraction, in which the 249 changed nets have no wires,
so they say nothing about the semaphore paths.

The ECO check, ``make check-eco-b`` on ``build/rpe_top_b/final.odb``::

    PASS  rpe_top: cells changed, at most 4% of 48683                        136 (0.28%): 1 added, 4 resized, 131 moved, 0 removed
    PASS  rpe_top: no flop or latch added or removed                         10213 before, 10213 after
    PASS  rpe_top: macros and partitions unmoved, outlines unchanged         5 in revision A, 0 changed
    PASS  rpe_top: die and core unchanged                                    die 536.22 x 357.48 um
    PASS  rpe_top: semaphore pins on the east edge, 40 um below the corner   132 of 132
    ECO check: 5 passed, 0 failed

Its bad inputs are in ``runs/eco-check-bad-input.rst``.

Sign-off checks on revision B (r21f)
------------------------------------

``signoff run signoff/rpe_top_eco.toml --only equiv,rtl -j 2`` (3 min 2 s, 4.2 GB at most) and
``--only frozen -j 1`` (3 min 38 s, 4.3 GB)::

    PASS  equiv        6 of 6 items passed, 55 s
    PASS  rtl          6 of 6 items passed, 176 s
    PASS  frozen       8 of 8 items passed, 214 s

``equiv`` proved 1,430 outputs, 10,208 registers and 2,978 partition inputs equal to revision
A's synthesized netlist, and ``rtl`` 1,430 outputs, 10,213 registers and 2,978 partition inputs
equal to the RTL, both with ``scan_en`` at 0. ``frozen`` found no change in the ports, the
logic, the clock tree, the outline or the wires of V7, M8, V8 and M9, and counted 1 cell added,
4 resized, 133 moved and 248 nets rerouted. It counts a resized cell that legalization moved
among the moved as well, which the ECO check does not.

What failed or went unchecked
-----------------------------

* ``sem_ready`` still fails by 32.8 ps on placement estimates. The early clock of the tail
  gate belongs to the frozen tree, and on the rest of the path the resizing found no stronger
  drive that helped.
* The changed nets were not routed in detail in r21e, so the GDS lacks their wires, and
  neither extraction nor the final timing covers them.
* The write ports were not repaired: their constraints are revision A's, and their failures on
  r19e come from its detours.
* The whole sign-off run of revision B was not made, and the hold of the semaphore outputs was
  not looked at beyond the final stage's figures.
