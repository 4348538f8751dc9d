Project checks on bad inputs
============================

The project's own checks cover what signoff does not judge: flat timing across the hierarchy
(``scripts/flat_timing.tcl``), the clock tree across the hierarchy
(``scripts/clock_tree_report.tcl``), both run for every mode and corner by
``scripts/flat_run.sh``, and the floorplan, threshold-voltage and IR-drop targets
(``scripts/check_targets.py``), and the loads of the top's lockup latches
(``scripts/check_lockup_loads.tcl``). Each was run once on a bad input from ``tests/cases`` and failed
as it should. The runs are repeated by ``make project-checks-bad-input``, which passes only when
every check fails with the line that names the fault.

Bad inputs
----------

=================== ================================================ =============================================
check               bad input                                        fault it must find
=================== ================================================ =============================================
flat timing         ``tests/cases/flat_timing``: a four-slice top,   negative setup slack at SS and FF (period
                    slice and region table of a few ASAP7 cells,     60 ps), and nets whose parasitics are only
                    with hand-written SPEF for four nets             partly given
clock tree          the same netlists, with an SDC in                clock-path slew over the SDC's limit, since
                    ``tests/cases/clock_tree_report`` that sets      one unbuffered clock net drives 25 sinks
                    ``set_max_transition -clock_path 60``
target check        ``tests/cases/check_targets/ir_over``: report    top and worst partition add up to 3.13%
                    files with drops of 2.41% (top), 0.72% (slice)
                    and 0.35% (region table)
target check        ``tests/cases/check_targets/ir_missing``: a      a drop that cannot be measured is a miss
                    slice report without ``ir_drop_pct`` and no
                    region table report
lockup loads        ``tests/cases/lockup_loads/bad.v``: a lockup     a latch that reaches a D pin through a
                    latch whose buffered output feeds a scan flop's  buffer, which the main mode's cut of the
                    SI pin and a plain flop's D pin                  lockup latches' paths would hide
flat timing         the default inputs before any level has a        a missing netlist stops every session
                    signoff run (``make flat-timing``)
=================== ================================================ =============================================

Results
-------

The flat timing case, as ``make project-checks-bad-input`` runs it::

    env FLAT_NETLIST_rpe_top=tests/cases/flat_timing/rpe_top.v \
      FLAT_NETLIST_rpe_slice=tests/cases/flat_timing/rpe_slice.v \
      FLAT_NETLIST_rpe_region_table=tests/cases/flat_timing/rpe_region_table.v \
      FLAT_SPEF_rpe_top=tests/cases/flat_timing/rpe_top.spef \
      FLAT_SPEF_rpe_slice=tests/cases/flat_timing/rpe_slice.spef \
      FLAT_SPEF_rpe_region_table=tests/cases/flat_timing/rpe_region_table.spef THREADS=1 \
      FLAT_SDC_DIR=tests/cases/flat_timing FLAT_OUT=build/project_checks/bad_input/flat_timing \
      scripts/flat_run.sh scripts/flat_timing.tcl timing

    FAIL  func  SS  parasitics annotated                     31 loaded drivers with nets not wholly annotated, e.g. clk
    FAIL  func  SS  setup, whole design                      WNS -262.5 ps, TNS -4148.1 ps, 29 failing endpoints
    FAIL  func  SS  R1 grant into u_slice0 pop               setup -257.2 ps, hold 143.3 ps (u_write_grant.wo_grant[0]_reg/CLK to u_slice0/tcache/we_in)
    FAIL  func  SS  R1 occupancy of u_slice0 to arbiter      setup -103.3 ps, hold 53.7 ps (u_slice0/wo_count[1]_reg/CLK to u_write_grant.wo_grant[0]_reg/D)
    FAIL  func  FF  setup, whole design                      WNS -134.2 ps, TNS -1671.6 ps, 29 failing endpoints
    timing: FAILED, excerpt in build/project_checks/bad_input/flat_timing/timing_excerpt.txt, logs in build/project_checks/bad_input/flat_timing

The grant path into ``u_slice0`` is 93 ps slower than those into the other slices. That comes
from the one grant net that the case's top SPEF annotates (400 ohm, 6 fF), so the partition SPEF,
read with ``-path u_slice0``, and the top SPEF meet at the partition pin as they should. In
shift mode (10 ns) the case passes setup and hold, and only the annotation item fails.

The clock tree case, with the same variables, ``FLAT_SDC_DIR=tests/cases/clock_tree_report`` and
``scripts/clock_tree_report.tcl``::

    FAIL  func  SS  clock-path slew at most 60.0 ps          worst 327.2 ps at clock_root/Y, 26 of 27 pins over
    FAIL  func  FF  clock-path slew at most 60.0 ps          worst 156.5 ps at clock_root/Y, 26 of 27 pins over
    FAIL  shift SS  clock-path slew at most 60.0 ps          worst 327.2 ps at clock_root/Y, 26 of 27 pins over
    FAIL  shift FF  clock-path slew at most 60.0 ps          worst 156.5 ps at clock_root/Y, 26 of 27 pins over

The target check cases::

    openroad -python -no_splash scripts/check_targets.py --targets ir --runs tests/cases/check_targets/ir_over
    MISS  IR drop, top plus worst partition, at most 3%                3.130% (rpe_top 2.410% + rpe_slice 0.720%)
    target check: 1 missed

    openroad -python -no_splash scripts/check_targets.py --targets ir --runs tests/cases/check_targets/ir_missing
    MISS  IR drop, top plus worst partition, at most 3%                cannot measure: tests/cases/check_targets/ir_missing/rpe_slice/report.json has no ir_drop_pct (the ir check did not run); tests/cases/check_targets/ir_missing/rpe_region_table/report.json does not exist

The default flat timing run, before any signoff run exists::

    FAIL  func  SS  session                                  cannot run: netlist of rpe_slice build/signoff/rpe_slice/layout/final.v does not exist
    FAIL  func  SS  session                                  stopped before its end (status 2), see build/project_checks/flat/timing_func_SS.log

Every command above exited with status 1. Each session that could not start ended with status 2.

What failed or went unchecked
-----------------------------

* No level has a signoff run yet, so neither flat session has run on routed netlists with
  extracted parasitics. The sessions were tried on the synthesized netlists
  (``make flat-timing-dev``, ideal clocks, no parasitics), which always ends as not signed off.
* The parasitic path was also tried once on the whole design, at SS in func mode, with the placed
  netlists and SPEF from ``estimate_parasitics -placement`` (scratch inputs under ``build/``). All
  six SPEF files were read, with ``-path`` for each partition copy, and every net was annotated
  except 3,110 tie nets. The scan-flop swap names each tie cell and its net alike
  (``scan_tie_N``), so OpenSTA reads the SPEF's inner node ``scan_tie_N:K`` as pin ``K`` of the
  cell (421,618 warnings of the kind ``pin scan_tie_693:23 not found``). The name check and the
  annotation check both failed on it. The flat timing session took 8 min 44 s, and the clock tree
  session reached about 6.5 GB. Slack and clock figures from these runs mean nothing, because the
  slices and the top had no clock tree yet.
* The clock tree report was run once more at SS in func mode on the slice after its clock tree
  (``4_1_tree.odb``), the region table after its tree (``4_cts.odb``) and the placed top, all with
  estimated parasitics. Inside the partitions the figures look like a built tree (region table
  registers 6087.2 to 6143.4 ps, slice registers 5225.4 to 5590.8 ps, both behind the top's
  unbuffered clock net), while the top's own registers spread from 916.4 to 7934.9 ps.
* The floorplan targets were not tried on a bad database, only on the flow's placed databases,
  where the final databases do not exist yet and are reported as misses.
* No SDC of the project sets a clock-path slew limit, so on the design the clock tree report
  gives the worst clock-network slew as a figure only.
