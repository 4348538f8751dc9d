ECO check on bad inputs
=======================

``scripts/check_eco.py`` holds revision B's databases to the limits of the ECO that signoff's
``frozen`` check does not measure: cells added, resized, moved and removed against 4% of each
level's cells in revision A, no flop or latch added or removed, macros and partitions unmoved
with their outlines, the same die and core, and the semaphore pins on the east edge within
40 um of the north-east corner. A level without a revision B folder keeps revision A's
database and is not compared. The check was run on the trial's revision B top (run r29c,
``runs/r29-eco-revision-b.rst``), where it passes, and on two bad inputs, where it fails. Both
bad runs are repeated by ``make eco-check-bad-input``, which passes only when each fails with
the line that names its fault.

Bad inputs
----------

``tests/cases/check_eco/plant_faults.tcl`` reads r29c's ``build/rpe_top_b/final.odb`` and
writes a copy with four faults, which the check then compares with revision A's top:

* the flop ``sem_address[0]_reg`` removed,
* 2,000 logic cells moved one site east, past 4% of the top's 48,683 cells,
* ``u_region_table`` moved 0.192 um north,
* the ``sem_ready`` pin put back on the north edge at x = 500 um.

The second case names a revision B database that does not exist (``--eco-database
missing.odb``).

Results
-------

===================================================== ====================== ===========================
item                                                  r29c                   planted faults
===================================================== ====================== ===========================
cells changed, at most 4% of 48,683                   138 (0.28%)            FAIL, 2,139 (4.39%)
no flop or latch added or removed                     10,213 and 10,213      FAIL, 10,212 after
macros and partitions unmoved, outlines unchanged     0 of 5 changed         FAIL, ``u_region_table``
die and core unchanged                                536.22 x 357.48 um     536.22 x 357.48 um
semaphore pins on the east edge                       132 of 132             FAIL, 131 of 132
items passed, failed                                  5, 0                   1, 4
exit status                                           0                      1
===================================================== ====================== ===========================

The lines of the bad run::

    FAIL  rpe_top: cells changed, at most 4% of 48683                        2139 (4.39%): 1 added, 4 resized, 2133 moved, 1 removed
    FAIL  rpe_top: no flop or latch added or removed                         10213 before, 10212 after; removed sem_address\[0\]_reg
    FAIL  rpe_top: macros and partitions unmoved, outlines unchanged         5 in revision A, 1 changed: u_region_table
    PASS  rpe_top: die and core unchanged                                    die 536.22 x 357.48 um
    FAIL  rpe_top: semaphore pins on the east edge, 40 um below the corner   131 of 132; e.g. sem_ready elsewhere
    ECO check: 1 passed, 4 failed

The missing database::

    FAIL  rpe_top: databases                                                 cannot measure: build/eco_bad_input/rpe_top_b/missing.odb does not exist
    ECO check: 0 passed, 1 failed

Every planted fault was found. The 2,133 moved cells are the 2,000 planted moves and the 133
cells that the ECO itself moved, and the one removed cell is the flop. The same two cases
failed in the same way on r29a's top.

What failed or went unchecked
-----------------------------

* Neither partition has a revision B database, so the partition branches of the check were run
  only as far as finding that, and never compared two partition databases.
* The die and core item was not given a bad input.
* The bad copy is made from revision B's top in ``build/rpe_top_b``, so the case repeats only
  where the stage has run.
