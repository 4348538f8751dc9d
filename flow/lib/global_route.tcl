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
# CUGR takes its lowest layer for pin access only and puts no wire on it, so with M2 at the
# bottom the top's channels went without M2 (1 to 3% used, run r15b). It is given the layer
# below as well, with no capacity there; detailed routing keeps to the level's layers.
set global_min_layer $min_routing_layer
if {[info exists route_use_cugr] && $route_use_cugr} {
  set global_min_layer [[[ord::get_db_tech] findRoutingLayer \
    [expr {[[[ord::get_db_tech] findLayer $min_routing_layer] getRoutingLevel] - 1}]] getName]
}
set_routing_layers -signal $global_min_layer-$max_routing_layer \
  -clock $clock_min_routing_layer-$max_routing_layer
if {$global_min_layer ne $min_routing_layer} {
  set_global_routing_layer_adjustment $global_min_layer 1.0
}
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
# A level with route_use_cugr routes with the three-dimensional router (CUGR) in place of
# FastRoute, whose two-dimensional stage cannot see that over a partition only M7 is free.
if {[info exists route_use_cugr] && $route_use_cugr} {
  set grt_options [list -use_cugr]
} else {
  set grt_options [list -congestion_iterations \
    [expr {[info exists route_congestion_iterations] ? $route_congestion_iterations : 50}]]
}
if {[info exists route_allow_congestion] && $route_allow_congestion} {
  lappend grt_options -allow_congestion
}
pin_access
global_route {*}$grt_options -congestion_report_file $out/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
write_stage 5_1_grt
elapsed "global route"
set routed_stage 5_1_grt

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
  set routed_stage 5_2_grt_repair
}

# Detailed routing starts from the last database above, which holds the global routes.
file copy -force $out/$routed_stage.odb $out/5_grt.odb

