source flow/lib/common.tcl
source flow/lib/corners.tcl

# One session a corner: with several corners loaded, every view gets the slow corner's
# clock-to-output.
set corner $::env(CORNER)
set role [dict get $corner_roles $corner]

# VIEWS_DB and VIEWS_DIR write early views from another stage's database. With
# VIEWS_PARASITICS placement, wires are estimated as after the tree, in place of the SPEF.
set views_db [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : "$out/final.odb"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$out/views"}]
set parasitics [expr {[info exists ::env(VIEWS_PARASITICS)] ? $::env(VIEWS_PARASITICS) : "spef"}]
file mkdir $views_dir
read_db $views_db
read_timing_views $corner

# write_timing_model counts the clock port's driver into every arc, so the constraints
# are read without port drivers.
set ::sdc_port_drivers 0
set ::clock_tree_built 1
read_constraints $::env(SDC)
if {$parasitics eq "placement"} {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef $out/final_$corner.spef
}
set_derates

write_timing_model -library_name ${design}_$role $views_dir/${design}_$role.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
}
report_worst_slack -max > $out/reports/[file tail $views_dir]_$role.txt
report_worst_slack -min >> $out/reports/[file tail $views_dir]_$role.txt
