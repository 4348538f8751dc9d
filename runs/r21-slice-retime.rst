The slice's rotator, tracker and write-out queue retimed
========================================================

Run r21 places the slice from RTL that changes four paths of the r16j placement: the
rotator's S2 to S3 stage, the tracker's pending count, the grant into the queue's clock gates
and the write-out outputs. Each run is ``make place-rpe_slice THREADS=2`` from synthesis in a
scratch build. r21a took 44 min and r21b 36 min, both at 1.5 GB at most. The figures below come
from the stage's reports and from ``report_checks`` in a session that reads each placed
database with the slice's constraints at SS and placement parasitics. The r16j figures were read
the same way from the main build's placed database, which is r16j's placement.

Causes and changes
------------------

- The rotator's S2 decoded the shift for every byte: ``s2_shift`` drove the 8-way byte select of
  512 data bits, a compare for each of the 64 positions and the merge select behind it. S1 now
  works out the masks, the per-byte merge selects and a one-hot byte select, and S2 keeps only a
  one-hot 8-way select and a 2-way merge. The selects are kept in one copy for each line word.
  The word select of S1 is decoded from ``s0_shift`` in the same way, because in r21a, with a
  binary word select, ``s1_shift[3]`` crossed the rotator through nine buffers and S1 to S2
  read -252.8 ps.
- The tracker registered the S4 count's one-hot entry as zero without a count, so the count,
  which comes from the stall decode, loaded 64 flops through a decode. The entry is now loaded
  in every cycle and the count's flag is a single flop, as the side count's was already. The
  error mark of a failed S4 slot is registered the same way and sets its flag one cycle later,
  which no port shows (see ``doc/slice.rst``).
- The head and the port register of ``wo_count`` are stored inverted, so each flop's inverted
  output drives its pin's output buffer, and the inverter that followed every head flop is gone.
- The grant into the count's and read pointer's clock gates was taken out in r21a, with both
  clocked in every cycle and the grant selecting their next value. Synthesis put the grant
  first into a 4-level decode, the port register stands at its pin, and wo_grant to
  ``count_port_n[1]`` read -283.7 ps. r21b has the three clock gates as before.

Reports
-------

From ``build/rpe_slice/reports/place_paths.txt`` (slack, start, end, stages, logic stages):

r16j::

  -620.3 u_outq.count_inverse[1]_reg/QN   u_tracker.pending_s4_bit[28]_reg/D   27   9
   -11.4 wo_data[178]_reg/QN              wo_data[178]                          3   1

r21b::

  -341.5 queue_count[0]_reg/QN            u_tracker.pending_s4_reg/D           18   7
  -307.5 queue_count[0]_reg/QN            u_tcache.u_sram.u_macro/ce_in        19   9
  -212.4 queue_count[0]_reg/QN            u_outq.u_count_gate.u_icg/ENA        15   8

The r21b paths now start at the count that the queue keeps for the logic (synthesis names it
after ``queue_count``), and run through the stall decode to its loads.

Before and after
----------------

Worst slack at SS after placement, in ps, with ideal clocks:

============================= ============ =========== ===========
path group                    r16j         r21a        r21b
============================= ============ =========== ===========
whole slice                   -620.3       -474.4      -341.5
whole slice, TNS              -106.5 ns    -90.0 ns    -40.8 ns
rotator S2 to S3 and residual -56.1        +341.3      +367.6
rotator failing S3 endpoints  27 of 1,151  0           0
rotator S1 to S2              +88.2        -252.8      +36.9
tracker, worst endpoint       -620.3       -317.6      -341.5
tracker failing endpoints     251 of 1,012 2 of 1,013  36 of 1,013
tracker error flags           -488.0       +357.4      +296.0
tracker counters              -194.1       +0.8        -64.7
wo_grant to the queue         +38.7        -283.7      +50.2
wo_* outputs                  -11.4        -1.1        -9.1
wo_* outputs failing          23 of 627    not counted 13 of 627
synthesized cells             68,453       68,266      68,272
flops                         18,039       18,223      18,287
============================= ============ =========== ===========

r16j's cell figures are r13b's synthesis, from which it was placed. The bench
(``signoff run signoff/rpe_slice.toml --only lock,design,bench -j 3`` and the same for the top)
passes on the r21b RTL with 65 cycles per packet and 10 per miss. Coverage stays at 100% of
lines and branches, the mutant draw catches 29 of 30 and 20 of 20, and the pipeline model passes
with the error mark a cycle late (138,103 states).

Open and unchecked
------------------

- The tracker's worst endpoint is now the flag of the S4 count itself, 18 stages from the
  queue's count through ``freeze_queue``, ``front_move`` and ``s4_push``. What is left lies in
  the stall decode of ``rpe_slice.sv`` and in the wires from it. The counters fell back from
  +0.8 to -64.7 ps between r21a and r21b with no change in the tracker, so that figure moves
  with the placement.
- The grant's miss at sign-off (-231.1 ps into the head's clock gate in r18b) comes from the
  gate's clock, which arrives at 432 ps against the port registers' mean of 639 ps. Placement
  has ideal clocks and cannot show it. Registering the grant would pop the head one cycle after
  the grant, which the ports would show, so it was not done. The gate's clock arrival is a
  matter for the tree.
- The head flops reach their pins with no gate, but r21b still misses by 9.1 ps on wo_data[230],
  where an SDFHx1 drives 9.4 fF to its output buffer. Sizing is left to the repair after the
  tree. At r18b's final stage the head's clock also arrived 101 ps after the mean (740.6
  against 639.3 ps), which placement does not show either.
- No stage after placement ran on this RTL, so gatesim, equiv and the checks on the final
  netlist were not run. The four-state simulation (``scripts/four_state_sim.sh``) passes on it
  with no unknown control output in 822 cycles.
