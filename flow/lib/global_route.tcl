source flow/lib/common.tcl
source flow/lib/corners.tcl

# A level with route_clocks_first routes its clock nets in a session of their own, which
# runs this script on the database after pin access (CLOCK_PASS names it) without timing.
set clock_pass [expr {[info exists ::env(CLOCK_PASS)] && $::env(CLOCK_PASS) ne ""}]
if {$clock_pass} {
  read_db $::env(CLOCK_PASS)
} else {
  read_db $out/4_cts.odb
  read_corner_views {SS FF}
  set ::clock_tree_built 1
  load_timing $::env(SDC)
  set_dont_use $dont_use_place
}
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

# CLOCK NETS FIRST
# CUGR routes the nets smallest first and reroutes every net that overflows, the clock nets
# among them, and its later passes keep neither the clock layers nor the clock's span: on
# the top the clock nets took 85,775 um of wire where they take 58,005 um alone, 14,548 um
# of it on M2 and M3, and the ingress entries' leaves up to 8.8 times their own length
# (run r25a). With route_clocks_first the clock nets are routed alone, with the other nets
# marked special so that the router passes them over, and their wires are then obstructions
# while the other nets are routed.
# The two passes run in two sessions: a second global_route in one session routed the
# signal nets to 62,225 of overflow where a session of their own gave 16,938 (trials r25c).
# Incremental routing is no way around it, since it reroutes with FastRoute.
if {$clock_pass} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK}} {
      $net setSpecial
    }
  }
  global_route {*}$grt_options -verbose
  write_guides $out/5_0_clock.guide
  write_global_route_segments $out/5_0_clock_routes.txt
  read_corner_views {SS FF}
  set ::clock_tree_built 1
  load_timing $::env(SDC)
  estimate_parasitics -global_routing -spef_file $out/5_0_clock.spef
  exit
}

pin_access
set clocks_first [expr {[info exists route_clocks_first] && $route_clocks_first}]
if {$clocks_first} {
  write_db $out/5_0_access.odb
  exec env CLOCK_PASS=$out/5_0_access.odb openroad -no_init -exit flow/lib/global_route.tcl \
    > $out/logs/5_0_clock_routes.log 2>@1
  elapsed "clock routes"

  # read_guides replaces every net's guides, so the clock nets' guides are read before the
  # other nets are routed, which adds theirs.
  read_guides $out/5_0_clock.guide

  # Each wire of the clock routes is drawn along the nearest track of its layer.
  set tech [ord::get_db_tech]
  set obstructions {}
  set clock_nets {}
  set channel [open $out/5_0_clock_routes.txt]
  while {[gets $channel line] >= 0} {
    if {[llength $line] == 1 && $line ni {( )}} {
      lappend clock_nets [$block findNet $line]
      continue
    }
    if {[llength $line] != 6} {
      continue
    }
    lassign $line x1 y1 layer_name x2 y2 layer_end
    if {$layer_name ne $layer_end || ($x1 == $x2 && $y1 == $y2)} {
      continue
    }
    set layer [$tech findLayer $layer_name]
    set half [expr {[$layer getWidth] / 2}]
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$y1 == $y2 ? [$grid getGridY] : [$grid getGridX]}]
    set first [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $first}]
    set at [expr {$y1 == $y2 ? $y1 : $x1}]
    set at [expr {$first + round(double($at - $first) / $pitch) * $pitch}]
    if {$y1 == $y2} {
      set box [list [expr {min($x1, $x2)}] [expr {$at - $half}] [expr {max($x1, $x2)}] [expr {$at + $half}]]
    } else {
      set box [list [expr {$at - $half}] [expr {min($y1, $y2)}] [expr {$at + $half}] [expr {max($y1, $y2)}]]
    }
    lappend obstructions [odb::dbObstruction_create $block $layer {*}$box]
  }
  close $channel
  foreach net $clock_nets {
    $net setSpecial
  }
  utl::info FLW 151 "clock routes: [llength $clock_nets] nets, [llength $obstructions] wires held as obstructions"

  global_route {*}$grt_options -congestion_report_file $out/reports/congestion.rpt -verbose
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  foreach net $clock_nets {
    $net clearSpecial
  }
} else {
  global_route {*}$grt_options -congestion_report_file $out/reports/congestion.rpt -verbose
}

# The clock nets have no routes in this session, and the estimate gives them no wire. Their
# parasitics come from the clock pass's estimate on its routes, joined to this session's for
# the other nets, since read_spef drops what a file does not name.
if {$clocks_first} {
  estimate_parasitics -global_routing -spef_file $out/5_1_signal.spef
  foreach corner [sta::scenes] {
    set channel [open $out/5_1_signal_$corner.spef]
    set text [read $channel]
    close $channel
    set channel [open $out/5_0_clock_$corner.spef]
    set clock_text [read $channel]
    close $channel
    set channel [open $out/5_1_grt_$corner.spef w]
    puts -nonewline $channel $text
    puts -nonewline $channel [string range $clock_text [string first "\n*D_NET" $clock_text] end]
    close $channel
    read_spef -corner $corner $out/5_1_grt_$corner.spef
  }
} else {
  estimate_parasitics -global_routing
}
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

