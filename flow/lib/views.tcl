source flow/lib/common.tcl
source flow/lib/corners.tcl

# One session a corner: with several corners loaded, every view gets the slow corner's
# clock-to-output.
set corner $::env(CORNER)
set role [dict get $corner_roles $corner]
file mkdir $out/views
read_db $out/final.odb
read_timing_views $corner

# write_timing_model counts the clock port's driver into every arc, so the constraints
# are read without port drivers.
set ::sdc_port_drivers 0
set ::clock_tree_built 1
read_constraints $::env(SDC)
read_spef $out/final_$corner.spef
set_derates

write_timing_model -library_name ${design}_$role $out/views/${design}_$role.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/views/$design.lef
}
report_worst_slack -max > $out/reports/views_$role.txt
report_worst_slack -min >> $out/reports/views_$role.txt
