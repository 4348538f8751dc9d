source flow/lib/common.tcl

read_physical_views
read_timing_views SS
read_verilog $out/1_synth.v
link_design $design

# SCAN FLOPS
source flow/lib/scan_swap.tcl
write_stage 2_1_scan

# MACRO AND PIN HELPERS
proc snap {value step} {
  return [expr {round(ceil($value / $step - 1e-9)) * $step}]
}

proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc ports_matching {args} {
  set found {}
  foreach pattern $args {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend group [$bterm getName]
      }
    }
    lappend found {*}[lsort -dictionary $group]
  }
  return $found
}

# The macros' pins are all on the left edge, on M4. Each input gets room for about five
# hold buffers along that edge, at half density, between the rows' keep-outs on both
# sides of the channel, plus 1 um where the pins turn up to M5.
proc macro_channel {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  set buffer [[ord::get_db] findMaster [lindex $::min_buffer 0]]
  set buffer_area [expr {[$buffer getWidth] * [$buffer getHeight] / double($dbu * $dbu)}]
  set edge [expr {[$master getHeight] / double($dbu)}]
  set width [expr {$inputs * 5 * $buffer_area / (0.5 * $edge) + 2 * $::macro_halo_x + 1.0}]
  return [snap $width $::site_width]
}

# Macros sit on the placement grid, so their M4 pins fall on the M4 tracks too.
proc place_macro {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {floor($x / $::site_width + 1e-9) * $::site_width}]
  set y [expr {floor($y / 0.048 + 1e-9) * 0.048}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# Pins spread evenly along one stretch of an edge, in the order given, on the tracks of
# the layer. North and south pins are on M5, east and west pins on M4.
proc place_pin_row {pins edge from to} {
  if {[llength $pins] == 0} {
    return
  }
  set box [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set die_x [expr {[$box xMax] / double($dbu)}]
  set die_y [expr {[$box yMax] / double($dbu)}]
  set step [expr {($to - $from) / max(1, [llength $pins])}]
  if {$step < 0.096} {
    utl::error FLW 31 "[llength $pins] pins do not fit between $from and $to um"
  }
  set position [expr {$from + $step / 2}]
  foreach pin $pins {
    set track [expr {round(($position - 0.012) / 0.048) * 0.048 + 0.012}]
    switch $edge {
      north { place_pin -pin_name $pin -layer M5 -location [list $track $die_y] -pin_size {0.024 0.192} }
      south { place_pin -pin_name $pin -layer M5 -location [list $track 0] -pin_size {0.024 0.192} }
      east { place_pin -pin_name $pin -layer M4 -location [list $die_x $track] -pin_size {0.192 0.024} }
      west { place_pin -pin_name $pin -layer M4 -location [list 0 $track] -pin_size {0.192 0.024} }
    }
    set position [expr {$position + $step}]
  }
}

# Port cells are the flops that take an input port or drive an output port, with the
# buffers and inverters between them and the pin.
proc port_cells {ports} {
  set block [ord::get_db_block]
  set found {}
  foreach name $ports {
    set bterm [$block findBTerm $name]
    set nets [list [$bterm getNet]]
    set chain {}
    for {set depth 0} {$depth < 3 && [llength $nets] > 0} {incr depth} {
      set next {}
      foreach net $nets {
        # An output register is taken only if it drives the pin alone. One that also
        # feeds the logic stays where the placer puts it.
        if {[$bterm getIoType] ne "INPUT" && [llength [$net getITerms]] != ($depth == 0 ? 1 : 2)} {
          continue
        }
        foreach iterm [$net getITerms] {
          if {[$bterm getIoType] eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[regexp {^(SDFH|DFFHQN)} $master]} {
            if {[[$iterm getMTerm] getName] in {D QN}} {
              lappend found $inst {*}$chain
            }
          } elseif {[regexp {^(BUF|INV)} $master]} {
            lappend chain $inst
            foreach other [$inst getITerms] {
              set other_net [$other getNet]
              if {$other_net ne "NULL" && $other ne $iterm && [$other getSigType] eq "SIGNAL"} {
                lappend next $other_net
              }
            }
          }
        }
      }
      set nets $next
    }
  }
  return [lsort -unique $found]
}

# The plan puts each port register within about 20 um of its pin. An inclusive region
# holds the group to its box; other cells may use the box too.
proc hold_in_region {name insts box} {
  if {[llength $insts] == 0} {
    return
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  utl::info FLW 33 "region $name: [llength $insts] port cells"
}

# Port cells are held in windows of one reach along the edge, each box one reach deep and
# half a reach wider than its window on both sides, so every port register ends up near
# its own pin rather than anywhere along the group's stretch of edge.
proc hold_near_pins {name pins reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] \
    {expr {$value / double($dbu)}}] left bottom right top
  set windows [dict create]
  foreach pin $pins {
    set box [[$block findBTerm $pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[$box yMax] >= [$die yMax]} {
      set edge north
    } elseif {[$box yMin] <= [$die yMin]} {
      set edge south
    } elseif {[$box xMax] >= [$die xMax]} {
      set edge east
    } else {
      set edge west
    }
    set along [expr {$edge in {north south} ? $x : $y}]
    dict lappend windows [list $edge [expr {int($along / $reach)}]] $pin
  }
  dict for {key group} $windows {
    lassign $key edge index
    set low [expr {$index * $reach - $reach / 2}]
    set high [expr {($index + 1) * $reach + $reach / 2}]
    switch $edge {
      north { set box [list $low [expr {$top - $reach}] $high $top] }
      south { set box [list $low $bottom $high [expr {$bottom + $reach}]] }
      east { set box [list [expr {$right - $reach}] $low $right $high] }
      west { set box [list $left $low [expr {$left + $reach}] $high] }
    }
    lassign $box x1 y1 x2 y2
    set box [list [expr {max($x1, $left)}] [expr {max($y1, $bottom)}] \
      [expr {min($x2, $right)}] [expr {min($y2, $top)}]]
    hold_in_region ${name}_$index [port_cells $group] $box
  }
}

# CORE SIZE
# Cells and macros fill the core to the planned utilization. One side of the core is
# fixed by the level's setup, the other follows from the area, unless the macros need
# more width.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]

set row_height 0.27
set site_width 0.054
if {[info exists floorplan_sizes_die]} {
  set width 0.0
  set height 0.0
} elseif {[info exists core_height] && [info exists core_width]} {
  set height [snap $core_height [expr {2 * $row_height}]]
  set width [snap $core_width [expr {4 * $site_width}]]
} elseif {[info exists core_height]} {
  set height [snap $core_height [expr {2 * $row_height}]]
  set width [snap [expr {$core_area / $height}] [expr {4 * $site_width}]]
} else {
  set width [snap $core_width [expr {4 * $site_width}]]
  set height [snap [expr {$core_area / $width}] [expr {2 * $row_height}]]
}
if {[info exists core_min_width] && $width < $core_min_width} {
  set width [snap $core_min_width [expr {4 * $site_width}]]
}
set margin $core_margin
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
utl::info FLW 30 [format "cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $width $height $die_width $die_height]
if {![info exists floorplan_sizes_die]} {
  initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
  source $platform_dir/openRoad/make_tracks.tcl
  set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
}

# LEVEL FLOORPLAN
# The top's floorplan sizes its own die from the partitions' abstracts and builds its own
# grid.
source $::env(FLOORPLAN)

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 32 "ports without a place: [lrange $unplaced 0 20]"
}

# TAPS
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# POWER GRID
if {![info exists level_power_grid]} {
  source flow/lib/pdn.tcl
}
global_connect

report_design_area
write_stage 2_floorplan
