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
set core_height 71.0      ;# four stacked slices beside the region table make a 3:2 die
set core_margin 1.08
set macro_halo_x 1.0
set macro_halo_y 1.08
set strap_pitch 5.4
set max_routing_layer M6

# PLACEMENT
set place_density 0.62
