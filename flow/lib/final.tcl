source flow/lib/common.tcl
source flow/lib/corners.tcl

read_db $out/5_eco.odb
set block [ord::get_db_block]

# HAND-OFF FILES
# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
elapsed "database, DEF and netlist"

# STREAM INPUTS
# KLayout reads the DEF with the LEFs that the run-time technology file names. Relative
# LEF paths there count from the DEF's folder, and a missing LEF costs the GDS its vias
# with only a warning, so every path is written out in full.
set lefs [list $tech_lef {*}$stdcell_lefs]
foreach macro $macros {
  lappend lefs [macro_lef $macro]
}
foreach partition $black_boxes {
  lappend lefs build/$partition/views/$partition.lef
}
set handle [open $platform_dir/KLayout/asap7.lyt]
set technology [read $handle]
close $handle
set entries [join [lmap lef $lefs {string cat <lef-files> [file normalize $lef] </lef-files>}] ""]
regsub {<lef-files>.*?</lef-files>} $technology $entries technology
set handle [open $out/klayout.lyt w]
puts -nonewline $handle $technology
close $handle

set streams [lmap vt $vt_list {string cat $platform_dir/gds/asap7sc7p5t_28_ [dict get $vt_tags $vt] _220121a.gds}]
foreach partition $black_boxes {
  lappend streams [file normalize build/$partition/final.gds]
}
set handle [open $out/gds_inputs.txt w]
puts $handle [join $streams " "]
close $handle

# PARASITICS
# The platform's extraction rules hold one process corner, so one SPEF serves every
# timing corner. It is linked under each corner's name for the views.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/final.spef
foreach corner {SS TT FF} {
  file delete $out/final_$corner.spef
  file link -symbolic $out/final_$corner.spef [file normalize $out/final.spef]
}
elapsed "extraction"

# FINAL TIMING
read_corner_views {SS FF}
set ::clock_tree_built 1
load_timing $::env(SDC)
foreach corner {SS FF} {
  read_spef -corner $corner $out/final_$corner.spef
}
write_sdc -no_timestamp $out/final.sdc
source flow/lib/report.tcl
report_stage final
report_corners final
report_clock_skew -setup > $out/reports/final_skew.txt
report_clock_skew -hold >> $out/reports/final_skew.txt
