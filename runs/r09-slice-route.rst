Slice clock tree and first routing attempt
==========================================

The slice of RTL dbee764 (70,998 cells placed, WNS -580.9 ps at SS, identical to run r07f)
was taken through a new clock tree stage and into routing (run r09). The aim was a first
pass to GDS and sign-off with whatever timing it had. The clock tree stage ended with hold
repair bounded, and the early timing views were written from it. Global routing overflowed
in the write-combining tag table, and the stage was stopped before detailed routing. No
GDS, routed views or sign-off run exist yet.

Skew of run r07f
----------------

The tree of r07f was timed again from ``4_1_tree.odb``. The worst hold path ends at
``bitmap_hold_reg``, an ungated register whose clock comes through the tree builder's
latency chain and then two buffers that ``repair_clock_nets`` put on its leaf::

    26   29.4   46.1  122.2  623.5 ^ clkbuf_leaf_6_clk_regs/Y (BUFx12_ASAP7_75t_L)
     3   28.6   18.7   33.8  657.3 ^ max_length13223/Y (BUFx16f_ASAP7_75t_L)
     4   20.2   30.4  110.0  767.4 ^ wire13222/Y (BUFx12f_ASAP7_75t_R)
                95.5   29.4  796.8 ^ bitmap_hold_reg/CLK (SDFHx1_ASAP7_75t_L)

Memory ``u_tcache.u_sram`` was fed from that leaf. The eleven memory feeds hung 22 to
143 um of wire on register leaves, and ``repair_clock_nets`` then put 10 long-wire
buffers on 8 nets, which took 144 ps onto the registers of leaf 6. Aside from
those leaves, the register clocks spread from about 450 to 650 ps. The gated branches
arrive between 498 ps (``u_s1_gate``) and 647 ps (the tag rows of ``u_wcbuf``), and the
ungated tree between 558 and 666 ps. The tree builder's 109 delay buffers (11 in a chain
ahead of the ungated tree) balance its own estimate of the gated branches, not the routed
leaves.

We changed how memories are fed. With ``cts_memory_buffer_at feed`` the memory's buffer
stands beside the nearest pin of its feed net, so the long wire hangs on that buffer and
not on a register net. Memories may then share a feed. The slice now feeds them one level
above the leaves. ``cts_memory_buffer_at`` is left unset for the other levels, and they
keep the old placement at the memory.

The change took the memories off the register leaves, but ``bitmap_hold_reg`` stays late
(764 ps), because leaf 6 is still longer than the 178 um limit of ``repair_clock_nets``.
Clusters of 30 sinks within 60 um take 150 to 250 um of wire. The memories now arrive at
623 to 744 ps, 60 to 150 ps after their registers, which adds hold at their inputs.
Smaller clusters (``cts_cluster_size``, ``cts_cluster_diameter``) are the next change.
They were not tried here, because an edit of the setup reruns synthesis and placement
(about 25 minutes).

Hold repair is now capped with ``hold_buffer_percent`` (12% of the cells for the slice)
and a hold margin of 0. On reaching the cap, ``repair_timing`` stops with RSZ-0060, and
the stage goes on with the buffers in place. Both the func pass (9,678 buffers, 9,247
endpoints missing before it) and the shift pass (10,841 buffers, 4,661 endpoints) reached
the cap.

Early views
-----------

``flow/lib/views.tcl`` takes ``VIEWS_DB``, ``VIEWS_DIR`` and ``VIEWS_PARASITICS=placement``.
The slice's views from ``4_cts.odb`` with placement parasitics, one corner to a session,
are in ``build/rpe_slice/views_cts/`` (``rpe_slice.lef``,
``rpe_slice_{slow,typical,fast}.lib``). When written they read WNS -383.2 ps at SS and hold
-67.0 ps at FF.

Global routing
--------------

The first pass of the global router left 145,358 overflows, 94% of them horizontal on M2
and M4::

    M2              482222        379818           78.76%            22 /  0 / 60025
    M4              755667        591034           78.21%            21 /  1 / 66377
    M6              553286        414830           74.98%             8 /  0 / 9337
    Total          3454674       2128744           61.62%            54 / 15 / 145358

Of the overflow, 87% lies in one area, x 320 to 400 um and y 20 to 40 um. That area holds
the write-combining tag table, with 128 rows of 41 flops and a clock gate for every row.
Each row's gated tree spans the whole table (55 um of wire a sink on average), so 128
trees overlap on M4 to M6, the only layers open to clock nets. There are also the hold
buffers of the capped repair (20,519 in the block). Clock nets are named in 12,442 of the
overflow entries there, and repair and hold buffer nets in 15,710.

The route stage's congestion iterations ran about a minute each. After 40 of them the
router took the double-spacing rule off the root nets of 28 tag-row trees
(``clknet_0_u_wcbuf.g_tag[*].tag_clk``, GRT-0273) and began another 50. We stopped the
stage 45 minutes in, at iteration 17 of that second round, so detailed routing did not
start.
The fix is in the floorplan and the tree, not in the router. The tag rows need a region
of their own with their flops kept together row by row, or clock nets need M2 and M3
(``clock_min_routing_layer``), and the skew has to come down so that hold needs fewer
buffers.

Results
-------

==========  ==========  ========  ==========  =======  ========  ======  =====  =======
run         stage       WNS SS    TNS SS      hold FF  overflow  cells   util   runtime
==========  ==========  ========  ==========  =======  ========  ======  =====  =======
r07f        place       -580.9    -421,410    -5.0               70,998  54.0
r07f        cts func    -375.1    -199,063    -185.1             91,620  59.8   stopped
r09         place       -580.9    -421,410    -5.0               70,998  54.0   1,317 s
r09         cts func    -374.7    -105,743    -137.8             85,027  58.8
r09         cts         -426.0    -471,695    -69.8              95,868  61.2   1,116 s
r09         grt                                        145,358                   stopped
==========  ==========  ========  ==========  =======  ========  ======  =====  =======

The ``cts`` row is timed in func mode after the shift pass. The shift pass's hold buffers
cost setup on the func paths (TNS from -106 ns to -472 ns). In r07f the func pass put in
17,578 hold buffers without a cap. Cell area after the tree is 14,462 um2 (12,098 placed).
Runtimes are for 8 threads on a shared machine.

Not run
-------

Detailed routing, fill, extraction, GDS, the routed views, the layout picture of the
routed slice and the whole sign-off were not run, so none of the sign-off checks of the
slice has been measured on a layout.
