source flow/lib/common.tcl

# One session a corner: with several corners loaded, every view gets the slow corner's
# clock-to-output.
set corner $::env(CORNER)
read_db $out/3_place.odb
read_timing_views $corner

# write_timing_model counts the clock port's driver into every arc, so the constraints
# are read without port drivers.
set ::sdc_port_drivers 0
read_constraints $::env(SDC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
