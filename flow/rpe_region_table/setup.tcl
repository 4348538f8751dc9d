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
set core_height 326.5     ;# four slice outlines of 73.16 um and three 12 um channels, less the margins
set core_min_width 52.0   ;# two macro columns with their channels and a 10 um logic strip
set core_margin 1.08
set macro_halo_x 1.0
set macro_halo_y 1.08
set strap_pitch 5.4
set max_routing_layer M6

# PLACEMENT
set place_density 0.62
