# Usage: BUMPS_DB=build/rpe_top/2_floorplan.odb BUMPS_OUT=FILE openroad -no_init -exit flow/rpe_top/bumps.tcl

# BUMP GRID
# Each rail has a bump every 50 um both ways, and the VSS grid is offset by half a pitch
# from the VDD grid. A bump sits over every fourth M9 strap of its net. The sign-off drop
# is read from feed points on the M9 straps under each 16 um pad, four along each strap.
set bump_pitch 50.0
set pad_half 8.0
set along {-6.0 -2.0 2.0 6.0}

read_db $::env(BUMPS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {[$die yMax] / double($dbu)}]

proc straps {net_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set found {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend found [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}] \
        [expr {[$wire yMin] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
    }
  }
  return [lsort -real -index 0 -unique $found]
}

set lines {}
foreach {net first_strap first_row} {VDD 1 25.0 VSS 3 50.0} {
  set net_straps [straps $net]
  if {[llength $net_straps] == 0} {
    error "$net has no M9 straps"
  }
  set points {}
  for {set index $first_strap} {$index < [llength $net_straps]} {incr index 4} {
    set bump_x [lindex $net_straps $index 0]
    for {set bump_y $first_row} {$bump_y + $pad_half < $die_height} {set bump_y [expr {$bump_y + $bump_pitch}]} {
      foreach strap $net_straps {
        lassign $strap x low high
        if {abs($x - $bump_x) > $pad_half} {
          continue
        }
        foreach offset $along {
          set y [expr {$bump_y + $offset}]
          if {$y > $low && $y < $high} {
            lappend points [format {["M9", %.3f, %.3f]} $x $y]
          }
        }
      }
    }
  }
  lappend lines "sources.$net = \[\n  [join $points ",\n  "]\n\]"
  utl::info FLW 80 "$net: [llength $points] feed points"
}
set handle [open $::env(BUMPS_OUT) w]
puts $handle [join $lines \n]
close $handle
