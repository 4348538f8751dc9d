Miss latency bound in the testbench
===================================

A slice's miss must be answered within 11 cycles without contention. The count starts at the
slice's S4 miss flop (cycle 0) and ends with the cycle at whose end the fill is written into the
translation cache and the hold ends. The RTL writes it in cycle 10. Neither end of the count is
a port of any level, and the bench may not look inside ``dut``, so we measure a consequence at
the top's ports.

What is measured
----------------

``test=misses`` sends a one-line aligned beat to a cold page of an idle block and then the next
line of the same page, which is now cached, and takes for each the cycles from the sender's beat
to the first ``awvalid`` of its message. A missing slot is held in S4 from cycle 0 until the
fill cycle N and leaves S4 at the end of cycle N, where a hit leaves at the end of cycle 0.
Every other stage, the write-out queue, the grant and the port are the same for both. So the
difference of the two first writes is N, and the bound N <= 11 becomes
``miss first write - hit first write <= 11``.

The pair is timed three times on slice 1 at the start of the run and once on every slice at its
end, after an invalidation. The run prints a line per pair and the largest difference as
``FIGURE miss_cycles``, which sign-off reports as ``bench_miss_cycles``. A difference above 11
prints an ``ERROR`` line and the run ends with ``BENCH FAIL``.

We checked the reading once against the partition pins in a scratch copy of the bench under
``build/verif/probe/`` that looks inside ``dut`` (not allowed in the bench itself). For every
miss without contention in the run it saw the slice's ``miss_valid`` in cycle 1, ``fill_valid``
in cycle 8 and the fill written in cycle 10, as the interface specification lists. Merged
lookups finished in cycles 6 to 9.

Results
-------

The bench was built directly with Verilator from the committed RTL, the cell models in
``tb/cells/`` and the bench, and run as ``+test=misses +seed=2 +period_ns=0.909``. For the
failing case we copied the RTL to ``build/verif/miss_late<D>/`` and delayed the region table's
answer into the four slices by D registers in the copy of ``rpe_top.sv`` (the miss arbiter still
saw the answer on time, so its own eight-cycle assertion stayed quiet).

=========================  =========  ==============  =======================
RTL                        hit, miss  miss_cycles     result
=========================  =========  ==============  =======================
as committed               12, 22     10              ``BENCH PASS``
answer one cycle late      12, 23     11              ``BENCH PASS``
answer two cycles late     12, 24     12              ``BENCH FAIL``, 6 errors
=========================  =========  ==============  =======================

Lines of the failing run::

    slice 1: first write 12 cycles after the beat on a hit, 24 on a miss, fill in cycle 12
    ERROR cycle 540 (491855 ps): slice 1: a miss adds 12 cycles to the first write, so its fill is written in cycle 12, after cycle 11
    ...
    slice 3: first write 12 cycles after the beat on a hit, 24 on a miss, fill in cycle 12
    ERROR cycle 7476 (6803615 ps): slice 3: a miss adds 12 cycles to the first write, so its fill is written in cycle 12, after cycle 11
    FIGURE miss_cycles 12
    BENCH FAIL (misses): 6 errors

The other checks of the run (a cold page adds at most 13 cycles to a 4 KB packet, slots held
behind a miss) still passed with the answer two cycles late. The new check is the only one that
holds the specification's bound.

With the committed RTL the sign-off bench run gave ``bench_miss_cycles=10`` on all three
configurations.

Not checked
-----------

* Contention is not measured. Misses of several slices at once are checked for their results,
  not for their latency.
* A slot held in S4 for reasons other than the miss (a frozen slice) would add to the figure.
  The block is idle and the ports accept every write during the measurement, so no freeze
  occurs.
