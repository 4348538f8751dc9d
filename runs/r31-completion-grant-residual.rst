Completions one at a time, the write grant's rate and the residual across 2^32
==============================================================================

Three faults were mended in the RTL and the constraints, and the levels that they touch were
built again from a build folder that started empty (the machine had been replaced).

Bench cases
-----------

The bench gained ``test=rates`` (4 KB packets with responses 150 cycles late on one slice, and
3,000 one-beat unaligned messages over four slices with responses 2 cycles late), a residual at
``rx_offset`` 0xFFFFFFDF followed by a beat at 0x1F in ``test=errors``, two measurements in
``test=workload`` and a response event timed in the middle of the one-beat stream. All were
written from the specification and run first on the RTL before the mends (commit 7070b3b, and
0d4b6db for the response event):

.. list-table::
   :header-rows: 1

   * - figure
     - bar
     - before the mends
     - after (dc8282c)
   * - 4 KB packets, responses 150 cycles late (cycles a packet)
     - at most 65
     - 87.19, fail (7070b3b)
     - 65.00
   * - the same at 20, 100, 240 and 250 cycles (not held)
     -
     - 65.00, 69.81, not run, 123.64
     - 65.00, 65.00, 65.00, 66.55
   * - one-beat messages over four slices (beats a cycle)
     - at least 0.71
     - 0.667, fail
     - 0.918
   * - one-beat messages on one slice (cycles a message), unaligned and aligned
     -
     - 21.00, 5.00
     - 8.48, 2.42
   * - residual across 2^32 (``test=errors``)
     - no bytes of the first beat written
     - fail (line 0 written whole)
     - pass
   * - eight interleaved messages, steady rate (beats a cycle)
     - at least 0.71
     - 0.670
     - 1.000
   * - one message with 64-byte gaps (cycles a packet)
     - at most 66
     - 66.00
     - 66.00
   * - response event's wait (cycles)
     - at most 32
     - 107, fail (0d4b6db)
     - 18 (c15f6b6)

The bench checks of ``rpe_slice``, ``rpe_top`` and ``rpe_region_table`` give the same figures
on 9d8f83f, where the write grant is written as a generate loop for Icarus.

The one-beat stream had two causes. The tracker took one message at a time through its sweep
and drain, and the drain waited for the message's own sweep writes to be answered, so each
completion whose sweep wrote a line cost the slice a whole response latency. In the four-slice
stream, though, the write grant set the rate: a port opened only while its buffers held at most
one line counting the line being loaded but not the line leaving, so a port took two lines in
three cycles. Scratch builds with one mend each gave:

=====================  ===============  ===================  ============================
tracker                write grant      4 KB, 150 cycles     one-beat, four slices
=====================  ===============  ===================  ============================
one at a time          2 in 3 cycles    87.4                 0.667
separate drain         2 in 3 cycles    65.00                0.667
one at a time          1 a cycle        87.4                 0.835
separate drain         1 a cycle        65.00                0.917
=====================  ===============  ===================  ============================

A counter of the slice's freezes in the four-slice stream showed the side buffer freezing the
slice in 42% of the cycles, with the write-out queue full and each slice granted 0.22 lines a
cycle. With both mends the freezes are gone. The response event's wait came from reading the
mended done logic: completions can now be loaded back to back, and a response event waited for
a cycle with none settled. A completion now goes ahead of it only once.

The residual compared the next beat's offset with its own offset + 64 modulo 2^32, so the beat
at 0x1F continued the residual of the beat at 0xFFFFFFDF and line 0 was written whole with the
first beat's bytes. A flag registered with the residual refuses that join.

Revision B's constraints
------------------------

``constraints/rpe_top_eco_func.sdc`` now sets the semaphore budget and reads revision A's file.
``make check-eco-constraints`` passes on it (33 commands, the same apart from the semaphore
delays at 45%), and fails on the stale copy kept in ``tests/cases/eco_constraints`` at constraint
29, the lockup latches' false path. Its first version failed too: revision A's
``set semaphore_pct 40`` overwrote the global that revision B had set, and the check saw 40% in
both. ``signoff run signoff/rpe_top_eco.toml --early build/rpe_top/1_synth.v`` passes 38 of 38
items with 7 exceptions over 20 endpoints, against 6 over 4 with the stale file, whose early run
also passed.

Layout runs
-----------

r31a rebuilt the region table from a5469ad (its RTL, constraints and flow have not changed
since) at four threads, through its whole sign-off run: SIGNOFF PASS with 27 passed, setup
+8.02 ps at SS and hold +4.20 ps, 948 hold cells and no router violation after detailed
routing (r28g: +5.54 ps and +3.27 ps). r31f ran the region table's whole sign-off again on
76b02e7 from the same layout, with the current bench and the lock compared: SIGNOFF PASS with
28 passed.

r31b placed the slice from be46789 (the mended tracker without the response-event turn) at eight
threads: -297.2 ps, TNS -26.25 ns, 58.1% utilization. r31c is the slice from c15f6b6 at eight
threads, whose slice RTL is the current one:

``build/rpe_slice/reports/place_summary.txt``::

  wns_ps -340.6
  tns_ps -11346.6
  hold_slack_ps -6.5
  cells 77156
  utilization_pct 57.8

Synthesis gave 73,400 cells with 19,078 flops. The worst paths (slack, start, end, levels,
fanout)::

  -340.6 s4_valid_reg/QN                         u_wcbuf.g_data[0].u_data.u_macro/ren_in   17  6
  -236.4 u_wcbuf.s6_hit_reg/QN                   former_move_reg/D                         15  9
  -222.9 u_outq.g_body.body_read_copy[7][1]_reg/QN  u_outq.head_word_n[549]_reg/D          12  4
  -185.7 s4_valid_reg/QN                         miss_valid_reg/D                          15  3
  -141.4 u_tracker.counter_busy[52]_reg/QN       u_outq.s4_first_copy[1]_reg/D             10  8
  -113.0 sweep_entry[5]_reg/QN                   u_tracker.pending_side_bit[57]_reg/D      15  7

The tree (788 s) and the global routes (1,186 s) followed in the same make run:

======  =========  =========  =========  ========  ===========  ========================
stage   WNS (ps)   TNS (ns)   hold (ps)  overflow  utilization  worst
======  =========  =========  =========  ========  ===========  ========================
place   -340.6     -11.35     -6.5                 57.8%        read enables
cts     -329.4     -15.28     -83.4                63.3%        ``wo_grant`` into gates
grt     -482.7     -92.21     -169.7     2,694     63.3%        ``wo_grant`` into gates
======  =========  =========  =========  ========  ===========  ========================

The tree added 3,361 hold cells and 338 clock buffers. The overflow lies on M4 (1,208), M2 (902)
and M6 (524), against 1,641 in r30c, as the cells grew from 84,499 to 87,428 after the tree in
an unchanged outline. The tracker's new drain does not appear among the worst paths. The register files' read enable, decoded in
its own cycle and carried along the slice on one net, still sets the worst slack, as in r24,
r30a and r31b. The flow checks, the floorplan check (utilization listed) and ``signoff run
signoff/rpe_slice.toml --early`` pass on r31c's placement.

r31d placed the top from c15f6b6 on r31c's and r31a's placed abstracts at six threads:
-76.8 ps with a single failing path (``u_response.pin_valid[1]`` to ``wr0_bready``), the next at
+1.0 ps, and the new path from ``wr0_awready`` into the grant's port select at +6.9 ps (r20g:
-142.3 ps).

r31e placed the top again from 9d8f83f, whose grant is written as a generate loop: -88.8 ps,
TNS -0.66 ns, nine endpoints from ``u_write_port1.u_data.tail_valid`` into the ``wr1_wstrb``
head entries, ``sem_ready`` at -0.2 ps and ``wr1_wready`` into the grant at +1.9 ps. The two
placements of the same logic differ by their worst path, so both are within the spread that
placement gives here. Its picture is ``runs/rpe_top_place.png``.

Not run: detailed routing of either the slice or the top, and their whole sign-off runs. The
slice misses the placement bar and overflows on its global routes, so by the project's rule it
is not detail-routed, and the top's tree waits for the slice's routed views.
