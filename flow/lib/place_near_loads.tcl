# REGISTERS AMONG THEIR LOADS
# A flop between one driver and many loads costs the same wire anywhere on the line between
# them, so global placement leaves it beside its driver. Each flop that the level names in
# place_near_loads goes to the centre of its loads, the flops, clock gates and memories that it
# reaches through logic other than the named flops, and detailed placement then legalizes it
# there.
proc load_pins {inst} {
  set pins {}
  set seen [dict create [$inst getName] 1]
  set cells [list $inst]
  for {set depth 0} {$depth < 16 && [llength $cells] > 0} {incr depth} {
    set next {}
    foreach cell $cells {
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
          continue
        }
        foreach sink [$net getITerms] {
          set load [$sink getInst]
          if {![$sink isInputSignal] || [dict exists $seen [$load getName]]} {
            continue
          }
          set master [$load getMaster]
          if {[$master isBlock] || [regexp {^(DFF|ICG)} [$master getName]]} {
            lappend pins $sink
          } else {
            dict set seen [$load getName] 1
            lappend next $load
          }
        }
      }
    }
    set cells $next
  }
  return $pins
}

# The gates behind a flop would stay beside the old place and only lengthen its wire, so the
# buffers, inverters and first two logic gates that it drives go to the centre of their own
# loads as well. A gate whose loads include one of the named flops belongs to the decode that
# feeds them, and stays.
proc fanout_cells {inst named} {
  set cells {}
  set seen [dict create [$inst getName] 1]
  set front [list [list $inst 0]]
  while {[llength $front] > 0} {
    set next {}
    foreach entry $front {
      lassign $entry cell level
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
          continue
        }
        foreach sink [$net getITerms] {
          set load [$sink getInst]
          set name [$load getName]
          set master [$load getMaster]
          if {![$sink isInputSignal] || [dict exists $seen $name] || [$master isBlock]
              || [regexp {^(DFF|ICG)} [$master getName]]} {
            continue
          }
          dict set seen $name 1
          set decode 0
          foreach pin [load_pins $load] {
            if {[dict exists $named [[$pin getInst] getName]]} {
              set decode 1
              break
            }
          }
          if {$decode} {
            continue
          }
          set load_level $level
          if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
            incr load_level
          }
          lappend cells $load
          if {$load_level < 2} {
            lappend next [list $load $load_level]
          }
        }
      }
    }
    set front $next
  }
  return $cells
}

proc move_to_loads {inst pins} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    if {!$found} {
      set box [[$pin getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set master [$inst getMaster]
  set x [expr {round($sum_x / [llength $pins] - [$master getWidth] / 2.0)}]
  set y [expr {round($sum_y / [llength $pins] - [$master getHeight] / 2.0)}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  lassign [$inst getLocation] from_x from_y
  $inst setLocation $x $y
  return [expr {abs($x - $from_x) + abs($y - $from_y)}]
}

# A name with * stands for every instance that matches it, so that the copies of one array
# are named once.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set flops {}
foreach pattern $place_near_loads {
  if {[string first * $pattern] < 0} {
    set inst [$block findInst $pattern]
    if {$inst eq "NULL"} {
      utl::error FLW 60 "place_near_loads names $pattern, which the netlist does not hold"
    }
    lappend flops $inst
    continue
  }
  set found 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend flops $inst
      incr found
    }
  }
  if {$found == 0} {
    utl::error FLW 63 "place_near_loads names $pattern, which matches no instance"
  }
}
set named [dict create]
foreach inst $flops {
  dict set named [$inst getName] 1
}

set file [open $out/reports/place_near_loads.txt w]
puts $file "# flop, loads, from x y um, to x y um, cells moved behind it, their mean move um"
foreach inst $flops {
  set name [$inst getName]
  set pins {}
  foreach pin [load_pins $inst] {
    if {![dict exists $named [[$pin getInst] getName]]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    utl::error FLW 61 "$name reaches no flop, clock gate or memory"
  }
  set cells [fanout_cells $inst $named]

  lassign [$inst getLocation] from_x from_y
  move_to_loads $inst $pins
  lassign [$inst getLocation] to_x to_y
  set moved 0.0
  foreach cell $cells {
    set cell_pins [load_pins $cell]
    if {[llength $cell_pins] > 0} {
      set moved [expr {$moved + [move_to_loads $cell $cell_pins]}]
    }
  }
  puts $file [format "%-36s %5d %7.2f %6.2f %7.2f %6.2f %4d %6.1f" $name [llength $pins] \
    [expr {$from_x / double($dbu)}] [expr {$from_y / double($dbu)}] \
    [expr {$to_x / double($dbu)}] [expr {$to_y / double($dbu)}] [llength $cells] \
    [expr {$moved / max(1, [llength $cells]) / $dbu}]]
}
close $file
utl::info FLW 62 "[llength $flops] flops moved to the centre of their loads"
