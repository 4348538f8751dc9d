The slice built from main on the merged RTL and flow
====================================================

Run r30 builds the slice in the project's build folder from commit 001caef, at eight threads, on
everything that was merged this round: the retime (r21), the stall copies (r23), the queue and
sweep copies (r24), the tag rows placed as SDFHx4 (r26) and, from the tree stage, the gates
copied at their registers (r27). Synthesis was taken from r24e's build, whose inputs are the same
(its stamp matched). r30a is ``make ci-flow-rpe_slice``, which places the slice and runs the
flow's checks. It passed them in 25 minutes.

Placement (r30a)
----------------

``build/rpe_slice/reports/place_summary.txt``::

  wns_ps -578.8
  tns_ps -33719.9
  hold_slack_ps -6.6
  cells 75017
  utilization_pct 57.1
  slvt_pct 13.2

The worst paths (``place_paths.txt``: slack, start, end, levels, fanout)::

  -578.8 sweep_room_reg/QN                 u_wcbuf.g_data[0].u_data.u_macro/ren_in       18   6
  -576.5 sweep_room_reg/QN                 u_wcbuf.g_data[1].u_data.u_macro/ren_in       18   6
  -327.8 clear_entry[1]_reg/QN             u_tracker.pending_side_bit[19]_reg/D          13   6
  -310.8 u_outq.g_body.body_read_copy[7][1]_reg/QN  u_outq.head_word_n[623]_reg/D        15   4
  -306.5 s4_valid_reg/QN                   miss_valid_reg/D                              17   3
  -265.1 u_tracker.counter_busy[48]_reg/QN u_outq.s4_first_copy[3]_reg/D                 16  12
  -249.6 u_wcbuf.s3_row_select[121]_reg/QN u_wcbuf.s4_row_tag[9]_reg/D                   14   5
  -183.7 wo_grant                          u_outq.u_count_gate.u_icg/ENA                  3   1

The register files' read enable (``read_enable`` in ``rpe_slice_wcbuf.sv``) is still decoded in
its own cycle from the freeze, the S4 slot, the write and sweep holds and the sweep's room, and
one net carries it to the nine register files along the slice. It sets the worst slack in r24b,
r24e and r30a. Like the stall, it needs to be decided a cycle ahead and held in a copy beside
each memory. The tracker's side counts, the queue's head words and the tag rows' S4 select come
next. ``wo_grant`` arrives at 80% of the period and crosses from its pin to the queue's gates
through two long-wire buffers (222 ps), so its pin or the gates must move.

Utilization is 57.1% against the starting 52% +-5. The outline is the one of r18b (54.1%), and the
RTL now holds 72,685 synthesized cells against 68,453. The miss is listed in ``signoff/pending``
as ``utilization_rpe_slice``.

Same RTL, three placements
--------------------------

======  ============  ========  ==========  =================================
run     threads       WNS (ps)  TNS (ns)    difference
======  ============  ========  ==========  =================================
r24e    4             -563.5    -33.86      flow of f29ce8a's branch
r30a    8             -578.8    -33.72      tag rows placed as SDFHx4 (r26)
======  ============  ========  ==========  =================================

Tree and global routes (r30b, r30c)
-----------------------------------

``make grt-rpe_slice THREADS=8`` then stitched the chains, built the tree (665 s) and routed
globally (853 s):

========================  ===========  ===========
figure at SS              r30b, tree   r30c, routes
========================  ===========  ===========
setup WNS                 -500.4 ps    -611.3 ps
setup TNS                 -32.75 ns    -242.58 ns
hold WNS                  -31.8 ps     -93.1 ps
hold cells (HB)           2,725        2,725
clock gates with copies   1,062        1,062
utilization               62.5%        62.5%
FastRoute overflow                     1,641
========================  ===========  ===========

The overflow (1,641, against 100 in r26d on the older netlist) is on M4 (797), M2 (512) and M6
(268). On the global routes the worst paths run from ``wo_grant`` into the head gate of the queue
and its copies, which the tree stage made (r27): one enable net reaches the original and its
copies along the south edge::

  -611.3 wo_grant  u_outq.u_head_gate.u_icg/ENA         8   1
  -605.1 wo_grant  u_outq.u_head_gate.u_icg_copy1/ENA   8   1
  -601.3 wo_grant  u_outq.u_head_gate.u_icg_copy2/ENA   8   1

Sign-off's setup skew after the tree (``cts_skew.txt``) puts the register files' read clock at
243.4 ps and the write-combining registers at 456.8 ps, so the memories are clocked about 200 ps
before the registers that they feed.

What was not run
----------------

Detailed routing, the views and the whole sign-off run of this slice were not run, and the top was
not built on it. The overflow and the misses above must come down before detailed routing.
