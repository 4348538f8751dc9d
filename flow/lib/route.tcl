source flow/lib/common.tcl
source flow/lib/corners.tcl

read_db $out/4_cts.odb
read_corner_views {SS FF}
set ::clock_tree_built 1
load_timing $::env(SDC)
set_dont_use $dont_use_place
set block [ord::get_db_block]

proc legalize {} {
  if {[llength $::black_boxes] > 0} {
    detailed_placement -max_displacement {60 60}
  } else {
    detailed_placement
  }
}

# LAYERS
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_min_routing_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The router drops a clock net's double-spacing rule one net at a time when it is congested,
# and runs its congestion passes again after each (run r11c). A level with route_drop_ndr
# takes the rules off first.
if {[info exists route_drop_ndr] && $route_drop_ndr} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
}

# GLOBAL ROUTE
# Overflow stops the stage here, ahead of detailed routing, since the congestion report
# says where the placement needs room. A level with route_allow_congestion goes on to
# detailed routing with it.
set grt_options [list -congestion_iterations \
  [expr {[info exists route_congestion_iterations] ? $route_congestion_iterations : 50}]]
if {[info exists route_allow_congestion] && $route_allow_congestion} {
  lappend grt_options -allow_congestion
}
pin_access
global_route {*}$grt_options -congestion_report_file $out/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
write_stage 5_1_grt
elapsed "global route"

source flow/lib/report.tcl
report_stage grt
report_corners grt

# Repair on the global routes, then the changed nets are routed again. As after the
# tree, setup repair keeps the hold and input buffers.
if {$route_repair_timing} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin_ps -skip_buffer_removal {*}$setup_repair_options
  if {![info exists hold_buffer_percent]} {
    set hold_buffer_percent 30
  }
  if {[catch {repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent} message]} {
    utl::warn FLW 65 "hold repair on global routes stopped: $message"
  }
  legalize
  global_route -end_incremental -congestion_report_file $out/reports/congestion_repair.rpt
  estimate_parasitics -global_routing
  write_stage 5_2_grt_repair
  report_stage grt_repair
  report_corners grt_repair
  elapsed "repair on global routes"
}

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
