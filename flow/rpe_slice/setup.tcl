# SOURCES
set design rpe_slice
set rtl_files [concat [lsort [glob -nocomplain rtl/rpe_slice*.sv]] {
  rtl/rpe_sram_64x256.sv
  rtl/rpe_regfile_128x64.sv
  rtl/rpe_clock_gate.sv
  rtl/rpe_sync.sv
}]
if {[info exists ::env(RTL_FILES)] && $::env(RTL_FILES) ne ""} {
  set rtl_files $::env(RTL_FILES)
}
set macros {fakeram7_64x256 fakeregfile_128x64}
set black_boxes {}

# SYNTHESIS
set synth_period_ps 909
set synth_clock_gating 1
set clock_gate_min_flops 8
set synth_vt_excluded {}

# FLOORPLAN
set core_utilization 0.52
# Fixed outline. At 460.94 x 71.28 um the top's west strip was 5.6 um and its FIFO failed
# legalization (run r12c); this taller outline of the same area leaves 11.7 um.
set core_height 72.36
set core_width 454.032
set core_margin 1.08
set macro_halo_x 1.0
set macro_halo_y 1.08
set strap_pitch 5.4
set max_routing_layer M6

# PLACEMENT
# After the tree of run r13g, the tag table's window (x 355 to 410, y 15 to 45 um) held cells
# over 70.5% of its area (1,345 scan flops, 129 clock gates, 1,451 hold buffers), placed at
# the target of 0.62 before the tree and hold repair added theirs; cells covered 48.9% of the
# core outside the macros. 7,295 of the 7,564 violations that the router left lay there.
set place_density 0.55
# The write-combining tag rows (5,248 flops, 1,913 um2) are placed as SDFHx4, a quarter
# wider, and keep the difference as space: placed freely they stood at 75% after the tree
# (run r19), and every router violation of r18b lay among them.
set place_inflated {{u_wcbuf.g_tag\\\[*} SDFHx4_ASAP7_75t_L}
set place_routability 1  ;# a trial global route of the placement overflowed in the tag table, M2 and M4 at 73%
# The stall copies are left where global placement puts them, and place_near_loads names none.
# Moved to the centre of their loads with the gates behind them, the copies took the decode's
# wire into their inputs: -901.3 ps at s4_valid into cache_move, against -489.9 ps left in place
# (runs r24c and r24b).

# CLOCK TREE AND TIMING REPAIR
# Setup repair is limited to the worst fifth of the failing endpoints while the RTL is
# being retimed, because a full pass at -545 ps would run for hours.
set cts_detached_masters $macros
# Leaves of 12 sinks, since a gate's clock pin takes 2.1 fF against a flop's 0.46 fF: with
# leaves of 20, 987 of the 1,037 gates' pins stood on nets that the slow-pin step split, and
# 142 with 12, which took the hold cells from 3,348 to 2,488 (runs r27d and r27f).
set cts_cluster_size 12
set cts_cluster_diameter 40  ;# clusters of 30 over 60 um left 335 ps of skew at the long leaves (run r09)
set cts_balance_levels 1     ;# reported obsolete by the tool (CTS-0132), and so without effect
set cts_ndr root_only
# The clock gates are sinks of the register tree, without a tree of their own that the
# builder balanced with eleven delay buffers ahead of the ungated registers (registers near
# 594 ps at SS in r18b). A gate with more than 24 registers is copied, one copy for each group
# of them within 100 um, and every gate drives one buffer at the centre of its group and no
# builder's tree: a widely spread gate's own tree took 150 to 190 ps (run r26d). The ungated
# leaves are then delayed toward the gated registers, which arrive near 400 ps (run r27f: 355
# to 471 ps at SS, setup -404.6 ps and 2,488 hold cells after the tree, against 341 to 539 ps,
# -412.8 ps and 5,145 in r26d).
set cts_insertion_delay 0
set cts_gate_copy_size 24
set cts_gate_copy_span_um 100
set cts_gate_trees 0
set cts_gates_at_registers 1
# Levelling the copied gates to the ungated registers left the registers' median at 411.4 ps
# against 407.7 ps without it (runs r27b and r27d), since the slow-pin step split about as many
# nets either way. Its margin still sets how far the ungated leaves are delayed.
set cts_level_gates 0
set cts_level_margin_ps 30
# At 45 ps the slow-pin step split 406 nets with 1,785 buffers, which took the tag rows'
# space: 30 of the global routes' overflow lay in their window, against 8 at 55 ps, which
# leaves two pins at 61.0 ps at TT (runs r26d and r26e).
set cts_leaf_slew_ps 55
set cts_leaf_span_um 30
set cts_pad_ungated 1
# Each memory is fed four levels above the register leaves, by a buffer beside the feed and
# one at its clock pins. The ungated registers run 230 ps of delay buffers behind the root and
# stand far from the memories' west-edge clock pins: fed one level up with one buffer, the
# memories were clocked 370 ps after their write registers (866 against 476 ps at SS), which
# cost most of the 20,327 hold buffers (run r13b), and 340 ps after them from the leaves.
set cts_memory_levels_up 4
set cts_memory_buffer_at both
# Port registers are held near the median clock arrival of them all (see cts.tcl), as at
# the top: setup TNS after the tree went from -221.3 to -77.2 ns (runs r17f and r17g). Here
# rst_n feeds the port register reset_n_reg, not a synchronizer as at the top, so only the
# clock and scan enable are left out; with rst_n left out as well, the hold of reset_n_reg
# set the stage's worst (-156.2 ps at SS, run r17g).
set cts_port_window_ps 20
set cts_port_reach_um 60
set cts_port_feed_reach_um 150
# A group of port registers gets its own buffer only where that comes 5 ps nearer the median:
# below a gate the only feed is the gate's buffer, and 97 port registers lay over 45.5 ps from
# their mean at SS with such groups, none without them (runs r27b and r27c).
set cts_port_feed_gain_ps 5
set cts_port_excluded {clk scan_en}
set setup_margin_ps 10
set setup_repair_options {-repair_tns 20}

# Hold repair is bounded while setup misses by 580 ps from the RTL, so that a first pass
# reaches sign-off and every miss is measured there. With the HB delay cells freed for it,
# as at the top, and the shift pass kept to scan links, the tree needed 6,104 hold cells in
# place of 13,534 and repair no longer stopped at its cap (run r17d).
set hold_margin_ps 0
set hold_buffer_percent 12
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set shift_hold_scan_only 1

# ROUTING
set min_routing_layer M2
set clock_min_routing_layer M2  ;# leaves of the 128 gated tag rows on M4 to M6 took most of the overflow (run r09)
set route_adjustments {M2 0.25 M3 0.15 M4 0.15 M5 0.15 M6 0.15}
# The global router did not converge in 50 passes with 0.45 on M2 and 0.25 above (run r11c),
# so the slice goes on to detailed routing with what overflow is left.
set route_drop_ndr 1
set route_allow_congestion 1
set route_congestion_iterations 10
set route_repair_timing 0  ;# left out while the RTL is being retimed, to keep a pass to GDS within two hours

# DETAILED ROUTING
# Six passes left 7,564 violations in run r13g (76,688 33,089 33,734 13,478 8,908 7,564) in 94
# minutes; the router stops early once none is left.
set route_end_iteration 19
