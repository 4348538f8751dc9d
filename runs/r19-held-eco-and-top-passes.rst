A routing ECO with the other nets held, and the top's detailed passes
=====================================================================

Run r19 tries a routing ECO on the slice's r18b layout in which every net outside the ECO is
held as fixed metal (trials r19a to r19d, ``scripts/eco_route_held.tcl``), reads the cells
over the write-combining tag table, and routes the top again with five detailed passes in
place of one (r19e) on r18e's tree and global routes. The flat timing and target checks ran
on the r18 layouts (``runs/r18-flat-timing.txt``, ``runs/r18-target-check.txt``).

Routing ECO with the other nets held (r19a to r19d)
---------------------------------------------------

The flow's ECO stage (``flow/lib/eco_route.tcl``) had shown that a detailed route on the
routed database rips up and routes every regular net again. The trial script makes every
signal net outside the ECO special for the router's session, with each shape of its wire
copied into a special wire and its guides set aside (with them in place the router stopped
on DRT-0218, a guide that does not reach the pins of a net that it no longer routes), then
removes the copies, restores the guides and makes the nets regular again. In r19b it checked
all 81,413 held nets afterwards: each wire had the length it had before. The router read
only the chosen nets (2,910 nets and 79,676 special nets in r19a).

All four ran on build/rpe_slice/5_route.odb (r18b, 69 violations) at eight threads, from a
scratch folder:

======= ========= ======================= ====== ==================================
trial   halo      nets rerouted           guides violations
======= ========= ======================= ====== ==================================
r19a    2 um      2,910 (pins and wires)  new    53,030 after the first pass; stopped
r19b    1 um      1,171 (pins)            new    28,708, then 22,108 after the second
r19c    1 um      1,171 (pins)            old    the same counts as r19b at 30% and
                                                 60% of the first pass; stopped
r19d    0 um      50 (named and pins)     old    1,701 after the first pass
======= ========= ======================= ====== ==================================

Each pass took nine to ten minutes, as it walks the whole die, and r19b peaked at 19.5 GB in
20 minutes. In r19d at least 1,619 of the 1,701 markers name one of the 50 rerouted nets, and all lie
between x 340 and 460 um. Held in place, the tag table's neighbours leave the rerouted nets no
clean way to their pins, and the router's later passes, which may move only those nets,
clear little (r19b: 22% in its second pass). The approach suits a sparse change, not this
crowding; it is kept as a trial script and is not a stage.

The tag table's window (probe on r18b)
--------------------------------------

A probe of build/rpe_slice/5_route.odb counted the cells whose origin lies in the window
x 385 to 412 um, y 18 to 44 um, where the markers lie:

============= ====== ========
kind          cells  um2
============= ====== ========
flops         579    211.0
logic         792    107.5
buffers       500    101.2
clock buffers 186    43.4
hold cells    319    32.6
clock gates   121    31.8
taps          49     1.4
============= ====== ========

They cover 528.9 of the window's 702.0 um2 (75.3%), against 50.8% in the same window at
x 300 to 327 um. Of the 500 buffers, 225 are long-wire buffers of repair_design
(144 BUFx12f, 27 BUFx16f, 26 BUFx12, 18 BUFx6f and others), 118 are its slew buffers, 149
are BUFx2 and BUFx3 cells named by synthesis, and the rest the clock tree's delay buffers. The markers sit on the columns of the M5 straps'
via stacks (x 390.4, 395.8, 401.2 and 406.6 um, the 5.4 um strap pitch). Not tried yet:
less repair buffering over the table, or more room for it at placement.

The slice's longer route, started and stopped
---------------------------------------------

Commit 00a134d allowed the slice 35 detailed passes in place of 20, since r18b's last passes
were still clearing violations (134, 136, 123, 123, 88, 69 from the 14th on). Its route stage
was stopped 15 minutes in, and the setting went back to 20 (its revert), so that the top's
longer route (below) had the machine; the slice's database, stamps and views are r18b's.

The top with five detailed passes (r19e)
----------------------------------------

Commit bdd9dd4 gives the top five detailed passes (``route_end_iteration 4``) in place of
one. Only its route stage and what follows ran again (``make final-rpe_top``), on r18e's tree
and global routes (CUGR overflow 34,662), at eight threads, alone on the machine but for the
flat checks of r18 in the first hour:

======= ========== ======= ========
pass    violations shorts  minutes
======= ========== ======= ========
0       109,210    33,856  50
1       66,556     20,846  52
2       66,568             29
3       52,478             57
4       47,861     16,679  48
======= ========== ======= ========

The route stage took 3 h 56 min with a peak of 23.4 GB; the flow's capped count of the
router's report is 32,314. Passes 1 to 4 removed 56% of the first pass's violations, against
98% in the slice's first five passes (r18b): the markers that remain lie where the global
routes overflow, in the west and south strips. Extracted at the final stage: -11,205.0 ps of
setup and -2,441.2 ps of hold at SS (r18e: -10,963.2 and -2,433.6), -9,449.5 and -2,170.0 ps at
FF; the detours of the later passes cost 242 ps of setup. The GDS holds the partitions'
streams of r18a and r18b, and the picture ``runs/rpe_top_route.png`` is drawn from this
database.

The top's whole sign-off run (r19e)
-----------------------------------

The whole run (``signoff run signoff/rpe_top.toml -j 8 --record``) started at once, alone on
the machine, and ended ``SIGNOFF OPEN`` after 1 h 51 min with the sign-off process at
24.6 GB at most: the top's first whole run with a report. 21 checks passed; open on their
rows in ``signoff/pending``:

- slack: -11.205 ns setup at SS (port_select[0]_reg to wr0_wstrb[23]_reg, 6,907 of 23,326
  endpoints), -2.441 ns hold at SS, -1.399 ns output setup at wr1_wstrb[0] and -0.642 ns
  output hold at scan_out[6];
- electrical: 4,220 pins over the slew limit at SS (worst 16.61 ns at
  beat_byte_en[29]_reg/SI) and 622 over the load limit (worst 350.6 fF at hold14039/Y);
- clocks: port-register skew 1.331 ns at SS and clock-pin slew 1,892.7 ps at TT;
- ir: 14.445% on VDD and 227.65% on VSS (the latter through supply shorts);
- lvs: 6 of 7 items passed, 430 shorts in the top's own wiring; its note says that the
  partitions were traced to their pins and not checked inside, so the belief that the top's
  lvs traced the slices' layouts was wrong; it ended at 2,779 s;
- routing: 61,410 markers in 37 of 40 items;
- drc: 5,805 markers in 21 of 24 items, in the 389 of 1,944 windows that the deck drew
  (M4.S.2 2,202, M4.AUX.3 600, M4.S.1 516 among them), 6,661 s;
- levels: the slice's run (r18b) is OPEN.

The earlier runs (r14b, r15b, r17h, r18e) were stopped at 47.8 to 47.9 GB on layouts with
33,856 to 66,807 router shorts; this one, with 16,679, peaked at 24.6 GB. That points to the shorts as what set the
process's memory; it was not measured check by check.
