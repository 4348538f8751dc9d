Floorplan check on a deliberately bad slice
===========================================

We ran ``scripts/check_floorplan.py`` on the slice placed by the flow (``3_place.odb``) and on a
copy of it with two faults planted by a short OpenROAD script under ``build/``:

* ``u_wcbuf.g_data[3].u_data.u_macro`` mirrored in place (R0 to MY), so that its pins face east
  into the channel of ``g_data[4]``, whose pins face west;
* the ``clk`` pin moved from the middle of the north edge to the south edge at x = 100 um.

Both runs used ``--before-scan``, since the chains are stitched after placement.

Results
-------

======================================================= ============================ ==============================
target                                                  placed slice                 bad copy
======================================================= ============================ ==============================
utilization 52% +-5                                     55.0%                        55.0%
keep-outs: no cell inside a macro's halo                1.026 um beside, 1.218 um    1.026 um beside, 1.218 um
SRAM pins face the logic                                11 of 11                     FAIL, 10 of 11
pins: clock and reset on the north edge (0.4 to 0.6)    2 of 2                       FAIL, 1 of 2
max routing layer M6                                    FAIL, not set                FAIL, not set
items passed, failed                                    18, 1                        16, 3
exit status                                             1                            1
======================================================= ============================ ==============================

The lines of the bad run::

    FAIL  SRAM pins face the logic                       10 of 11 with a channel of 4 um of their own in front of the pins; u_wcbuf.g_data\[4\].u_data.u_macro (R0) pins on its west side face the pins of u_wcbuf.g_data\[3\].u_data.u_macro in one channel
    FAIL  pins: clock and reset on the north edge (0.4 to 0.6 of it) 1 of 2; e.g. clk on south at 0.19
    floorplan check: 16 passed, 3 failed

Both planted faults were found, and nothing else changed. A first attempt mirrored the
translation-cache SRAM, the easternmost of the row, and the check passed it, because its pins then
faced the open logic area east of the row. That is a legal orientation, so the fault was moved to
a macro inside the row.

Listed misses
-------------

An item that names a key (only the partitions' utilization does, as ``utilization_LEVEL``) is
reported as MISS and does not fail the check when ``signoff/pending`` holds that key, as signoff
treats its own pending rows. On the slice placed from commit 001caef (run r30a) the check failed
with ``FAIL  utilization 52% +-5  57.1%`` and ``18 passed, 0 listed misses, 1 failed`` before the
row ``utilization_rpe_slice`` was added, and passed with ``1 listed misses, 0 failed`` after.

What failed or went unchecked
-----------------------------

* The maximum routing layer is not yet stored in the flow's database, so that target fails on the
  good slice too until the flow sets it before placement.
* Scan chains were reported as not yet stitched, which ``--before-scan`` accepts. The tracing of
  stitched chains has not run on a real chain yet.
* On the region table placed by the flow, the check fails utilization (39.0%, the macro columns
  set the core height) and the pin channels of three SRAMs (less than 4 um between the columns).
* The top-level items (outline, strips, slice orientation and bit alignment) ran only on a
  stand-in top built from stand-in partition abstracts. Mirroring ``u_slice2`` there failed both
  the orientation and the alignment of the write-out bits (largest spread 200.9 um).
