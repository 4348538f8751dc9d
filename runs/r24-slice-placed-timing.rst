The slice placed on the merged RTL
==================================

Run r24 builds the slice from synthesis to placement at four threads on the merged RTL of the
retime and the stall copies (869d0b1) and on the changes below, each from
``make place-rpe_slice THREADS=4``, and reads the placed timing at SS from
``build/rpe_slice/reports/place_timing.txt`` and ``place_paths.txt``. Single paths and cell
locations were read in a short STA session on the stage's database.

Cause
-----

The merged RTL placed at -601.5 ps (r24a). Its two worst groups were electrical. The head flop
of ``wo_line[0]``, ``u_outq.head_word_n[582]``, stood at its pin at x 88.7 um, and the AOI21 that
loads it at x 427.3 um beside the queue drove the wire alone, 59.2 fF with a slew of 903.8 ps.
The answer register's ``fill_limit_q`` flops at the east pins drove 67.5 to 70.4 fF each across
the slice to the limit checks of ``u_tcache`` at x 50 um, with 828 ps of slew into ``s4_fail``
and the push flag. The report listed 242 pins over their load limit. These are the port
registers that place.tcl pulls into their boxes after global placement. repair_design then
worked on the wires of global placement, where those nets were short.

A fresh estimate followed by repair_design on the same placement (r24b, a trial session) met
every load limit and left -489.9 ps. The worst paths were then these:

::

  -489.9 u_wcbuf.s5_kind[1]_reg/QN  u_wcbuf.g_data[0].u_data.u_macro/ren_in   18   5
  -398.2 u_outq.g_body.body_read[0]_reg/QN  u_outq.head_word_n[3]_reg/D     23   5
  -301.6 u_wcbuf.u_mask.u_macro/rdata_out[8]  former_move_reg/D             16  12
  -251.7 u_wcbuf.s5_merge_n_reg/QN  u_outq.side_store[50]_reg/D             14   2
  -235.8 wo_grant                   u_outq.u_count_gate.u_icg/ENA            4   1
  -226.4 u_outq.s4_first_n_reg/QN   u_outq.head_word_n[10]_reg/D            15   3

The register files' read enable took the S5 kind through the sweep's room, then ran along the
nine macros through a chain of eight buffers. The queue's body read pointer, input select and
body-empty flag each drove several hundred selects of the head, whose flops stand at their pins
along the whole south edge, and the merge kind's inverted copy drove the side buffer's strobes in
the queue from the write-combining buffer. Further down, the compare of the S3 and S4 indexes
in ``u_wcbuf`` selected the registered row of the S4 slot at -191.4 ps (``s4_line[5]`` into
``s4_row_tag[29]``).

Holding the stall copies among their loads made the decode's inputs worse. Moved after global
placement to the centre of their loads, with the buffers and first two gates behind each, the
copies placed at -901.3 ps (r24c), from ``s4_valid`` into ``cache_move``: the copies stood farther
from the decode, and the moved gates left long wires under the slew limit, which repair_design
does not touch.

Fix
---

- place.tcl estimates the wires again ahead of electrical repair, so that every moved cell is
  repaired on its new wires.
- ``flow/lib/place_near_loads.tcl`` moves the flops that a level names to the centre of their
  loads. The slice names none, after r24c.
- The queue keeps its input select, body-empty flag and read pointer in eight copies, one for
  each group of 78 bits of the head. Each read pointer copy counts the grants on its own, and
  the others take their own output in a term that is always true, as the stall copies do.
- The side buffer's line, strobes and entry take a third copy of the merge kind.
- The sweep's room is registered from the next cycle's side buffer and S5 slot.
- The compare of the S3 and S4 write-combining indexes is registered from the indexes that the two
  stages will hold (r24e only).

Every change keeps the cycles at the ports, and each new register has an assertion against the
value it copies (``doc/slice.rst``, Assertions).

========================== ================ ================ ================ ================ ================
figure                     r24a (869d0b1)   r24b (869d0b1)   r24c (7a0e3d0)   r24d (b2336b0)   r24e (f29ce8a)
========================== ================ ================ ================ ================ ================
placed WNS at SS           -601.5 ps        -489.9 ps        -901.3 ps        -253.7 ps        -563.5 ps
placed TNS at SS           -63.98 ns        -39.08 ns        -96.67 ns        -12.39 ns        -33.86 ns
pins over the load limit   242              0                0                0                0
utilization                57.3%            57.6%            58.3%            57.0%            57.4%
synthesized cells          71,505           71,505           71,505           71,342           71,429
flops                      18,922           18,922           18,922           18,953           18,954
========================== ================ ================ ================ ================ ================

r24b is r24a's placement, estimated again, repaired with repair_design and legalized in a trial
session. r24c is the flow with the estimate and the thirteen stall copies named in
``place_near_loads``, on the RTL of r24a.

Worst paths after the changes
-----------------------------

r24d:

::

  -253.7 sweep_allow_reg/QN          u_wcbuf.g_data[0].u_data.u_macro/ren_in   17   6
  -224.2 u_tracker.pending_s4_reg/QN former_move_reg/D                         14   6
  -202.1 wo_grant                    u_outq.u_count_gate.u_icg/ENA              3   1
  -156.3 u_outq.s4_first_copy[4]_reg/QN  u_outq.head_word_n[387]_reg/D        14   4
  -152.3 s3_line[0]_reg/QN           s4_push_possible_reg/D                    22  11
  -126.3 u_tracker.pending_side_reg/QN  u_tracker.counter[0][6]_reg/D          12   8
  -120.8 s4_valid_reg/QN             miss_valid_reg/D                          18   3

r24e, with the registered index compare:

::

  -563.5 s4_valid_reg/QN             u_wcbuf.g_data[0].u_data.u_macro/ren_in   22   6
  -493.1 u_wcbuf.u_mask.u_macro/rdata_out[44]  tracker_move_reg/D             18  12
  -403.3 u_wcbuf.u_mask.u_macro/rdata_out[44]  cache_move_reg/D               18  12
  -272.0 s3_line[1]_reg/QN           s4_push_possible_reg/D                    19  12
  -257.9 u_wcbuf.s3_row_select[127]_reg/QN  u_wcbuf.s4_row_tag[31]_reg/D     10   5
  -232.4 u_outq.g_body.body_read_copy[3][0]_reg/QN  u_outq.head_word_n[298]_reg/D  15   4

The one flop and compare of r24e moved global placement, and the slice placed 309.8 ps worse than
r24d. Its worst paths are the read enable, now from ``s4_valid``, and the register files' mask
read into the stall copies, which r24d had at -224.2 ps from the tracker. The row into
``s4_row_tag`` now waits for the row select rather than the index compare. Placement of this slice
moves by a few hundred picoseconds from one small change to the next, so a single run judges
such a change only roughly.

The read enable now waits for the sweep's count limit, ``total_low`` of the tracker, whose flop
stands at x 433.8 um. The former's and the cache's copies stand at x 40 um beside their units,
and the decode's inputs from the tracker at x 375.5 um. The grant's input path reaches the
queue's three clock gates through three long-wire buffers.

Not done or not checked
-----------------------

- The bar of -45 ps after placement is not met. The RTL of r24d (b2336b0) placed best, at
  -253.7 ps. The final RTL (f29ce8a) adds the index compare and placed at -563.5 ps. The bench,
  coverage, mutants, the models and the four-state run were made on f29ce8a only, and b2336b0 had
  the slice's bench alone.
- The read enable of the register files still combines the sweep's terms from flops across the
  slice. Registering it a cycle ahead needs the next values of the tracker's sweep state and
  count limit, and was not tried.
- The copies of the former and the cache stand beside their units, far from the decode's inputs.
  The flow does not hold a copy between the decode and its loads.
- ``wo_grant`` reaches the queue's clock gates over a long wire, which depends on where placement
  puts the queue. The slice's floorplan was not changed here.
- Each change was placed once, and r24d placed three RTL changes together, so their shares of the
  gain were not measured apart.
- No clock tree, routing or sign-off run was made on this RTL.
