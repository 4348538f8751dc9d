# TRIAL: ROUTING ECO WITH THE OTHER NETS HELD (not a flow stage)
# Run from the project's root with LEVEL, BUILD, SETUP and THREADS set as for a flow stage.
# It reads BUILD/5_route.odb and BUILD/reports/route_drc.rpt, and writes BUILD/5_eco.odb and
# BUILD/reports/eco_drc.rpt, eco_nets.txt and eco_summary.txt; point BUILD at a scratch
# folder that links 5_route.odb, since the flow's own 5_eco stage writes the same names.
#
# The nets that the router's last report names, every signal net with a pin within
# ECO_HALO_UM of a marker and, unless ECO_NO_WIRE is set, every signal net with a wire there
# lose their wires and are routed again. Every other signal net is held: for the router's
# session it is made special, its wire copied shape by shape into a special wire and its
# guides kept aside, so that the router reads it as fixed metal and routes only the chosen
# nets (a plain detailed_route on the routed database rips up and routes every net again).
# After the router, the copies go, the guides come back, the nets are regular again, and a
# held net whose wire changed is an error. The chosen nets get new global routes, or keep
# their old guides where ECO_KEEP_GUIDES is set.
#
# Results on the slice's r18b routing (69 violations), eight threads; none was adopted:
#   r19a  ECO_HALO_UM 2, wires too: 2,910 nets, 53,030 violations after the first pass
#         (64,708 in r18b's full first pass); stopped in the second.
#   r19b  ECO_HALO_UM 1, ECO_NO_WIRE: 1,171 nets, 28,708 after the first pass and 22,108
#         after the second, 20 minutes and 19.5 GB; the held nets' wires came back unchanged.
#   r19c  as r19b with ECO_KEEP_GUIDES: the first pass's counts equalled r19b's; stopped.
#   r19d  ECO_HALO_UM 0, ECO_NO_WIRE, ECO_KEEP_GUIDES: 50 nets, 1,701 violations after the
#         first pass, 1,599 of them naming a rerouted net, between x 340 and 460 um.
# Around the tag table the held metal leaves the rerouted nets no clean way to their pins, so
# each pass takes nine to ten minutes over the whole die and clears little.
source flow/lib/common.tcl
source flow/lib/corners.tcl

set eco_halo_um [expr {[info exists ::env(ECO_HALO_UM)] ? $::env(ECO_HALO_UM) : 1.0}]
set eco_passes [expr {[info exists ::env(ECO_PASSES)] ? $::env(ECO_PASSES) : 10}]
read_db $out/5_route.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report $out/reports/route_drc.rpt
set summary [open $out/reports/eco_summary.txt w]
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

# Nets to route again: those named, signal nets with an instance pin in a window, and
# signal nets with a wire shape in a window.
proc box_hits {x1 y1 x2 y2 windows} {
  foreach window $windows {
    lassign $window wx1 wy1 wx2 wy2
    if {$x1 <= $wx2 && $x2 >= $wx1 && $y1 <= $wy2 && $y2 >= $wy1} {
      return 1
    }
  }
  return 0
}

# Calls body with shape set to each shape of the wire, in order.
proc foreach_shape {shape_var wire body} {
  upvar 1 $shape_var shape
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      uplevel 1 $body
    }
  }
}

set nets [dict create]
foreach name [dict keys $named] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 104 "routing ECO: the report names net $name, which the database lacks"
  }
  dict set nets $name $net
}
set hull_x1 [tcl::mathfunc::min {*}[lmap w $windows {lindex $w 0}]]
set hull_y1 [tcl::mathfunc::min {*}[lmap w $windows {lindex $w 1}]]
set hull_x2 [tcl::mathfunc::max {*}[lmap w $windows {lindex $w 2}]]
set hull_y2 [tcl::mathfunc::max {*}[lmap w $windows {lindex $w 3}]]
set by_pin 0
set by_wire 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $nets [$net getName]]} {
    continue
  }
  set hit 0
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    if {[box_hits [$box xMin] [$box yMin] [$box xMax] [$box yMax] $windows]} {
      set hit 1
      incr by_pin
      break
    }
  }
  set wire [$net getWire]
  if {!$hit && $wire ne "NULL" && ![info exists ::env(ECO_NO_WIRE)]} {
    foreach_shape shape $wire {
      if {$hit} {
        continue
      }
      set x1 [$shape xMin]
      set y1 [$shape yMin]
      set x2 [$shape xMax]
      set y2 [$shape yMax]
      if {$x1 > $hull_x2 || $x2 < $hull_x1 || $y1 > $hull_y2 || $y2 < $hull_y1} {
        continue
      }
      if {[box_hits $x1 $y1 $x2 $y2 $windows]} {
        set hit 1
        incr by_wire
      }
    }
  }
  if {$hit} {
    dict set nets [$net getName] $net
  }
}
utl::info FLW 105 "routing ECO: $markers violations, [dict size $named] nets named, $by_pin more by a pin and $by_wire by a wire near a marker, [dict size $nets] nets routed again"
puts $summary "eco_nets [dict size $nets]"
set eco_list [open $out/reports/eco_nets.txt w]
puts $eco_list [join [dict keys $nets] \n]
close $eco_list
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

# Holding: every signal net outside the ECO becomes special, its wire copied shape by shape
# into a special wire. held maps each such net to its wire's length, to be checked after,
# and its guides.
proc hold_nets {block nets} {
  set held [dict create]
  set shapes 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $nets [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    set length -1
    if {$wire ne "NULL"} {
      set length [$wire length]
      set swire [odb::dbSWire_create $net ROUTED]
      foreach_shape shape $wire {
        incr shapes
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
            [$shape xMax] [$shape yMax] NONE
        }
      }
    }
    # The router reads every net's guides, and those of a held net, whose pins it no longer
    # accesses, stop it (DRT-0218), so they are kept aside and put back after.
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    $net setSpecial
    dict set held [$net getName] [list $net $length $guides]
  }
  utl::info FLW 112 "routing ECO: [dict size $held] nets held, $shapes shapes copied"
  return $held
}

proc release_nets {held} {
  dict for {name entry} $held {
    set net [lindex $entry 0]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    foreach entry [lindex $entry 2] {
      lassign $entry layer via_layer box congested jumper to_term
      set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $to_term
    }
  }
}

remove_fillers
if {[info exists ::env(ECO_KEEP_GUIDES)]} {
  destroy_wires [dict values $nets]
} else {
global_route -start_incremental
destroy_wires [dict values $nets]
global_route -end_incremental
}
elapsed "global routes of the ECO nets"

# The router can stop on a pin without an access point (DRT-1231) on a net outside the ECO
# (run r18b: u_rotator.s2_data[399]_reg/SE). That pin's net then joins the ECO, and the
# router runs again, up to five times.
set attempt 0
while 1 {
  incr attempt
  set held [hold_nets $block $nets]
  elapsed "holding the other nets"
  utl::teeStringBegin
  set status [catch {detailed_route -output_drc $out/reports/eco_drc.rpt -droute_end_iter $eco_passes -verbose 1} message]
  set log [utl::teeStringEnd]
  release_nets $held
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
  set net [$iterm getNet]
  utl::warn FLW 108 "routing ECO: no access point at $pin; [$net getName] joins the ECO"
  dict set nets [$net getName] $net
  global_route -start_incremental
  destroy_wires [list $net]
  global_route -end_incremental
}
elapsed "detailed route of the ECO nets"

# A held net's wire must be as it was.
set changed 0
dict for {name entry} $held {
  lassign $entry net length guides
  set wire [$net getWire]
  set now [expr {$wire eq "NULL" ? -1 : [$wire length]}]
  if {$now != $length} {
    incr changed
    if {$changed <= 10} {
      utl::warn FLW 113 "routing ECO: held net $name changed its wire ($length entries, now $now)"
    }
  }
}
if {$changed} {
  utl::error FLW 114 "routing ECO: $changed held nets changed their wires"
}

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
