source flow/lib/common.tcl

# DETAILED ROUTING OF THE CHANGED NETS
# A plain detailed_route on a routed database rips up and routes every regular net again, so
# for the router's session every other signal net is held as fixed metal: made special, its
# wire copied shape by shape into a special wire and its guides set aside, since the router
# stops on the guides of a net whose pins it no longer reaches (DRT-0218).
# The session starts from the stage's DEF and guides, not from its database, on which the
# router crashed as it wrote the pins' access points after its last pass (run r29e). From the
# DEF it wrote its wires, but the held nets came back with other wires (run r29f), which the
# check below stops.
read_physical_views
read_def $out/5_eco_grt.def
read_guides $out/5_eco_grt.guide
set block [ord::get_db_block]
set summary [open $out/reports/eco_b_summary.txt a]
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_min_routing_layer-$max_routing_layer

proc record {name values} {
  puts $::summary "$name [join $values " "]"
  utl::info FLW 120 "ECO: $name [join $values " "]"
}

set nets [dict create]
set handle [open $out/reports/eco_b_nets.txt]
foreach name [split [string trim [read $handle]] \n] {
  dict set nets $name 1
}
close $handle

proc wire_shapes {wire} {
  set shapes {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      lappend shapes [$path_shape cget -shape]
    }
  }
  return $shapes
}

proc hold_nets {block changed} {
  set held [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    set length -1
    if {$wire ne "NULL"} {
      set length [$wire length]
      set swire [odb::dbSWire_create $net ROUTED]
      foreach shape [wire_shapes $wire] {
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
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    $net setSpecial
    dict set held [$net getName] [list $net $length $guides]
  }
  return $held
}

proc release_nets {held} {
  dict for {name entry} $held {
    lassign $entry net length guides
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    foreach guide $guides {
      lassign $guide layer via_layer box congested jumper to_term
      set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $restored setIsJumper $jumper
      $restored setIsConnectedToTerm $to_term
    }
  }
}

set held [hold_nets $block $nets]
utl::info FLW 123 "ECO: [dict size $held] nets held for the router"
set route_passes [expr {[info exists route_end_iteration] ? $route_end_iteration : 20}]
detailed_route -output_drc $out/reports/eco_b_drc.rpt -droute_end_iter $route_passes -verbose 1
release_nets $held
elapsed "detailed route of the changed nets"

set changed_wires 0
dict for {name entry} $held {
  lassign $entry net length guides
  set wire [$net getWire]
  if {($wire eq "NULL" ? -1 : [$wire length]) != $length} {
    incr changed_wires
  }
}
if {$changed_wires > 0} {
  utl::error FLW 124 "ECO: $changed_wires held nets changed their wires"
}
set handle [open $out/reports/eco_b_drc.rpt]
record router_violations_changed_nets [regexp -all -line {^\s*violation type} [read $handle]]
close $handle

# FILL
set fillers {}
foreach vt $vt_list {
  set tag [dict get $vt_tags $vt]
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement
global_connect
write_stage 5_eco
elapsed "fill"
close $summary
