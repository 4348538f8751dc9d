source flow/lib/common.tcl

read_db $::env(CHECK_DB)
read_timing_views SS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# CONSTRAINTS
if {[catch {load_timing $::env(SDC)} message]} {
  lappend failures "constraints: $message"
}

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set log [utl::teeStringEnd]
foreach line [split $log \n] {
  if {[regexp {^Warning: (.*)$} $line -> text]} {
    lappend failures "timing setup: $text"
  }
}

# MACROS
# Each macro is fixed, inside the core, on the manufacturing grid, on the site grid in x
# and on the M4 tracks in y (its pins are on M4), and overlaps no other macro.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  # A mirrored macro's origin lies on its far edge, so the grids are checked at the lower-left
  # corner, where place_macro puts every macro.
  set x [$box xMin]
  set y [$box yMin]
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {$x % round(0.054 * $dbu) || $y % round(0.048 * $dbu)} {
    lappend failures [format "macro %s at (%.3f, %.3f) is off the site grid or the M4 tracks" \
      $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] < 0} {
      continue
    }
    set box2 [$other getBBox]
    if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] &&
        [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

utl::teeStringBegin
set status [catch {check_placement -verbose} message]
set log [utl::teeStringEnd]
if {$status} {
  lappend failures "placement: $message"
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    lappend failures "no $net net"
  } elseif {[catch {check_power_grid -net $net} message]} {
    lappend failures "power grid $net: $message"
  }
}

# VERDICT
set file [open $out/reports/checks.txt w]
foreach failure $failures {
  puts $file $failure
}
close $file
if {[llength $failures] > 0} {
  foreach failure [lrange $failures 0 40] {
    puts "FAIL $failure"
  }
  utl::error FLW 60 "[llength $failures] flow checks failed on $::env(CHECK_DB)"
}
utl::info FLW 61 "flow checks passed on $::env(CHECK_DB)"
