Flow checks of the slice on broken inputs
=========================================

``make ci-flow`` takes the slice from synthesis through global placement and then runs
``checks-rpe_slice`` on the placed database. The checks fail on an unconstrained endpoint
(``check_setup``), on a constraint that names nothing (the SDC is read with its log captured,
and an STA warning of an object not found stops the flow), on an illegal macro (not fixed,
outside the core, off the manufacturing grid, off the site grid or the M4 tracks, overlapping
another macro, or any ``check_placement`` error) and on an unconnected supply pin (every
power and ground pin of every instance, and ``check_power_grid`` on VDD and VSS).

Each fault was applied once to a copy under ``build/ci/faults``, and the checks were run on
it with ``make checks-rpe_slice BUILD=build/ci/NAME`` and ``CHECK_DB`` or ``SDC_rpe_slice``
pointing at the copy. The clean database is the placed slice of run r03e.

=============  =================================================  ======  ==========================================
case           fault                                              status  first lines of the verdict
=============  =================================================  ======  ==========================================
clean          none                                               0       ``rpe_slice checks: passed``
unconstrained  the three ``done_*`` output delays deleted          2       ``FAIL timing setup: There are 18 unconstrained endpoints.``
unmatched      ``fill_valid`` misspelt ``fill_vaild`` in the SDC   2       ``[WARNING STA-0366] port 'fill_vaild' not found.``
macro          one register file moved 10 nm east, the next one   2       ``... g_data\[0\]... is off the site grid or the M4 tracks``
               moved 8 um west onto it                                    ``... g_data\[0\]... overlaps ... g_data\[1\]...``
supply         the VDD pin of one cell disconnected               2       ``FAIL supply pin _059915_/VDD is unconnected``
=============  =================================================  ======  ==========================================

The misspelt port also leaves ``fill_valid`` without an input delay, so that case reports an
unconstrained endpoint as well. The place stage reads the SDC the same way, so a constraint
that names nothing stops ``make place-*`` at its first step.

Run time of the clean ``ci-flow`` at eight threads, with other jobs on the machine: synthesis
2 to 3 minutes, floorplan 15 s, placement 14 to 16 minutes, checks 1 minute, so 18 to
20 minutes in all. Global placement's timing-driven repair is most of it.

A mirrored macro's origin lies on its far edge, so from run r16j, where the bitmap memory faces
east, the grid checks read each macro's lower-left corner. On r16j's placed slice the checks
pass, and with the mirrored bitmap moved 10 nm east they fail with
``macro u_bitmap.u_sram.u_macro at (236.692, 26.640) is off the site grid or the M4 tracks``.
