The reset synchronizer's endpoint, the SLVT share and the partitions' port budgets
==================================================================================

The flow's checks on the stitched top reported one unconstrained endpoint, the first stage of
the reset synchronizer. ``rst_n`` had no input delay, only a ``set_max_delay`` of one period
and a cut hold check. OpenSTA gives an input without an input delay no arrival, so the bound
covered no path that ``check_setup`` counts. In ``constraints/rpe_top_func.sdc`` the pin now
takes an input delay of 40% of the period, the top's budget for a port without one of its own,
and the same ``set_max_delay`` of 909 ps then bounds the input delay and the wire together. The hold check stays cut, and
``signoff/rpe_top.toml`` still names ``rst_n`` as the reset crossing.

The shift constraints are unchanged. There 40% of the 10 ns scan period would exceed the 909 ps
bound, which is also the longest ``set_max_delay`` that the top's configuration allows, and the
flow's checks read the func constraints only.

The flow's stage summary (``report_stage`` in ``flow/lib/report.tcl``) counted every SLVT
instance, fillers included, over the core cells, and read 70.6% on the final slice. It now
counts standard cells with a signal pin, without taps and macros, as
``scripts/check_targets.py`` does.

The partitions' sign-off configurations gave their port budget of 80% with no ``modes``. Each
now has one entry for ``func`` and one for ``shift``, both at 80%, as the shift constraints give
every port 80% of the scan period.

We ran the checks' command of ``make checks-rpe_top`` directly in openroad, with ``CHECK_DB`` on a
copy of r20g's ``3_2_scan.odb``, before and after the change. The changed ``report_stage`` ran
on a copy of r18b's ``final.odb``, read with the SS and FF views and the func constraints but
without parasitics, so only its cell figures count.

Before::

    Warning: There is 1 unconstrained endpoint.
      u_reset.u_sync.first_stage_reg/D
    FAIL timing setup: There is 1 unconstrained endpoint.
    [ERROR FLW-0060] 1 flow checks failed on .../3_2_scan.odb

After, with the path to the first stage::

    [INFO FLW-0061] flow checks passed on .../3_2_scan.odb
     363.6  363.6 ^ input external delay
       1.1  364.7 ^ rst_n (in)
     909.0  909.0   max_delay
            516.0   slack (MET)

Results
-------

=============================================================== ============================ ==================================
check                                                           before                       after
=============================================================== ============================ ==================================
flow checks, top, on r20g's ``3_2_scan.odb`` (2 min, 2.4 GB)    FAIL, 1 unconstrained        pass
                                                                endpoint
``signoff --only crossings``, top, r19e's final netlist         pass (r19e's whole run)      pass, ``reset/rst_n`` 1 crossing
``signoff --early`` on the top's ``1_synth.v``                  not run                      sdc 22, constrained 19 and
                                                                                             exceptions 3 items passed
``slvt_pct`` in the final summary, r18b's slice                 70.6%                        10.8%
target check, SLVT of r18b's final slice                        10.8% (8,691 of 80,781)      unchanged
``signoff --early`` on the slice's ``3_place.odb``              not run                      sdc 20, constrained 19 and
                                                                                             exceptions 3 items passed
``signoff --early`` on the region table's ``3_place.odb``       not run                      sdc 20, constrained 19 and
                                                                                             exceptions 3 items passed
=============================================================== ============================ ==================================

The early run's constrained check still notes ``rst_n`` as timed by ``set_max_delay`` alone,
as it is in the shift mode.

What failed or went unchecked
-----------------------------

* No level was built again with the changed ``report.tcl``, so the summaries under ``build/``
  keep the old share until every level reruns.
* No whole sign-off run of the top ran on the changed constraints. Slack, clocks and the
  record check on ``rst_n`` rest on the next whole run.
