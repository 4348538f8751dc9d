Scan shift check on the stitched levels
=======================================

We stitched the 16 chains of each level with ``flow/lib/scan_stitch.tcl`` on the placed
databases and flushed every chain with ``scripts/scan_shift_sim.sh``. The script writes the
netlist of ``3_2_scan.odb``, builds a Verilator model with cells generated from the ASAP7
Liberty functions, holds ``scan_en`` at 1 and shifts a random sequence of twice the longest
chain plus 200 bits into every ``scan_in``. A chain passes when its ``scan_out`` repeats the
sequence after exactly the reported length, with the reported inversion parity. For the top,
the stitched netlists of both partitions are simulated with the top's own, so the whole
concatenated chains are flushed.

Results
-------

The slice and the region table are the flow's own placements. The top's floorplan script
stopped on the current slice outline (IFP-0002, the slice is 532 um wide), so the top was
placed from the same partition abstracts on a stand-in floorplan under ``build/dft/`` with the
scan pins at the south end of the east edge, as in the real one.

================  ==========  ====================================  =======  ========
level             scan flops  chain length                          run (s)  result
================  ==========  ====================================  =======  ========
rpe_slice         18,389      1,149 to 1,150                        31       16 of 16
rpe_region_table  456         28 to 29                              4        16 of 16
rpe_top           9,832 own   611 to 617 own, 5,240 to 5,241 whole  85       16 of 16
================  ==========  ====================================  =======  ========

The run time includes writing the netlists and the Verilator build on three threads. The
cell models are generated once (about 25 s) and kept under ``build/dft/sim/cells``.

Broken chains
-------------

For the failure check the script leaves the scan input of one flop open in a copy of the
netlist (``SCAN_BREAK="CHAIN FLOP"``). On the slice we opened flop 600 of chain 5::

    [INFO FLW-0111] scan input of u_former.residual_next_offset\[2\]_reg, flop 600 of chain 5, left open
    FAIL chain  5 length  1149 parity 1: 699 of 1351 bits wrong, scan_out stays at 0
    FAIL: 15 of 16 chains shift, 2500 cycles
    FAIL rpe_slice: scan shift, see build/dft/sim/rpe_slice_broken/shift.log

and on the top flop 300 of chain 3, in the top's own segment::

    [INFO FLW-0111] scan input of beat_data\[28\]_reg, flop 300 of chain 3, left open
    FAIL chain  3 length  5240 parity 0: 2741 of 5442 bits wrong, scan_out stays at 1
    FAIL: 15 of 16 chains shift, 10682 cycles

Both runs exited with status 1 and every other chain passed. A chain one flop longer than its
report says is printed as ``scan_out follows scan_in after 29 cycles with parity 1``, which we
checked by editing the expected lengths of the region table.

Second pass
-----------

With the chains grouped by clock gate (run r13), ``make shift-LEVEL`` passed again on the
stitched databases of every level: 16 of 16 chains in 258 cycles (rpe_region_table), 2,456
cycles (rpe_slice) and 10,542 cycles through the concatenated top chains.

Chains ending with the top's own segment
----------------------------------------

With ``u_lockup_top`` after the region table (fcdcf71, run r15b), each top chain runs through
the partitions first and ends with the top's own 629 or 630 flops. ``make shift-rpe_top``
passed on the stitched top: 16 of 16 chains of 5,170 or 5,171 flops in 10,542 cycles.

Notes
-----

* By default only the fan-in of the scan outputs is simulated. A scan flop or clock gate whose
  SE comes from ``scan_en`` loses its D or ENA input in the copy, since neither matters while
  ``scan_en`` is 1. Any other SE keeps its whole fan-in. With ``SCAN_FULL=1`` the whole netlist
  is simulated with the SRAM models, and the slice then passed in 70 s and the region table in
  7 s.
* The simulation has zero delay. Hold across the lockup latches and on the chain wires is left
  to timing in the ``shift`` mode.
* Capture was not simulated, and the functional inputs are left open.
* The top run used the synthesized top netlist with the parameter override on the partition
  instances removed, because OpenROAD's Verilog reader rejects it (STA-0171 on
  ``rpe_region_table #(``).
