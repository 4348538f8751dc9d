Second pass from the frozen RTL
===============================

This pass takes every level from the frozen RTL (12c6d06) with the changes that the first pass
called for: a slice outline that gives the top's west strip room, a wider write-out pin band,
scan chains that keep each clock group together, memory clocks that arrive with their
registers, and flop names that match the RTL.

Floorplan
---------

The first top placement (run r12a) left the west strip 5.62 um wide, and its FIFO and hold
buffers could not be legalized there (run r12c). The top's global routes then overflowed by
about 64,000 in the west halves of the channels, where the FIFO mouths, the beat spine and the
write-out buses meet. Over the lowest slice three write-out buses of about 620 wires share the
slices' M7, and the 160 um pin band held them at 93% of its tracks.

* The slice outline is now 456.19 x 74.52 um (core 454.03 x 72.36 um), the same area, taller
  and narrower. The top's die follows at 536.22 x 357.48 um, with the west strip at 11.66 um,
  the middle strip at 6.91 um and the channels at 11.88 um. Each gap is kept 0.1 um short of
  the 12 um limit, since the slices sit on a grid of 0.192 um and the first try put the north
  strip at 12.012 um.
* The write-out pin band is 240 um wide, about half of its M7 tracks over the lowest slice.
* The region table is 332.1 um tall (core), so that its height does not bind the die.

After placement the west strip is 52.0% full, against 63.6% in run r12a (run r13e).

Scan chains by clock group
--------------------------

Chains stitched by location alone crossed from one clock gate's registers to another's on more
than half of their links, and each such link needed hold buffers in the shift mode (4,336 hold
chains ended on scan inputs in run r11b). The stitcher now visits each clock group's flops
together within windows of 20 um along a lane, and begins each window with the group that
ended the one before. On the first-pass placements the group changes fell as below, for this
much more scan wire.

============== ================ ================ ================ ================
level          changes, location changes, 10 um   changes, 25 um   wire, location
============== ================ ================ ================ ================
rpe_top        5,686            1,805            1,104            34.6 mm
rpe_slice      11,009           6,046            5,089            29.7 mm
============== ================ ================ ================ ================

With 10 um windows the wire grew to 46.4 mm at the top and 42.7 mm in the slice, with 25 um
windows to 57.1 and 57.8 mm. Grouping whole strips (no windows) cut the slice's changes to
1,649 but took its scan wire to 231 mm, so it was not used.

Register names
--------------

The routed slice failed the register match on ten ``u_tracker.counter`` flops (run r11h).
Yosys had folded ``logic [8:0] counter [64]``, which is written whole, into two words of 288
bits, and its flops then took names such as ``counter[1][0]_reg`` for entry 32, bit 0. Arrays
are now mapped to flops at their RTL word width ahead of generic synthesis, and every counter
flop's fan-in matches its name. Synthesized timing of the tracker stays within 50 ps either
way, so the worse tracker paths after placement (below) are not the mapping's.

Slice memory clocks
-------------------

The first tree of this pass (run r13b) fed every memory from one net, one level above the
leaves, with its buffer at the feed and up to 130 um of wire to the memory. The report of the
worst hold path shows the cause::

     2   72.4   33.8   62.8  665.9 ^ clkmem_311553/Y (BUFx12_ASAP7_75t_L)
               455.1  199.9  865.8 ^ u_wcbuf.g_data[1].u_data.u_macro/wclk (fakeregfile_128x64)

The memories were clocked at 866 ps against 476 ps at their write registers, so hold repair
strung up to 40 buffers on each write-data bit, and 20,327 hold buffers in all (run r13b). The
ungated registers also sit behind 230 ps of delay buffers that the tree builder added, and
they stand 65 to 142 um from the memories' clock pins, so feeding from the leaves still
clocked the memories at 748 ps (run r13c). Each memory is now fed four levels above the leaves
through a buffer beside the feed and one at its clock pins.

============================ ============ ============ ============
slice after the tree         r11b         r13b         r13d
============================ ============ ============ ============
RTL                          0496199      12c6d06      12c6d06
memory feed                  1 up, 1 buf  1 up, 1 buf  4 up, 2 buf
scan chains                  location     grouped      grouped
WNS at SS                    -405.7 ps    -290.3 ps    -290.3 ps
TNS at SS                    -68.4 ns     -82.0 ns     -79.6 ns
hold                         -93.4 ps     -37.4 ps     -39.8 ps
hold buffers                 20,743       20,327       6,751
shift-mode hold endpoints    not counted  2,056        132
cells                        96,978       95,276       81,757
utilization                  61.9%        61.1%        58.2%
============================ ============ ============ ============

The placement of the frozen RTL reads -522.9 ps (run r13b), worse than the -418.8 ps of the
trial placement (run r11f), with the tracker's counter update from ``pending_side`` (17
levels) and the ``pending_s4_bit`` update from ``s4_wait`` (21 levels) on top. After the
tree the worst paths run from ``wo_grant`` and ``s4_wait`` into clock-gate enables
(-290.3 ps).

Top clock tree
--------------

The top's first tree of this pass read the slices' placed abstract, whose clock pin carries
every register of the slice. The slices' clock pins then had 18.5 ns of slew and 6.3 ns of
latency, and setup read -5.4 ns (run r13e). The top now reads the partitions' clock-tree
views (``make tree-views-LEVEL``) from its tree on, until the routed views exist, as the first
pass did by hand.

On the clock-tree views, setup after the tree reads -520.8 ps and hold -0.6 ps, with 10,856
hold buffers (run r13f). The top's registers are clocked from 380 to 752 ps, and the slices'
clock pins at 204 ps. The worst setup paths are the input flops ``u_ingress.pin_beat``, where
the shift mode's hold repair put 28 buffers behind ``rx_data``: their leaf stands behind three
repeaters on a long clock wire and is clocked 250 ps after the register that the port budget
is measured from::

     1   29.5   17.7   84.2  399.7 ^ load_slew11571/Y (BUFx24_ASAP7_75t_L)
     1   38.8   15.9   64.4  464.1 ^ wire11570/Y (BUFx16f_ASAP7_75t_L)
     2   27.3   18.9   99.6  563.7 ^ wire11569/Y (BUFx24_ASAP7_75t_L)
    20   13.8   15.7   62.7  626.4 ^ clkbuf_leaf_35_clk_regs/Y (BUFx12_ASAP7_75t_L)

Top routing
-----------

The top's global routes overflow by 1,142,529 after ten passes (run r13f)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              903536        546937           60.53%             9 /  2 / 73838
    M3             1327546       1370391          103.23%             3 / 10 / 858708
    M4             1087611        530516           48.78%             9 /  3 / 32451
    M5             1066705        415298           38.93%             2 /  8 / 169804
    M6              692151        167652           24.22%             7 /  2 / 5802
    M7              695179         82718           11.90%             2 /  3 / 1926

Of the 20,000 congested cells that the report lists, almost all lie over the slices, with no
capacity at all on the layer used, horizontal and vertical alike, and evenly spread from the
slices' edges to their middles. The channels and strips cannot carry the top's nets, so the
router spills them across the partitions, where only M7 is free. The congested nets are led by
the beat spine (``beat_data``), the write ports' crossbar inputs and outputs (``wo_data``,
``new_data``) and unnamed repair and hold-buffer nets. The global routes show where the spine went. Guides of the nets that span more than 150 um
in y lie mostly on M2 to M6 (M3 46,285, M4 41,905, M2 34,477, M5 31,233, M6 19,352) and only
5,148 on M7. A spine net such as ``beat_byte_en[0]``, which joins the four slices' north edges
259 um apart, has 178 guides on M3, 199 on M2 and none on M7: it runs down the west strip
instead of over the slices. The slices take the 641 beat pins in a band of 62.5 um, two M5
tracks a pin, and above that band M7 offers about 11.4 tracks a micron after the straps and
the 0.15 adjustment, so the spine alone would need 56 um of it, nearly all. A global route of
the tree alone, before any repair or hold buffer, overflows by the same amount (M3 850,233), so the
repair buffers are not the cause.

We tried a beat band twice as wide, four M5 tracks a pin (125 um), in a trial build: the slice
placed and built to its tree, then the top through global routing (run r13h). The overflow
rose to 1,281,131 (M3 883,387, M5 231,849, M2 106,417) and M7 stayed at 12.7%, so the spine's
share of M7 is not the limit, and the change was not kept. Routed alone, the 64
``beat_byte_en`` nets show the router's preference without congestion: no overflow, 18,762 of
demand on M3 and 1,472 on M7. The router takes the spine down the west strip on M3 and across
the channels on M2 and M4, and does not lift it onto M7 over the slices when the strip fills.
With the west strip closed on M2 to M6 by an obstruction in a scratch session, the same 64
nets route over the slices on M7 (16,564 of demand) with an overflow of only 627, most of it
on M6 at the drops, so M7 over the slices is usable. What keeps the congested routes off M7
in the full design is not found yet. A global route of the r13f tree with the west strip's
M3 and M5 adjusted to 0.8 overflowed by 1,249,026 and used 16.4% of M7 (run r13i), so closing
the strip by adjustments alone does not lift the nets either. The next step is to route the
spine and the write-out buses on M7 by a script of our own before global routing, as the plan
intends, and to judge the result at global route.

Detailed routing was not attempted on
these routes in this pass. On the first pass's routes it did not finish a tenth of its first
iteration in 30 minutes (run r12f), and here it would have shared memory with the slice's.

Slice routing and sign-off
--------------------------

With the memory clocks fed properly and the chains grouped, the slice's global routes overflow
by 257 (M4 112, M2 76, M6 57), against 5,022 in run r11d, and one path from ``s4_valid`` to the
cache's miss gate reads -744 ps on them (run r13d). Six detailed passes took 107 minutes at
eight threads and up to 35 GB:

========= ======== ======== ======== ======== ======== ========
pass      0        1        2        3        4        5
========= ======== ======== ======== ======== ======== ========
markers   76,688   33,089   33,734   13,478   8,908    7,564
========= ======== ======== ======== ======== ======== ========

The markers that remain lie over the tag table, at x = 355 to 405 um. Extracted, the slice
reads -644.7 ps of setup at SS (``s4_valid_reg`` to ``u_tcache.u_miss_gate``, whose enable and
test enable see 1.9 and 2.4 ns of slew on a detoured net) and -174.5 ps of hold at TT, on tag
rows feeding scan inputs (run r13g). Its first whole sign-off run passed 19 checks and failed only on
the pending row of the register match, which now passes, so the row was removed. Run again,
the whole sign-off is OPEN with 20 checks passed, every miss on the pending list. LVS finds 180
shorts (1,164 in run r11h), and the static drop is 0.999% on VDD against 0.5%. The chains of all
three levels shift in the project's shift simulation (16 of 16 at each).

Not done in this pass
---------------------

* The top has no detailed routes, GDS or sign-off run, and flat timing and the clock scripts
  across the hierarchy have not run on routed data.
* The slice's placement is 104 ps worse than the trial placement of the same RTL (run r11f),
  mostly in the tracker; the cause is not found. Synthesized alone, the tracker's paths have
  300 ps or more of slack with any of the array mappings tried.
* The top's clock tree spreads its registers from 380 to 752 ps, and hold repair in the shift
  mode padded the ingress input paths with up to 28 buffers.
