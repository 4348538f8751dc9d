Trial: the register files read in every cycle that does not write them
======================================================================

The slice's worst placed paths in r24, r30a and r31c end at the read enable of the nine register
files, decoded in its own cycle from the freeze, the S4 slot, the write and sweep holds and the
sweep's decision, and carried along the slice on one net. Run r32a tried the smallest change that
takes the decision out of that net, on a branch from 9d8f83f that is not merged. In
``rpe_slice_wcbuf.sv``::

  -  assign read_enable  = freeze ? reread : ((s4_partial && !write_hold && !sweep_hold) || sweep_go);
  +  assign read_enable  = freeze ? reread : !(s6_write && (lookup_index == s6_index));

Outside a frozen cycle the files then read the lookup index in every cycle that does not write
it, and a read that nothing takes is left unused. Every bench run passed on a direct build with
Verilator's assertions on (``--assert``), 12 of 12. Mutants, coverage and gate-level runs were not
run, and the power cost of the extra reads was not measured.

``make place-rpe_slice`` at eight threads, against r31c on the same flow:

======  =========  =========  ===========  ==============================================
run     WNS (ps)   TNS (ns)   utilization  worst
======  =========  =========  ===========  ==============================================
r31c    -340.6     -11.35     57.8%        ``s4_valid`` into the register files' read enable
r32a    -254.2     -13.97     57.8%        ``u_wcbuf.s3_row_select`` into the S4 row owner
======  =========  =========  ===========  ==============================================

The read enable left the list of worst paths. Next come the S4 row select (-254.2 ps),
``stage_reset_n`` into ``idle`` (-245.1 ps), the cache's victim into the front's move copies
(-238.9 ps), ``wo_grant`` into the queue's count gate (-226.3 ps) and the mask file's data into
the queue's first-line copies (-224.1 ps). The worst slack gains 86 ps and the total loses 2.6 ns,
so the change alone does not bring the slice near its bar, and it was not adopted.
