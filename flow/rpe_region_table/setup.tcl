# SOURCES
set design rpe_region_table
set rtl_files [concat [lsort [glob -nocomplain rtl/rpe_region_table*.sv]] {
  rtl/rpe_sram_256x64.sv
  rtl/rpe_sram_256x128.sv
  rtl/rpe_clock_gate.sv
  rtl/rpe_sync.sv
}]
if {[info exists ::env(RTL_FILES)] && $::env(RTL_FILES) ne ""} {
  set rtl_files $::env(RTL_FILES)
}
set macros {fakeram_256x64 fakeram_256x128}
set black_boxes {}

# SYNTHESIS
set synth_period_ps 909
set synth_clock_gating 1
set clock_gate_min_flops 8
set synth_vt_excluded {*_SLVT_*}  ;# the mapper chose 44% SLVT here, over the 32% allowed

# FLOORPLAN
set core_utilization 0.52
set core_height 332.1     ;# four slice outlines of 74.52 um and three 12 um channels, less the margins
set core_min_width 52.0   ;# two macro columns with their channels and a 10 um logic strip
set core_margin 1.08
set macro_halo_x 1.0
set macro_halo_y 1.08
set strap_pitch 5.4
set max_routing_layer M6

# PLACEMENT
set place_density 0.62

# CLOCK TREE AND TIMING REPAIR
set cts_detached_masters $macros
set cts_cluster_size 20
set cts_cluster_diameter 50
set cts_ndr root_only
# The tree is built as the slice's, so that the top reads the same kind of register latency
# from both partitions' views. The clock gates are sinks of the register tree without the
# builder's delay buffer, each at the centre of its registers, and the gated registers are
# levelled to the ungated ones. Slow clock pins then get buffers of their own, and ungated
# leaves that arrive early are delayed to the gated registers.
set cts_insertion_delay 0
set cts_gates_at_registers 1
set cts_level_gates 1
# The table's tree is four buffers deep, and a step up it saves 30 to 50 ps. At the slice's
# 30 ps margin most gates took one step, and the configuration registers were clocked 50 ps
# after the mean at SS, over sign-off's port-register window of 45.5 ps (run r28a).
set cts_level_margin_ps 15
set cts_level_reference ungated
set cts_leaf_slew_ps 55
set cts_leaf_span_um 30
set cts_pad_ungated 1
set cts_memory_levels_up 1
set setup_margin_ps 10
set hold_margin_ps 25  ;# 15 left -5.6 ps at FF on input ports after routing (run r07a)
set shift_hold_skip_inputs 1  ;# the levelled gates moved the shift pass's port reference (run r28b)
set setup_repair_options {}
set repair_slew_limit_ps 280  ;# the func SDC reads it; 320 left 330.5 ps after detailed routing (run r13a)

# ROUTING
set min_routing_layer M2
set clock_min_routing_layer M4
set route_adjustments {M2 0.45 M3 0.3 M4 0.25 M5 0.25 M6 0.25}
set route_repair_timing 1

# DETAILED ROUTING
set route_end_iteration 8  ;# six markers at stacked macro pins stay from the third pass on (run r07a)
