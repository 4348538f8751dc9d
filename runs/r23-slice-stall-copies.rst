The slice's stall decided a cycle ahead in registered copies
============================================================

Run r23 builds the slice from synthesis to placement at two threads on three versions of its
stall logic, each from ``make place-rpe_slice THREADS=2`` in a scratch build folder, and reads
the placed timing at SS from ``build/rpe_slice/reports/place_timing.txt`` and
``place_paths.txt``.

Cause
-----

The routed slice of r18b missed setup by 655.2 ps at SS, from ``s4_valid_reg`` to the enable of
``u_tcache.u_miss_gate`` (an AND2x6 at x 49.6 um driving the gate at x 452.6 um), with 4,959
failing endpoints. Its placement (r16j) missed by 620.3 ps from ``u_outq.count_inverse[1]`` to
``u_tracker.pending_s4_bit[28]`` in 27 levels. The stall was decoded in the cycle it acted, from
flops at the west end of the slice: the freeze from the queue, the side buffer and the total,
the S4 hold from the miss wait and the packet-end, sweep and write holds. Its ``front_move``,
``s4_advance``, ``s5_advance`` and ``s6_advance`` reached 229 clock-gate enables along the
slice's 454 um, so the decode and the wire across the slice shared one cycle with the logic
behind each enable.

Fix
---

The freeze and the front's move are now decided one cycle ahead from the next values of the
flops they were decoded from, and registered in thirteen copies, one for each group of loads
(``doc/slice.rst``, Stalls and freeze). The grant of the cycle is not known in time, so the
queue is counted without its pop, and ``WRITE_QUEUE_DEPTH`` goes from 3 to 4 to keep one line per
cycle. Two placements showed the decode's own inputs as the next limit, and two terms were made
conservative in turn: a full queue freezes on any full line in S4 rather than one that passed
the S3 limit check (923d9e0), and the total is taken without the cycle's write response, whose
take waits for a 64-way busy select (88ad9d4).

========================== ================ ================ ================ ================
figure                     r16j (6940f03)   r23a (27e0d5f)   r23b (923d9e0)   r23c (88ad9d4)
========================== ================ ================ ================ ================
placed WNS at SS           -620.3 ps        -329.2 ps        -535.2 ps        -1,133.7 ps
placed TNS at SS           -106.5 ns        -9.66 ns         -17.62 ns        -34.98 ns
utilization                54.1%            55.9%            55.5%            55.8%
synthesized cells          68,453           73,226           71,850           72,685
flops                      18,039           18,674           18,674           18,674
========================== ================ ================ ================ ================

The first column's cells are r13b's synthesis of the frozen RTL, and its flops were counted on
the same netlist. The fourth queue entry adds 624 flops and its selects.

Worst paths
-----------

r23a, the first version:

::

  -329.2 sweep_allow_reg/QN   u_wcbuf.g_data[0].u_data.u_macro/ren_in   18   6
  -325.0 s3_line[4]_reg/QN    former_move_reg/D                         20  11
  -322.0 s3_line[4]_reg/QN    cache_move_reg/D                          20  11
  -321.0 u_tcache.fill_limit_q[3]_reg/QN   u_tcache.fill_bad_q_reg/D    11   8

The copies' inputs came through the S3 limit compare in ``u_tcache`` (450 ps of wire from the
``s3_line`` flops to the compare, then 460 ps of wire and decode). All thirteen copies stood
between x 229 and 310 um, beside the decode rather than among their loads, and no path from a
copy to its enables is among the worst 40. The register-file read enable of the sweep reaches
nine macros through a chain of seven buffers, from ``u_tracker``'s ``total_low`` flop at x 426 um.

r23b, with the queue term on any full line:

::

  -535.2 u_tracker.counter_busy[33]_reg/QN   former_move_reg/D          17  12
  -364.5 u_tracker.counter_busy[33]_reg/QN   queue_move_reg/D           15  12
  -340.1 sweep_allow_reg/QN   u_wcbuf.g_data[0].u_data.u_macro/ren_in   20   6
  -256.2 s3_line[3]_reg/QN    u_tcache.fill_bad_q_reg/D                 17   9

The S3 paths left the copies' worst 40, and the response's busy select behind
``total_high_next`` took their place.

r23c, with the total taken without the response:

::

  -1133.7 u_tcache.fill_limit_q[4]_reg/QN   s4_push_possible_reg/D      13   8
  -1097.2 u_tcache.fill_limit_q[4]_reg/QN   s4_fail_reg/D               12   7
   -419.6 u_wcbuf.s6_hit_reg/QN             cache_move_reg/D            17  11
   -313.6 clear_entry[3]_reg/QN             u_tracker.pending_side_bit[63]_reg/D  14  7

The worst path is electrical: the answer register's ``fill_limit_q[4]`` drives 69.7 fF with an
831 ps slew and an INVx1 behind it 20.7 fF with 665 ps, which electrical repair left, on the way
through the S4 limit check into the push flag and ``s4_fail``. The copies' worst input now comes
from the S6 forward select of the write-combining merge, through the merged mask and the side
buffer's push into the next freeze (-419.6 ps). The former's and the cache's copies stood at
x 60 um beside their units, the other eleven between x 278 and 313 um.

The worst path into any copy was -325.0 ps in r23a, -535.2 ps in r23b and -419.6 ps in r23c,
where r16j's worst path (-620.3 ps) ran through the stall decode itself. Each change took the
path that it was made for out of the worst 40, and placement put the decode's other inputs
farther away.

Not done or not checked
-----------------------

- The bar of -45 ps after placement is not met. Besides the decode's inputs, the worst paths
  are the sweep's register-file read enable, which reaches nine macros through a buffer chain,
  ``u_tcache``'s limit compares into ``fill_bad_q`` and the push flag, and the tracker's and
  queue's own paths (``clear_entry`` into ``pending_side_bit``, ``wo_grant`` into the queue's
  gates).
- The side buffer's next value still takes the S5 merge's full test from the register files'
  output, which sets the copies' worst input in r23c. A copy of the RTL that takes the buffer as
  held whenever the S5 slot may push fails, in eight of the ten bench runs, the check that a
  freeze without a cause of its own cycle finds the queue nearly full or the total high, as it
  must, since such a freeze then has a further source. It was not placed.
- The copies are not held among their loads by the flow, and placement moves them with the
  decode from run to run.
- Two alternating messages whose lines share write-combining indexes take 66 cycles per
  packet, on the RTL before r23 as well; the bench holds them to 66.
- No clock tree, routing or sign-off run was made on the new RTL.
