# Route-guide length of each net inside one box of the top, by layer, with the net's driver,
# for reading which nets fill a strip that scripts/guide_demand.tcl shows as full. It reads
# GRT_DB, takes the box from BOX ("x1 y1 x2 y2" in um) and writes one line a net to OUT:
# net, driver instance and master (or the port), pin count, then M2 to M7 in um along each
# layer's direction. This is a probe for reading, not a check.
# Usage: GRT_DB=... BOX="0 0 11.66 357.48" OUT=west.tsv openroad -no_init -exit scripts/guide_nets.tcl
foreach name {GRT_DB BOX OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "guide_nets: $name is not set"
    exit 1
  }
}
if {![file exists $::env(GRT_DB)]} {
  puts stderr "guide_nets: no database $::env(GRT_DB)"
  exit 1
}
if {[llength $::env(BOX)] != 4} {
  puts stderr "guide_nets: BOX needs four numbers, got '$::env(BOX)'"
  exit 1
}
read_db $::env(GRT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $::env(BOX) {expr {round($value * $dbu)}}] box_x1 box_y1 box_x2 box_y2
set layers {M2 M3 M4 M5 M6 M7}
set upright {M3 M5 M7}

set out [open $::env(OUT) w]
set written 0
foreach net [$block getNets] {
  set length [dict create {*}[concat {*}[lmap layer $layers {list $layer 0.0}]]]
  set inside 0
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {![dict exists $length $layer]} {
      continue
    }
    set box [$guide getBox]
    set x1 [expr {max([$box xMin], $box_x1)}]
    set x2 [expr {min([$box xMax], $box_x2)}]
    set y1 [expr {max([$box yMin], $box_y1)}]
    set y2 [expr {min([$box yMax], $box_y2)}]
    if {$x1 >= $x2 || $y1 >= $y2} {
      continue
    }
    set run [expr {($layer in $upright ? $y2 - $y1 : $x2 - $x1) / double($dbu)}]
    dict set length $layer [expr {[dict get $length $layer] + $run}]
    set inside 1
  }
  if {!$inside} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]"
      break
    }
  }
  if {$driver eq ""} {
    foreach bterm [$net getBTerms] {
      set driver "port [$bterm getName]"
    }
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  puts $out [join [concat [list [$net getName] $driver $pins] \
    [lmap layer $layers {format %.2f [dict get $length $layer]}]] "\t"]
  incr written
}
close $out
puts "guide_nets: $written nets with guides in the box, written to $::env(OUT)"
