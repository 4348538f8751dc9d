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
  set box [lindex [$region getBoundaries] 0]
  set members {}
  foreach group [$region getGroups] {
    lappend members {*}[$group getInsts]
    odb::dbGroup_destroy $group
  }
  lappend holds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $members
  odb::dbRegion_destroy $region
}

# GLOBAL PLACEMENT
# One timing-driven reweight, at 30% overflow: each one runs a full electrical repair,
# about five minutes on a slice. Its buffers are not kept, because the port cells move
# after placement and the buffers would stay on the old route.
global_placement -timing_driven -timing_driven_net_reweight_overflow {30} \
  -keep_resize_below_overflow 0 -density $place_density -pad_left 1 -pad_right 1
estimate_parasitics -placement
write_stage 3_1_global
elapsed "global placement"

foreach {box members} $holds {
  lassign $box x1 y1 x2 y2
  foreach inst $members {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set x [expr {min(max($x, $x1), $x2 - [$master getWidth])}]
    set y [expr {min(max($y, $y1), $y2 - [$master getHeight])}]
    $inst setLocation $x $y
  }
}

# Output buffers go to their pins where the port registers now stand. A port register
# that also feeds the logic stays put, and so does its buffer.
set held [dict create]
foreach {box members} $holds {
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

# ELECTRICAL REPAIR AND LEGALIZATION
repair_design
elapsed "electrical repair"

# Over a hardened partition there are no rows, yet repair buffers land on the routes of
# long nets across it. They may move up to 60 um, more than half a partition across.
if {[llength $black_boxes] > 0} {
  detailed_placement -max_displacement {60 60}
} else {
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
