source flow/lib/common.tcl

read_db $out/2_floorplan.odb
read_timing_views SS
load_timing $::env(SDC)
set_dont_use $dont_use_place

# PORT BUFFERS
# Outputs get a buffer at the pin, so the top's load never reaches an output flop. It is
# a BUFx4f, because a BUFx2 takes 80 ps into the 10 fF of the constraints. Inputs go
# straight to their flops, because a buffer would take a quarter of the 182 ps that a
# partition input has inside.
buffer_ports -outputs -buffer_cell BUFx4f_ASAP7_75t_$primary_tag

# PORT REGISTERS
# Global placement diverged with the floorplan's regions, so they are taken out here and
# their members are pulled into the boxes after it, ahead of repair and legalization.
set block [ord::get_db_block]
set holds {}
foreach region [$block getRegions] {
  set boxes {}
  foreach box [$region getBoundaries] {
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set members {}
  foreach group [$region getGroups] {
    lappend members {*}[$group getInsts]
    odb::dbGroup_destroy $group
  }
  lappend holds $boxes $members
  odb::dbRegion_destroy $region
}

# INFLATED CELLS
# A level with place_inflated gives the cells that match each pattern a larger master with
# the same pins for global placement, and their own masters back after it, so that the
# space between them is kept for the cells that the tree and repair add later.
set inflated {}
if {[info exists place_inflated]} {
  foreach {pattern master_name} $place_inflated {
    set master [[ord::get_db] findMaster $master_name]
    set area 0.0
    foreach inst [$block getInsts] {
      set own [$inst getMaster]
      if {![string match $pattern [$inst getName]] || [$own getName] eq $master_name ||
          [$own getMTermCount] != [$master getMTermCount]} {
        continue
      }
      if {[$inst swapMaster $master]} {
        lappend inflated $inst $own
        set area [expr {$area + ([$master getWidth] - [$own getWidth]) * double([$own getHeight])}]
      }
    }
    set dbu [$block getDbUnitsPerMicron]
    utl::info FLW 44 [format "%d cells of %s placed as %s, %.1f um2 more" [expr {[llength $inflated] / 2}] \
      $pattern $master_name [expr {$area / ($dbu * $dbu)}]]
  }
}

# GLOBAL PLACEMENT
# One timing-driven reweight, at 30% overflow: each one runs a full electrical repair,
# about five minutes on a slice. Its buffers are not kept, because the port cells move
# after placement and the buffers would stay on the old route.
set place_options {}
if {[info exists place_routability] && $place_routability} {
  lappend place_options -routability_driven
}
global_placement -timing_driven -timing_driven_net_reweight_overflow {30} \
  -keep_resize_below_overflow 0 -density $place_density -pad_left 1 -pad_right 1 \
  {*}$place_options
foreach {inst master} $inflated {
  $inst swapMaster $master
}
estimate_parasitics -placement
write_stage 3_1_global
elapsed "global placement"

# A region of several boxes fills them evenly: each member goes to the nearest box that
# still has room for its share of the group's area, by the boxes' row area with a tenth
# to spare. A region of one box takes every member.
proc row_area {box} {
  lassign $box x1 y1 x2 y2
  set area 0.0
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    set dx [expr {min($x2, [$row_box xMax]) - max($x1, [$row_box xMin])}]
    set dy [expr {min($y2, [$row_box yMax]) - max($y1, [$row_box yMin])}]
    if {$dx > 0 && $dy > 0} {
      set area [expr {$area + $dx * double($dy)}]
    }
  }
  return $area
}

foreach {boxes members} $holds {
  set group_area 0.0
  set moves {}
  foreach inst $members {
    set master [$inst getMaster]
    set group_area [expr {$group_area + [$master getWidth] * double([$master getHeight])}]
    lassign [$inst getLocation] x y
    set choices {}
    set index 0
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      set to_x [expr {min(max($x, $x1), $x2 - [$master getWidth])}]
      set to_y [expr {min(max($y, $y1), $y2 - [$master getHeight])}]
      lappend choices [list [expr {abs($to_x - $x) + abs($to_y - $y)}] $to_x $to_y $index]
      incr index
    }
    set choices [lsort -real -index 0 $choices]
    lappend moves [list [lindex $choices 0 0] $inst $choices]
  }
  set rows [lmap box $boxes {row_area $box}]
  set total_rows [expr {max([tcl::mathop::+ 0.0 {*}$rows], 1.0)}]
  set room [lmap area $rows {expr {1.1 * $group_area * $area / $total_rows}}]
  foreach move [lsort -real -index 0 $moves] {
    lassign $move distance inst choices
    set master [$inst getMaster]
    set size [expr {[$master getWidth] * double([$master getHeight])}]
    set pick [lindex $choices 0]
    foreach choice $choices {
      if {[lindex $room [lindex $choice 3]] >= $size} {
        set pick $choice
        break
      }
    }
    lassign $pick distance to_x to_y index
    lset room $index [expr {[lindex $room $index] - $size}]
    $inst setLocation $to_x $to_y
  }
}

# Output buffers go to their pins where the port registers now stand. A port register
# that also feeds the logic stays put, and so does its buffer.
set held [dict create]
foreach {boxes members} $holds {
  foreach inst $members {
    dict set held [$inst getName] 1
  }
}
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set driver {}
    foreach source [$input getITerms] {
      if {[$source isOutputSignal]} {
        set driver [[$source getInst] getName]
      }
    }
    if {[dict exists $held $driver]} {
      set pin [$bterm getBBox]
      set master [$inst getMaster]
      set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
      set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
      $inst setLocation $x $y
    }
  }
}

if {[info exists place_near_loads] && [llength $place_near_loads] > 0} {
  source flow/lib/place_near_loads.tcl
}

# ELECTRICAL REPAIR AND LEGALIZATION
# The wires are estimated again, since repair_design otherwise reads the estimate of global
# placement on the nets of every cell moved since. It then left the long wires of the pulled
# port registers unbuffered in run r24a, and met every load limit on the same placement after
# a fresh estimate (run r24b).
estimate_parasitics -placement

# A level with partitions supplies clear_blockages in its setup.
if {[llength $black_boxes] > 0} {
  clear_blockages
}
repair_design
elapsed "electrical repair"

detailed_placement

# SETUP REPAIR
# At a level with partitions, the crossings between strips and channels are long wires
# whose drivers only setup repair sizes. Repair of every endpoint takes about six minutes
# on the top.
if {[llength $black_boxes] > 0} {
  estimate_parasitics -placement
  utl::info FLW 41 [format "before setup repair: %.1f ps worst slack" [expr {[sta::worst_slack_cmd max] * 1e12}]]
  repair_timing -setup -setup_margin 0
  elapsed "setup repair"
  detailed_placement
}
optimize_mirroring
check_placement
global_connect
estimate_parasitics -placement
write_stage 3_place
elapsed "legalization"

source flow/lib/report.tcl
report_stage place

# STRIP FILL
# A top's floorplan keeps the boxes of the strips and channels between its partitions.
# Each is reported with the area of its rows and of the cells that stand in it.
set strips [odb::dbStringProperty_find $block strips]
if {[llength $black_boxes] > 0 && $strips ne "NULL"} {
  set dbu [$block getDbUnitsPerMicron]
  set fill [dict create]
  foreach {name box} [$strips getValue] {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
    set rows [expr {[row_area [list $x1 $y1 $x2 $y2]] / ($dbu * $dbu)}]
    dict set fill $name [list $x1 $y1 $x2 $y2 $rows 0.0 0]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict for {name entry} $fill {
      lassign $entry x1 y1 x2 y2 rows area count
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        dict set fill $name [list $x1 $y1 $x2 $y2 $rows $area [incr count]]
        break
      }
    }
  }
  set file [open $out/reports/place_strips.txt w]
  puts $file "# strip, width x height um, row area um2, cells (taps included), cell area um2, fill %"
  dict for {name entry} $fill {
    lassign $entry x1 y1 x2 y2 rows area count
    puts $file [format "%-16s %6.2f x %6.2f %9.1f %6d %8.1f %5.1f" $name \
      [expr {($x2 - $x1) / double($dbu)}] [expr {($y2 - $y1) / double($dbu)}] $rows $count $area \
      [expr {100.0 * $area / max($rows, 1.0)}]]
  }
  close $file
}
