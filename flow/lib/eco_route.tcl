source flow/lib/common.tcl
source flow/lib/corners.tcl

# ROUTING ECO
# The detailed router's last passes leave a few violations where cells crowd, and further
# passes do not clear them (run r17b: 120 after 20 passes, 117 over the write-combining tag
# table). This stage takes the routed database, and where the router's last report lists
# violations, the nets that it names and every signal net with a pin within eco_halo_um of a
# marker lose their wires and are routed again, global routes first, so that the router
# starts those nets afresh among routes that stay. Fill is taken out and put back around it.
# A level whose router left nothing passes its database on unchanged.
# The ECO runs only at a level that sets route_eco 1. On the r18b slice (69 violations,
# 1,171 nets chosen) the router's first pass covered the whole die again, as a full route
# does (15,380 violations at 30% of it, the same count as r18b's own first pass), so the
# ECO would cost a full route; it was stopped there, and no level sets route_eco yet.
# eco_halo_um (default 1.0) and eco_passes (default 10) may be set.
if {![info exists route_eco]} {
  set route_eco 0
}
if {![info exists eco_halo_um]} {
  set eco_halo_um 1.0
}
if {![info exists eco_passes]} {
  set eco_passes 10
}
read_db $out/5_route.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report $out/reports/route_drc.rpt
set summary [open $out/reports/eco_summary.txt w]
if {[info exists route_eco] && !$route_eco} {
  puts $summary "eco_nets 0"
  close $summary
  write_stage 5_eco
  utl::info FLW 111 "routing ECO: not asked for at this level (route_eco 0), so the database is passed on"
  exit
}
if {![file exists $report]} {
  utl::error FLW 100 "routing ECO: the router's report $report is missing"
}
set handle [open $report]
set text [read $handle]
close $handle
set markers [regexp -all -line {^\s*violation type} $text]
puts $summary "router_violations_before $markers"
if {$markers == 0} {
  puts $summary "eco_nets 0"
  puts $summary "router_violations_after 0"
  close $summary
  write_stage 5_eco
  utl::info FLW 101 "routing ECO: the router left no violation, so the database is passed on"
  exit
}

read_corner_views {SS FF}
set ::clock_tree_built 1
load_timing $::env(SDC)
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_min_routing_layer-$max_routing_layer

# Each marker's box and the nets that it names. A report line that is neither is an error,
# so that a change of the report's format cannot pass as an empty ECO.
set named [dict create]
set boxes {}
foreach line [split $text \n] {
  if {[regexp {^\s*$} $line] || [regexp {^violation type} $line]} {
    continue
  }
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
        dict set named $name 1
      }
    }
  } elseif {[regexp {^\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2]} {
    lappend boxes [list $x1 $y1 $x2 $y2]
  } else {
    utl::error FLW 102 "routing ECO: unread line in $report: $line"
  }
}
if {[llength $boxes] != $markers} {
  utl::error FLW 103 "routing ECO: $markers violations but [llength $boxes] boxes in $report"
}
set halo [expr {round($eco_halo_um * $dbu)}]
set windows [lmap box $boxes {
  lassign $box x1 y1 x2 y2
  list [expr {round($x1 * $dbu) - $halo}] [expr {round($y1 * $dbu) - $halo}] \
    [expr {round($x2 * $dbu) + $halo}] [expr {round($y2 * $dbu) + $halo}]
}]

# Nets to route again: those named, and signal nets with an instance pin in a window.
set nets [dict create]
foreach name [dict keys $named] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 104 "routing ECO: the report names net $name, which the database lacks"
  }
  dict set nets $name $net
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $nets [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set hit 0
    foreach window $windows {
      lassign $window x1 y1 x2 y2
      if {[$box xMin] <= $x2 && [$box xMax] >= $x1 && [$box yMin] <= $y2 && [$box yMax] >= $y1} {
        set hit 1
        break
      }
    }
    if {$hit} {
      dict set nets [$net getName] $net
      break
    }
  }
}
utl::info FLW 105 "routing ECO: $markers violations, [dict size $named] nets named, [dict size $nets] nets routed again"
puts $summary "eco_nets [dict size $nets]"
# ECO_PLAN_ONLY=1 stops here, once the nets are chosen.
if {[info exists ::env(ECO_PLAN_ONLY)] && $::env(ECO_PLAN_ONLY)} {
  close $summary
  exit
}

proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

remove_fillers
global_route -start_incremental
destroy_wires [dict values $nets]
global_route -end_incremental
elapsed "global routes of the ECO nets"

# The router can stop on a pin without an access point (DRT-1231) on a net that the ECO did
# not touch (run r18b: u_rotator.s2_data[399]_reg/SE). That pin's net loses its wires too,
# and the router runs again, up to five times.
set attempt 0
while 1 {
  incr attempt
  utl::teeStringBegin
  set status [catch {detailed_route -output_drc $out/reports/eco_drc.rpt -droute_end_iter $eco_passes -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$status} {
    break
  }
  if {$attempt >= 5 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin]} {
    utl::error FLW 106 "routing ECO: detailed routing stopped: $message"
  }
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    utl::error FLW 107 "routing ECO: detailed routing stopped on $pin, whose instance the database lacks"
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 107 "routing ECO: detailed routing stopped on $pin, which has no net"
  }
  utl::warn FLW 108 "routing ECO: no access point at $pin; the wires of [[$iterm getNet] getName] go too"
  global_route -start_incremental
  destroy_wires [list [$iterm getNet]]
  global_route -end_incremental
}
elapsed "detailed route of the ECO nets"

set fillers {}
foreach vt $vt_list {
  set tag [dict get $vt_tags $vt]
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement
global_connect
write_stage 5_eco

set after 0
if {[file exists $out/reports/eco_drc.rpt]} {
  set handle [open $out/reports/eco_drc.rpt]
  set after [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
} else {
  utl::error FLW 109 "routing ECO: the router wrote no report"
}
puts $summary "router_violations_after $after"
close $summary
utl::info FLW 110 "routing ECO: $markers violations before, $after after"
