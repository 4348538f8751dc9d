Every level through placement at the 3:2 outline
================================================

The slice RTL of commit c9bfe81 was synthesized at 63,923 cells (59,540 without buffers and
ties, 17,140 flops), under the size limit of 66,000. At the first slice outline (532 x 66 um) the
top's floorplan script stopped, because four stacked slices beside the region table could not
make a 3:2 die with strips of 12 um or less. We solved for the slice height h with a slice area of
about 32,450 um2, a region table about 55 um wide and strips of 12 um: w + 90 = 1.5 (4 h + 60)
gives h = 73.5 um. The slice core is now 71 um high (73.16 um with its margins) and the region
table's core 326.5 um, four slices and three channels.

======================  =========  =========  ========  ================================
level                   WNS ps     TNS ps     hold ps   note
======================  =========  =========  ========  ================================
rpe_slice               -545.3     -785,830   -3.9      53.6% utilization, 65,830 cells
rpe_region_table        -72.8      -473       -7.2
rpe_top                 --         --         --        DPL-0036 in detailed placement
======================  =========  =========  ========  ================================

The worst slice paths, from the placed report::

    -545.3  s4_line[1]_reg          u_wcbuf.s5_kind[0]_reg     write-combining tag read and compare
    -487.0  s4_miss_reg             wo_line[14]_reg            S4 stall into the write-out queue input
    -338.5  done_valid_reg          done_valid (output)        port flop far from its pin
    -176.4  wo_grant (input)        u_outq...u_write_gate      grant into the queue clock gates

The first two need RTL work (read the tags into S4 registers a stage early, replicate the S4
stall), the other two the floorplan (port flops held nearer their pins). At the top, repair
buffers were placed over the partitions and legalization failed, as the constraints' own stand-in
run had shown; placement blockages over the partitions are the next fix. Timing used ideal clocks,
5% OCV, 10% on the SRAM views and the SDC's uncertainty. The picture is runs/rpe_slice_place.png.
