source flow/lib/common.tcl
source flow/lib/corners.tcl

read_db $out/5_grt.odb
read_corner_views {SS FF}
set ::clock_tree_built 1
load_timing $::env(SDC)
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_min_routing_layer-$max_routing_layer

# ANTENNAS
set antenna_rules 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    incr antenna_rules
  }
}
if {$antenna_rules > 0} {
  repair_antennas -iterations 5 -ratio_margin 30
  check_placement
} else {
  utl::info FLW 70 "the technology LEF has no antenna rules, so antenna repair is skipped"
}

# DETAILED ROUTE
# Markers that the router cannot clear (a pin against a neighbouring macro) otherwise
# keep it searching to the 64th pass, so the passes are capped.
set route_passes [expr {[info exists route_end_iteration] ? $route_end_iteration : 20}]
detailed_route -output_drc $out/reports/route_drc.rpt -drc_report_iter_step 5 \
  -droute_end_iter $route_passes -verbose 1
elapsed "detailed route"

# FILL
# A gap takes a filler of the threshold voltage beside it, so every flavour is offered.
# Taps stay in place. Decap is left out, because decap added after routing can break
# spacing to the wires.
write_stage 5_3_droute
set fillers {}
foreach vt $vt_list {
  set tag [dict get $vt_tags $vt]
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement
global_connect
write_stage 5_route
elapsed "fill"

source flow/lib/report.tcl
estimate_parasitics -global_routing
report_stage route
report_corners route
set drc [open $out/reports/route_summary_drc.txt w]
set violations 0
if {[file exists $out/reports/route_drc.rpt]} {
  set handle [open $out/reports/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}
puts $drc "router_violations $violations"
close $drc
