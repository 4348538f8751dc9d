Partitions placed with their port registers at the pins
======================================================

Slice RTL of commit c9bfe81 (63,923 cells at synthesis, 17,140 flops, 14,919 um2 with the
memories) and region table RTL of commit ebc29d6, at the outlines of run r05: slice core
440.6 x 71.3 um, region table core 56.8 x 326.5 um. Slow corner, ideal clocks, 5% OCV, 10%
on the memories, the SDC's uncertainty.

Port registers
--------------

Run r05 left port flops far from their pins in both partitions (``cfg_rdata[39]_reg`` to
``cfg_rdata[39]``, -72.8 ps, and ``wo_data[439]_reg`` to ``wo_data[439]``, -249.6 ps). One
box for a whole pin group did not help, because a flop that was moved into the box could
still stand 150 um from its own pin, and the output buffers that ``buffer_ports`` adds were
left where global placement had put them::

    1   21.0  329.2  146.5  212.7 ^ _081856_/Y (INVx1_ASAP7_75t_R)
    1   32.8   99.3  113.9  326.6 ^ output429/Y (BUFx4f_ASAP7_75t_L)

The floorplan now holds port cells in windows of 20 um along the edge, each box 20 um deep,
and the output buffer of a held register is moved to its pin before repair. Registers that
also feed the logic (``wo_count``, ``done_valid``, ``ready``) are not held, since moving them
drags their internal loads along (run r03f).

====================  ==========================  ========  ========  =======
level                 worst port path             before    after     WNS
====================  ==========================  ========  ========  =======
rpe_region_table      ``cfg_rdata[39]`` output    -72.8     -4.8      -11.8
rpe_slice             ``wo_data[439]`` output     -249.6    -32.7     -544.8
====================  ==========================  ========  ========  =======

The region table now meets the placement target of -45 ps. Its worst path is
``ready_reg`` to ``ready`` (-11.8 ps), a flop that also feeds the sweep logic. Both
partitions pass the flow checks and all 18 and 19 items of the floorplan target check.

Synthesis buffers
-----------------

Several of the mapper's BUFx2 drive 25 to 45 fF of placed wire at about 250 ps of slew on
the slice's worst paths. Removing them ahead of global placement (``remove_buffers``, run
r06b) made both partitions worse, because electrical repair then rebuffers the high-fanout
nets for slew alone and not for delay:

====================  ========  ========
level                 r06a      r06b
====================  ========  ========
rpe_region_table      -11.8     -90.9
rpe_slice             -544.8    -1,421.0
====================  ========  ========

In r06b the reset register's fan-out (``reset_n_reg`` to ``miss_valid_reg``, 15 stages) and
the rotator's shift select (``u_rotator.s2_shift[0]_reg`` to ``u_rotator.s3_data[504]_reg``,
34 stages) became the worst paths. The step was taken out again. Sizing these buffers up is
left to timing repair after the clock tree.

Slice paths that need RTL work
------------------------------

From ``build/rpe_slice/reports/place_paths.txt`` (slack ps, start, end, cell stages, stages
that are not buffers or inverters):

======  ============================  ==============================  ======  =====
slack   start                         end                             stages  logic
======  ============================  ==============================  ======  =====
-544.8  ``s4_line[1]_reg``            ``u_wcbuf.s5_kind[0]_reg``      20      15
-488.1  ``s4_miss_reg``               ``wo_line[14]_reg``             15      6
-244.1  ``wo_count[0]_reg``           ``wo_count[0]`` (output)        5       1
-200.2  ``done_valid_reg``            ``done_valid`` (output)         4       1
-174.6  ``wo_grant`` (input)          ``u_outq.g_body.u_write_gate``  4       2
======  ============================  ==============================  ======  =====

* ``s4_line`` to ``s5_kind``: the S4 line address is compared in the same cycle against the
  write-combining tag that its index selects from 128 flop rows, and the hit, eviction and
  kind decision follow. The index is known a stage earlier, so the tag row can be read into
  an S4 register and only the compare left in S4.
* ``s4_miss`` to the write-out queue head: the miss flop fans out through ten-load
  buffers to every head register of the queue (20 fF on the flop itself, 258 ps of slew).
  It needs copies near the queue, or the queue's load enable taken from a register.
* ``wo_count``, ``done_valid`` (and ``ready`` in the region table): each output flop also
  feeds internal logic, so it cannot stand at its pin. A copy of each for the pin would fix
  it.
* ``wo_grant``: the grant reaches three clock-gate enables through two gates and 80 um of
  wire, against 182 ps inside. The gates' enables should take the grant with at most one
  gate, and these gates belong next to the grant pin.

Top
---

The top was placed once from its floorplan (die 528.9 x 352.6 um) with both partitions'
views. Global placement took 290 s and electrical repair 1,375 s, inserting 1,601 buffers.
After global placement 614 of the 33,929 cells stood over a partition, where no row lies.
Legalization was allowed 60 um of displacement (the default of 100 rows is 27 um, less than
half a slice) and was stopped after 20 minutes without a result, so the top has no placed
timing yet. The cells over the partitions have to be kept out ahead of global placement,
for example by hard placement blockages over the partitions, or the fences widened so that
the ingress and write-port groups fit their strips.

Not run: global routing and congestion, the fast corner, clock tree.
