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
