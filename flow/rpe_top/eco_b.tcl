source flow/lib/common.tcl
source flow/lib/corners.tcl

# START
read_db $::env(ECO_START)
read_corner_views {SS FF}
set ::clock_tree_built 1
load_timing $::env(SDC)
set_dont_use $dont_use_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set summary [open $out/reports/eco_b_summary.txt w]

# Changed cells by name, each with its master at the start
set moved [dict create]
set resized [dict create]
set added [dict create]

proc semaphore_slack {} {
  set worst 1e9
  set failing 0
  foreach port [get_ports sem_*] {
    set slack [get_property $port slack_max]
    if {$slack eq "INF" || $slack eq ""} {
      continue
    }
    if {$slack < 0} {
      incr failing
    }
    set worst [expr {min($worst, $slack)}]
  }
  list $worst $failing
}

proc record {name values} {
  puts $::summary "$name [join $values " "]"
  utl::info FLW 120 "ECO: $name [join $values " "]"
}

remove_fillers
estimate_parasitics -placement
record semaphore_slack_start_ps [semaphore_slack]

# The global router follows the edits from here on, and routes the nets that they touch at
# the end. Started after the edits, it kept the old guides of the moved cells' nets, and the
# detailed router then ran the semaphore nets over the region table to the old pins (run r29b).
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_min_routing_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
elapsed "start"

# PIN MOVES
# Semaphore bus on the east edge, ending 6 um short of the north-east corner, in revision A's
# order along the edge towards the corner.
set die_x [expr {[$die xMax] / double($dbu)}]
set die_y [expr {[$die yMax] / double($dbu)}]
set semaphore_pins {}
foreach pattern {sem_valid sem_ready sem_status* sem_address* sem_increment*} {
  set group {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend group [$bterm getName]
    }
  }
  lappend semaphore_pins {*}[lsort -dictionary $group]
}
set pin_pitch 0.192
set position [expr {$die_y - 6.0 - $pin_pitch * ([llength $semaphore_pins] - 0.5)}]
foreach pin $semaphore_pins {
  set track [expr {round(($position - 0.012) / 0.048) * 0.048 + 0.012}]
  place_pin -pin_name $pin -layer M4 -location [list $die_x $track] -pin_size {0.192 0.024}
  set position [expr {$position + $pin_pitch}]
}
record semaphore_pins_moved [llength $semaphore_pins]

# PORT BUFFERS
# Each semaphore pin has a buffer of its own from revision A's port buffering. It moves to
# the east edge beside its pin, just inside the core.
set port_buffers 0
foreach pin $semaphore_pins {
  set net [[$block findBTerm $pin] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set iterms [$net getITerms]
  set inst [[lindex $iterms 0] getInst]
  set master [$inst getMaster]
  if {[llength $iterms] != 1 || ![string match BUF* [$master getName]]} {
    utl::error FLW 121 "ECO: pin $pin is not driven or read by a port buffer alone"
  }
  set box [[$block findBTerm $pin] getBBox]
  set row_height [$master getHeight]
  set y [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $row_height * $row_height + [$core yMin]}]
  $inst setLocation [expr {[$core xMax] - [$master getWidth]}] $y
  dict set moved [$inst getName] [$master getName]
  incr port_buffers
}
record port_buffers_moved $port_buffers
estimate_parasitics -placement
record semaphore_slack_pins_moved_ps [semaphore_slack]
elapsed "pin moves"

# RESIZING
# The worst path of each failing semaphore port is walked, and each of its gates takes the
# stronger drive of its own family and threshold voltage that gives the port the best slack.
# Flops, clock gates and clock buffers keep their size, since the clock tree is frozen.
# The placement estimates are made again after every swap, because the timer's own update
# kept the swapped cell's old parasitics and read the port's slack too well.
proc stronger_masters {master} {
  if {![regexp {^([A-Za-z0-9]+?)x(\d+p?\d*f?)_(ASAP7_75t_[A-Z]+)$} $master -> family drive flavour]} {
    return {}
  }
  set area_now [get_property [lindex [get_lib_cells */$master] 0] area]
  set found [dict create]
  foreach cell [get_lib_cells */${family}x*_$flavour] {
    set name [get_name $cell]
    set area [get_property $cell area]
    set barred 0
    foreach pattern $::dont_use_place {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {$name ne $master && !$barred && $area > $area_now} {
      dict set found $name $area
    }
  }
  set names {}
  foreach {name area} [lsort -real -stride 2 -index 1 $found] {
    lappend names $name
  }
  lrange $names 0 2
}

proc port_path {port} {
  if {[get_property $port direction] eq "input"} {
    return [find_timing_paths -from $port -path_delay max]
  }
  return [find_timing_paths -to $port -path_delay max]
}

proc path_gates {path} {
  set gates {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $master] || [string match clk* [get_full_name $cell]]} {
      continue
    }
    lappend gates [get_full_name $cell]
  }
  return $gates
}

proc swap_to {inst master} {
  $inst swapMaster [[ord::get_db] findMaster $master]
  estimate_parasitics -placement
}

for {set round 1} {$round <= 3} {incr round} {
  set changes 0
  foreach port [get_ports sem_*] {
    set slack [get_property $port slack_max]
    if {$slack eq "INF" || $slack eq "" || $slack >= 0} {
      continue
    }
    foreach gate [path_gates [port_path $port]] {
      set inst [$block findInst $gate]
      set start_master [[$inst getMaster] getName]
      set best_master $start_master
      set best_slack [get_property $port slack_max]
      foreach master [stronger_masters $start_master] {
        swap_to $inst $master
        set slack [get_property $port slack_max]
        if {$slack > $best_slack + 0.5} {
          set best_slack $slack
          set best_master $master
        }
      }
      if {$best_master ne [[$inst getMaster] getName]} {
        swap_to $inst $best_master
      }
      if {$best_master ne $start_master} {
        incr changes
        if {![dict exists $resized $gate]} {
          dict set resized $gate $start_master
        }
      }
    }
  }
  if {$changes == 0} {
    break
  }
}
record cells_resized [dict size $resized]
record semaphore_slack_resized_ps [semaphore_slack]
elapsed "resizing"

# MOVES
# A gate that is left on the worst path of a failing semaphore port moves to the middle of the
# pins that it connects to, and stays there only if the worst path through its output gains.
# Revision A placed the gates of sem_ready's path in the east channel, 125 um from the new pin
# and as far from the clock gate that they enable.
proc connected_centre {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lassign [$other getAvgXY] ok x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  list [expr {$sum_x / max(1, $count)}] [expr {$sum_y / max(1, $count)}]
}

proc output_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set slack [get_property [get_pins [pin_name $iterm]] slack_max]
      if {$slack ne "INF" && $slack ne ""} {
        set worst [expr {min($worst, $slack)}]
      }
    }
  }
  return $worst
}

proc pin_name {iterm} {
  string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
}

for {set round 1} {$round <= 3} {incr round} {
  set changes 0
  foreach port [get_ports sem_*] {
    set slack [get_property $port slack_max]
    if {$slack eq "INF" || $slack eq "" || $slack >= 0} {
      continue
    }
    foreach gate [path_gates [port_path $port]] {
      set inst [$block findInst $gate]
      if {[dict exists $moved $gate]} {
        continue
      }
      set before [output_slack $inst]
      lassign [$inst getLocation] x y
      lassign [connected_centre $inst] centre_x centre_y
      $inst setLocation [expr {round($centre_x)}] [expr {round($centre_y)}]
      estimate_parasitics -placement
      if {[output_slack $inst] > $before + 0.5} {
        dict set moved $gate [expr {[dict exists $resized $gate] ? [dict get $resized $gate] :
          [[$inst getMaster] getName]}]
        incr changes
      } else {
        $inst setLocation $x $y
        estimate_parasitics -placement
      }
    }
  }
  if {$changes == 0} {
    break
  }
}
record cells_moved [dict size $moved]
record semaphore_slack_moved_ps [semaphore_slack]
elapsed "moves"

# BUFFERING
# A net between a port buffer and the logic whose pins break the slew or load limit after the
# moves gets a buffer halfway along it. Constant nets from the tie cells are left as they are.
proc limit_violators {file} {
  report_check_types -max_slew -max_capacitance -violators > $file
  set handle [open $file]
  set pins [dict create]
  foreach line [split [read $handle] \n] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $line -> pin]} {
      dict set pins $pin 1
    }
  }
  close $handle
  return $pins
}

set violators [limit_violators $out/reports/eco_b_limits_resized.txt]
set buffer_master BUFx4f_ASAP7_75t_$primary_tag
foreach pin $semaphore_pins {
  set net [[$block findBTerm $pin] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set port_buffer [[lindex [$net getITerms] 0] getInst]
  foreach iterm [$port_buffer getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [set inner [$iterm getNet]] eq "NULL" ||
        [$inner getName] eq [$net getName]} {
      continue
    }
    set driver {}
    set loads {}
    set failing 0
    foreach other [$inner getITerms] {
      if {[dict exists $violators [pin_name $other]]} {
        set failing 1
      }
      if {[$other isOutputSignal]} {
        set driver $other
      } else {
        lappend loads $other
      }
    }
    if {!$failing || $driver eq "" || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [$driver getAvgXY] ok driver_x driver_y
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign [$load getAvgXY] ok x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {($driver_x + $sum_x / [llength $loads]) / 2.0 / $dbu}]
    set y [expr {($driver_y + $sum_y / [llength $loads]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $buffer_master -net [get_nets [$inner getName]] \
      -load_pins [get_pins [lmap load $loads {pin_name $load}]] -location [list $x $y] \
      -buffer_name eco_b_buffer
    set buffer [[[lindex $loads 0] getNet] getFirstOutput]
    dict set added [[$buffer getInst] getName] $buffer_master
  }
}
estimate_parasitics -placement
set violators_after [limit_violators $out/reports/eco_b_limits_buffered.txt]
record cells_added [dict size $added]
record limit_violations_before_after [list [dict size $violators] [dict size $violators_after]]
record semaphore_slack_buffered_ps [semaphore_slack]
elapsed "buffering"

# PLACEMENT OF THE CHANGED CELLS
# Every other cell is LOCKED while the changed ones are legalized, and PLACED again after.
set changed [dict merge $moved $resized $added]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {60 60}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement
record semaphore_slack_placed_ps [semaphore_slack]
elapsed "placement of the changed cells"

# INCREMENTAL ROUTING
# The nets of the changed cells and of the moved pins lose their wires and are routed again,
# global routes first.
set nets [dict create]
foreach name [dict keys $changed] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach pin $semaphore_pins {
  set net [[$block findBTerm $pin] getNet]
  if {$net ne "NULL"} {
    dict set nets [$net getName] $net
  }
}
record nets_rerouted [dict size $nets]

foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# Over a partition the top routes on M7 alone, so a guide of a changed net below M7 there is
# counted.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [$inst getBBox]
  }
}
set crossing 0
foreach net [dict values $nets] {
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] >= [[[ord::get_db_tech] findLayer M7] getRoutingLevel]} {
      continue
    }
    set box [$guide getBox]
    foreach partition $partitions {
      if {[$box xMin] < [$partition xMax] && [$box xMax] > [$partition xMin] &&
          [$box yMin] < [$partition yMax] && [$box yMax] > [$partition yMin]} {
        incr crossing
        break
      }
    }
  }
}
record guides_below_m7_over_partitions $crossing
elapsed "global routes of the changed nets"

# CHANGED CELLS
set handle [open $out/reports/eco_b_cells.txt w]
foreach {kind cells} [list moved $moved resized $resized added $added] {
  dict for {name master} $cells {
    puts $handle "$kind $name $master [[[$block findInst $name] getMaster] getName]"
  }
}
close $handle
set handle [open $out/reports/eco_b_nets.txt w]
puts $handle [join [dict keys $nets] \n]
close $handle
write_def $out/5_eco_grt.def
write_guides $out/5_eco_grt.guide

# ECO_ROUTE=detailed leaves the detailed route of the changed nets to a session of its own
# (eco_b_route.tcl), since in this one the router crashed as it wrote its wires into the
# database (runs r29b and r29d). Otherwise the fill goes in here and the changed nets keep
# their guides without wires.
set route_step [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : "global"}]
record route_step $route_step
close $summary
if {$route_step eq "detailed"} {
  exit
} elseif {$route_step ne "global"} {
  utl::error FLW 122 "ECO: ECO_ROUTE is $route_step, not detailed or global"
}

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
