source scripts/flat_session.tcl
load_flat_design
set excerpt $out/clock_tree_${mode}_$corner.excerpt
set slew_table $out/clock_slew_${mode}_$corner.tsv

proc ps {value} {
  return [format %.1f $value]
}

proc level_of {name} {
  if {[regexp {^(u_slice\d|u_region_table)/} $name -> instance]} {
    return $instance
  }
  return rpe_top
}

# CLOCK SINKS
# Register and memory clock pins are the sinks. A clock gate latches its enable on its clock
# pin, yet it is a node of the tree, so it is left out.
set memory_cells {}
foreach cell [get_cells -quiet -hierarchical -filter "is_memory == 1" *] {
  dict set memory_cells [get_full_name $cell] 1
}
set gate_cells {}
foreach cell [get_cells -quiet -hierarchical -filter "is_clock_gate == 1" *] {
  dict set gate_cells [get_full_name $cell] 1
}

set arrivals {}
set unreached {}
foreach pin [get_pins -quiet -hierarchical -filter "is_register_clock == 1" *] {
  set name [get_full_name $pin]
  set instance [file dirname $name]
  if {[dict exists $gate_cells $instance]} {
    continue
  }
  set kind [expr {[dict exists $memory_cells $instance] ? "memories" : "registers"}]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || abs($late) > 1e20} {
    lappend unreached $name
    continue
  }
  dict lappend arrivals "[level_of $name] $kind" [list $late $early $name]
}

if {![dict size $arrivals]} {
  cannot_run "no register or memory clock pin is reached by a clock"
}

# INSERTION DELAY BY LEVEL
set everything {}
foreach group [lsort [dict keys $arrivals]] {
  set sinks [dict get $arrivals $group]
  lappend everything {*}$sinks
  set lates [lmap sink $sinks {lindex $sink 0}]
  set earliest [tcl::mathfunc::min {*}[lmap sink $sinks {lindex $sink 1}]]
  set mean [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]
  info_line "insertion, $group" [format "%d pins, late %s to %s ps, mean %s ps, earliest early %s ps" \
    [llength $sinks] [ps [tcl::mathfunc::min {*}$lates]] [ps [tcl::mathfunc::max {*}$lates]] [ps $mean] [ps $earliest]]
}

# SKEW ACROSS THE HIERARCHY
foreach {label kinds} {"skew, registers" {registers} "skew, registers and memories" {registers memories}} {
  set sinks {}
  dict for {group members} $arrivals {
    if {[lindex $group 1] in $kinds} {
      lappend sinks {*}$members
    }
  }
  if {![llength $sinks]} {
    result 0 $label "no sink"
    continue
  }
  set sorted [lsort -real -index 0 $sinks]
  lassign [lindex $sorted 0] first_late - first_name
  lassign [lindex $sorted end] last_late - last_name
  info_line $label [format "%s ps between %s (%s ps) and %s (%s ps)" \
    [ps [expr {$last_late - $first_late}]] $first_name [ps $first_late] $last_name [ps $last_late]]
}
result [expr {![llength $unreached]}] "clock reaches every sink" \
  [expr {[llength $unreached] ? "[llength $unreached] not reached, e.g. [lindex $unreached 0]" : "[llength $everything] sinks"}]

# CLOCK-PATH SLEW
# Every pin of the clock network, from the port's buffer to the sinks, is listed in the slew
# table, and judged against the smallest clock-path limit of the SDC.
set slews {}
foreach pin [get_pins -quiet -hierarchical *] {
  if {[sta::is_clock $pin]} {
    lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
  }
}
set slews [lsort -real -decreasing -index 0 $slews]
set handle [open $slew_table w]
puts $handle "slew_ps\tpin"
foreach entry $slews {
  puts $handle "[ps [lindex $entry 0]]\t[lindex $entry 1]"
}
close $handle

if {![llength $slews]} {
  result 0 "clock-path slew" "no pin of a clock network found"
} elseif {![llength $clock_path_slew_limits]} {
  lassign [lindex $slews 0] worst pin
  info_line "clock-path slew" "worst [ps $worst] ps at $pin over [llength $slews] pins; the SDC sets no clock-path limit"
} else {
  set limit [tcl::mathfunc::min {*}[lmap entry $clock_path_slew_limits {lindex $entry 1}]]
  set over [lmap entry $slews {expr {[lindex $entry 0] > $limit ? $entry : [continue]}}]
  lassign [lindex $slews 0] worst pin
  set figure "worst [ps $worst] ps at $pin, [llength $over] of [llength $slews] pins over"
  result [expr {![llength $over]}] "clock-path slew at most [ps $limit] ps" $figure
}

# EXCERPT
set handle [open $excerpt w]
puts $handle [join $lines \n]
puts $handle "\nslowest clock-network pins, $mode mode at $corner (every pin in [file tail $slew_table])"
foreach entry [lrange $slews 0 9] {
  puts $handle "  [ps [lindex $entry 0]] ps  [lindex $entry 1]"
}
close $handle

finish
