The region table on the slice's clock plan
==========================================

Run r28 builds the region table with the slice's clock tree, so that the top reads the same
kind of register latency from both partitions' views. Runs r28a, r28b and r28g are
``make final-rpe_region_table`` at three threads in a build folder that held r18a's stages.
Synthesis and the floorplan were up to date there, so each ran from placement on. Trials r28c
to r28f, r28h and r28i ran the tree stage, and most of them the global route, in scratch
folders from the same stitched database. Figures are at SS unless named otherwise, and the
register arrivals of r28a to r28f and r28i are late arrivals on placement estimates.

The slice's settings (r28a to r28c)
-----------------------------------

With the slice's settings as they stand (r28a), levelling at a 30 ps margin took six of the
seven gates one buffer up and the check gate two. A buffer of this four-level tree is worth 30
to 50 ps, so the gates were left coarsely placed. The slow-pin step then split the branch net
of the two configuration gates and put a buffer ahead of each. The read-data gate's registers,
which drive ``cfg_rdata``, were clocked 50.3 ps after the register mean and the check gate's
38.2 ps before it, against sign-off's port-register window of 45.5 ps. Without the slow-pin
step (r28c) the check gate's registers still stood 32.7 ps early and the read-data gate's 24.6
ps late.

At a margin of 15 ps (r28b) five gates take their clock from the root's net and two from a
branch, the slow-pin step gives four of the five a buffer of their own, and every ungated leaf
is delayed by one buffer, four of them by two. The registers then spread over 165.3 to
201.6 ps, within 18.4 ps of their mean.

The shift pass (r28b, r28d to r28g)
-----------------------------------

r28b's tree left -21.6 ps after the repair on global routes, at all 40 failing endpoints on
paths from the inputs through up to seven buffers. 264 of its hold cells came from the
shift pass. That session reads the shift constraints, which hold ``scan_en`` high, so the clock
gates pass no edge and the port budgets take their reference pin from the ungated tree. On
r28b's repaired database, with placement estimates at FF, the same input path reads in the two
modes:

::

    func   106.2  106.2   clock network delay (propagated)    cfg_wdata[32], slack 43.2
    shift   83.3   83.3   clock network delay (propagated)    cfg_wdata[32], slack 20.2

Sign-off times the gated registers in both modes, and r18a's report gives the same hold in the
shift mode as in the main mode at every corner. So the pass buffered the inputs for a hold that
sign-off does not see. ``flow/lib/cts_shift.tcl`` now has ``shift_hold_skip_inputs``, which
leaves the paths from a level's inputs to the main mode, and the region table sets it.

========== ===================== ======== ============ =========== ============ ==========
run        shift pass repairs    hold     shift hold   setup after setup after  hold at FF
                                 margin   cells        the tree    global route after it
========== ===================== ======== ============ =========== ============ ==========
r28b       every path            25 ps    264          -76.6 ps    -21.6 ps     22.0 ps
r28d       scan links only       25 ps    42           -69.5 ps    -14.0 ps     5.4 ps
r28e       scan links only       20 ps    36           -69.5 ps    -12.6 ps     6.1 ps
r28f       every path            20 ps    204          -69.5 ps    -13.0 ps     19.4 ps
r28g       all but the inputs'   25 ps    2            +3.3 ps     +10.1 ps     3.9 ps
========== ===================== ======== ============ =========== ============ ==========

With the pass held to scan links (r28d and r28e) the scan inputs' paths still took buffers
against the early reference, and the worst path ran from ``scan_in[14]`` to ``cfg_done_reg/SI``.

The result (r28g)
-----------------

From the tree stage's log and the sign-off run:

::

    [INFO FLW-0093] gate levelling: 7 gates moved up 12 buffers in all, 0 tree buffers removed
    [INFO FLW-0096] clock pin slew: 1 clock nets over 55 ps split, 4 tree buffers added
    [INFO FLW-0097] ungated leaves, round 1: 4 padded toward 165.4 ps
    [INFO FLW-0069] shift hold repair leaves the paths from 107 inputs to the main mode
    setup/func/SS | 0.005542 ns (at least 0), page_read_lane[0]_reg/QN to cfg_rdata[29]_reg/D
    hold/func/FF | 0.003269 ns (at least 0), cfg_write to u_config.request_write_reg/D
    port_skew/func/SS/core_clk | 0.01533 ns (at most 0.04545), lookup_descriptor_address[7]_reg/CLK at 0.1413, mean 0.1567; 0 of 190 port registers over
    SIGNOFF PASS rpe_region_table: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The detailed route was clean after its sixth pass (1,360, 148, 121, 4, 1 and 0 violations), and
the sign-off run took about 12 minutes at three jobs.

================================== ======================== ========================
figure                             r18a                     r28g
================================== ======================== ========================
whole sign-off run                 PASS, 27 passed          PASS, 27 passed
setup at SS                        +2.45 ps                 +5.54 ps
hold (FF)                          +11.0 ps                 +3.27 ps
register mean at SS (sign-off)     181.1 ps                 156.7 ps
clock skew (sign-off)              28.7 ps                  29.9 ps
port-register skew at SS           17.1 ps                  15.3 ps
clock-pin slew at TT               22.2 ps                  18.7 ps
slow view's arcs at ``clk``        139.2 / 221.6 ps         125.6 / 178.3 ps
latency the top reads (midpoint)   180.4 ps                 152.0 ps
clock buffers                      62                       58
hold cells                         1,154                    946
cells                              5,070                    4,880
wire length (sign-off)             118,397 um               117,107 um
power at TT (sign-off)             49.35 mW                 49.48 mW
SLVT share of cells                0.7%                     0.7%
================================== ======================== ========================

r18a's SLVT share is the target check's, r28g's the final stage summary's over the same cells.
The derivation of the latency and the arrivals by gate are in ``doc/region_table.rst``.

Trials r28h and r28i tried the slow-pin step at 70 ps and without it. At 70 ps the root's net
was split alike and every figure was r28g's. Without the step the five gates on the root's net
saw 53 to 92 ps of slew, the fetch and frame gates' registers arrived 47 ps after the mean, and
hold read -12.7 ps at FF after the repair on global routes, with 1,215 hold cells.

Not done and unchecked
----------------------

* The plan of about 135 ps at SS is not met by about 30 ps, which the slow-pin buffers ahead of
  five gates and the leaves' buffers add. Levelling that counts the step's buffers was not tried.
* Hold at FF is +3.27 ps, against +11.0 ps in r18a. Hold repair after the tree stopped at
  +2.0 ps of its 25 ps margin (RSZ-0064) on the input paths, whose window is shared between
  setup at SS and hold at FF.
* The top was not built again on these views, so its balance (which will read 152.0 ps in place
  of 180.4 ps) and the flat timing of ``make project-checks`` were not run.
* ``make shift-rpe_region_table`` was not run on the new layout. The chains are those of the
  stitched database, which did not change.
* ``flow/lib/cts_shift.tcl`` changed, so the slice's and the top's tree stages run again at their
  next build, with no setting of theirs changed. They were not run.
* Trials r28c to r28f, r28h and r28i were not taken further than global routing.
