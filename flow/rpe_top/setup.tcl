# SOURCES
# The partitions are black boxes here. Their RTL and their memories' views are read so
# that every definition is checked.
set design rpe_top
set rtl_files [concat [lsort [glob -nocomplain rtl/rpe_top*.sv rtl/rpe_slice*.sv rtl/rpe_region_table*.sv]] {
  rtl/rpe_sram_64x256.sv
  rtl/rpe_sram_256x64.sv
  rtl/rpe_sram_256x128.sv
  rtl/rpe_regfile_128x64.sv
  rtl/rpe_clock_gate.sv
  rtl/rpe_sync.sv
  rtl/rpe_lockup.sv
}]
if {[info exists ::env(RTL_FILES)] && $::env(RTL_FILES) ne ""} {
  set rtl_files $::env(RTL_FILES)
}
set macros {}
set black_boxes {rpe_slice rpe_region_table}
set partition_macros {fakeram7_64x256 fakeregfile_128x64 fakeram_256x64 fakeram_256x128}

# SYNTHESIS
set synth_period_ps 909
set synth_clock_gating 1
set clock_gate_min_flops 8
set synth_vt_excluded {}

# FLOORPLAN
# The floorplan script sizes the 3:2 die from the partitions' abstracts.
set floorplan_sizes_die 1
set core_utilization 0.52
set core_margin 1.08
set macro_halo_x 1.0
set macro_halo_y 1.08
set strap_pitch 5.4
set max_routing_layer M7

# PLACEMENT
set place_density 0.62

# LEGALIZATION
# Hard blockages cover the partitions and their halos. Global placement still leaves a few
# cells there, and repair and the tree builder put buffers on the routes of nets across
# them. Each such cell is moved just past the nearest edge that lies in the core and
# outside every blockage, so that legalization needs only short moves. Every stage's
# detailed_placement does this first.
proc clear_blockages {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set keepouts {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    lassign [$inst getLocation] x y
    foreach keepout $keepouts {
      lassign $keepout x1 y1 x2 y2
      if {$x >= $x2 || $x + $width <= $x1 || $y >= $y2 || $y + $height <= $y1} {
        continue
      }
      set best {}
      foreach spot [list [list [expr {$x1 - $width}] $y] [list $x2 $y] \
          [list $x [expr {$y1 - $height}]] [list $x $y2]] {
        lassign $spot to_x to_y
        if {$to_x < [$core xMin] || $to_x + $width > [$core xMax] ||
            $to_y < [$core yMin] || $to_y + $height > [$core yMax]} {
          continue
        }
        set free 1
        foreach other $keepouts {
          lassign $other ox1 oy1 ox2 oy2
          if {$to_x < $ox2 && $to_x + $width > $ox1 && $to_y < $oy2 && $to_y + $height > $oy1} {
            set free 0
            break
          }
        }
        set move [expr {abs($to_x - $x) + abs($to_y - $y)}]
        if {$free && ($best eq "" || $move < [lindex $best 0])} {
          set best [list $move $to_x $to_y]
        }
      }
      if {$best ne ""} {
        $inst setLocation [lindex $best 1] [lindex $best 2]
        incr moved
      }
      break
    }
  }
  utl::info FLW 40 "$moved cells moved out of the blockages"
}

# The setup is also read by synthesis and plain Tcl, where the placer does not exist.
if {[info commands detailed_placement] ne "" && [info commands legalize_in_rows] eq ""} {
  rename detailed_placement legalize_in_rows
  proc detailed_placement {args} {
    clear_blockages
    legalize_in_rows {*}$args
  }
}

# CLOCK TREE AND TIMING REPAIR
# The partitions' clock pins are taken off the tree and fed after it, each by a buffer of its
# own. Left on the tree, they put the top's flops 1.0 to 1.6 ns late (run r12b): the builder
# balanced the slices' 405 to 645 ps of insertion with delay chains. The slices are fed from
# the clock port, because their insertion is the largest, and the region table, with 141 to
# 211 ps, from two levels above the leaves. Ten levels above the leaves, as before, fed the
# slices from the root's delay chain (delaynet_47_core_clk in run r17h), where the tree left
# 6,271 hold cells at its cap and -121.8 ns of TNS; forty levels, which ends the walk at the
# port, left 6,064 hold cells without reaching the cap and -7.0 ns (trial r18d, same
# placement and views).
set cts_detached_masters {rpe_slice rpe_region_table}
set cts_memory_levels_up 2
set cts_feed_levels {rpe_slice 40 rpe_region_table 2}
set cts_memory_buffer_at feed
# The top's registers are then brought to the partitions' register arrival, which the slow
# views give (see cts_top.tcl). Fed at the port, the slices' registers came at 899 to 985 ps
# at SS against a mean of 693 ps for the top's own, and the tree left 5,742 hold cells, most
# of them on the beat pins (r20g). Balanced, it leaves 3,940, of which 426 drive a slice's
# pins (run r22b).
set cts_partition_balance 1
# Small gates on the macro tree (response queues, miss requests) put their registers up to
# 170 ps past the mean (run r22a); levelling takes them up their chains.
set cts_level_gates 1
set cts_level_margin_ps 30
set scan_enable_tree 1
set cts_cluster_size 20
set cts_cluster_diameter 50
set cts_ndr root_only
set setup_margin_ps 10
# Hold repair is bounded and without margin, because a cap of 30% (14,857 buffers) still left
# -257 ps and filled the west strip past legalization in the shift pass (run r12c).
set hold_margin_ps 0
set hold_buffer_percent 12
set setup_repair_options {}
# Hold repair with buffers alone put 12,915 cells into the strips and channels (run r14b);
# with the HB delay cells freed for it, the same tree took 5,780 and met hold in both
# modes but for the input flops below (run r15a, on the r14c placement).
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# Port registers are held near the mean clock arrival of all registers, from which sign-off
# counts both the port budgets and the port-register skew (see cts.tcl). Clock, reset and
# scan pins are no port paths.
set cts_port_window_ps 20
set cts_port_target mean
set cts_port_reach_um 60
set cts_port_feed_reach_um 150
set cts_port_excluded {clk rst_n scan_en}
# The shift pass repairs chain links only; the data pins are the main mode's (see
# cts_shift.tcl). With both, the r15b placement needed 3,460 hold buffers in place of
# 5,507, and setup after the tree read -427.4 ps in place of -582.9 ps (run r15c).
set shift_hold_scan_only 1

# ROUTING
# Over the partitions only M7 is free, so the top's crossings run there.
set min_routing_layer M2
set clock_min_routing_layer M4
# 40% of M3 and 35% of M5 are held back. Only the west and middle strips fill those layers, and
# the router took the spine's upright wires there rather than on M7 over the slices: M3 guides
# in the west strip came to 92% of its tracks with 0.2 and 0.15, and to 66% with 0.5 and 0.35,
# where M7 rose from 62% to 65% and setup on the global routes from -8,890.2 to -4,951.6 ps
# (trials r20e and r20f). CUGR does not read region adjustments (the same routes in both).
# With the clock nets routed first, M3 at 0.4 in place of 0.5 took the overflow from 17,052 to
# 16,372 and setup on the global routes from -4,489.8 to -4,350.8 ps, with the west strip's M3
# guides at 69% of its tracks (runs r25f and r25g). M2 at 0.15 took the overflow to 15,025 but
# setup to -7,405.5 ps (run r25e), and M5 at 0.25 to 15,068 and -4,650.6 ps (a probe on the
# database of r25f), so both stay.
set route_adjustments {M2 0.3 M3 0.4 M4 0.15 M5 0.35 M6 0.15 M7 0.15}
# With 0.45 on M2 and 0.25 above, the global router was still removing overflow in the strips
# after its first passes (run r12e), so the top goes on to detailed routing as the slice does.
set route_drop_ndr 1
set route_allow_congestion 1
set route_congestion_iterations 10
# FastRoute routes in two dimensions first, and left 858,708 of overflow on M3 over the slices
# while M7 there stayed 12% used (run r13f). CUGR assigns layers as it routes: on the same tree
# it put 9,834 route guides on M7 over the partitions against 445 (run r14a).
set route_use_cugr 1
# Clock nets are routed before the other nets and held as obstructions while those are routed
# (see global_route.tcl). In one pass with the rest, CUGR's congestion passes rerouted them,
# and the registers were clocked from 960 to 3,993 ps on the global routes, against 839 to
# 1,296 ps with them first (runs r25a and r25d).
set route_clocks_first 1
set route_repair_timing 0  ;# repair on the global routes stalled, recomputing congested routes after every buffer (run r12e)

# DETAILED ROUTING
# One pass was the rule while the global routes overflowed in the channels (run r14b), so
# that a layout reached sign-off early. One pass leaves 109,210 violations, 33,856 of them
# shorts (run r18e), and each whole sign-off run of such a layout has been stopped by the
# machine's memory (r14b, r15b, r17h, r18e). The slice's router cleared 97% of its first
# pass's violations in five passes (64,708 to 1,497, run r18b), so the top gets five.
set route_end_iteration 4
# No routing ECO: the violations come from global routes that overflow in the strips, which
# no local reroute clears, and an ECO's first pass covers the whole die again.
set route_eco 0
