# Route-guide demand against track supply on the top's global routes, for reading where they
# overflow: CUGR writes no congestion report. It reads a database with route guides
# (GRT_DB, such as build/rpe_top/5_1_grt.odb) and prints three tables:
#  - each strip and channel that the floorplan stored ("strips" property): guide length on
#    each layer over the tracks that the strip holds in that layer's direction;
#  - guide length on each layer over the partitions, where M2 to M6 are blocked (the edge
#    micron, where pins are reached, left out);
#  - the hottest bins of BIN_UM (default 5.4 um) outside the partitions, by the same ratio,
#    counting on M2 to M6 only the part of a bin that no partition covers.
# M7 counts over the partitions too, since their abstracts block only M1 to M6.
# A guide counts one track along its length in its layer's direction. Adjustments are not
# applied, so 100% is every track of the layer. This is a probe for reading, not a check.
# Usage: GRT_DB=... [BIN_UM=5.4] openroad -no_init -exit scripts/guide_demand.tcl
if {![info exists ::env(GRT_DB)] || ![file exists $::env(GRT_DB)]} {
  puts stderr "guide_demand: GRT_DB names no database"
  exit 1
}
read_db $::env(GRT_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set strips_property [odb::dbStringProperty_find $block strips]
if {$strips_property eq "NULL"} {
  puts stderr "guide_demand: the database has no strips property (a top floorplan writes it)"
  exit 1
}
set strips [$strips_property getValue]
set bin [expr {round(([info exists ::env(BIN_UM)] ? $::env(BIN_UM) : 5.4) * $dbu)}]
set layers {M2 M3 M4 M5 M6 M7}
# The partitions' abstracts block M1 to M6; M7 crosses them.
set blocked_layers {M2 M3 M4 M5 M6}
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend partitions [list [regsub {[0-9]+$} [$inst getName] {}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc overlap {a1 a2 b1 b2} {
  expr {min($a2, $b2) - max($a1, $b1)}
}

array set strip_demand {}
array set over_demand {}
array set bin_demand {}
set guides 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set name [[$guide getLayer] getName]
    if {$name ni $layers} {
      continue
    }
    incr guides
    set box [$guide getBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    set horizontal [expr {[[$guide getLayer] getDirection] eq "HORIZONTAL"}]
    foreach {strip sbox} $strips {
      lassign [lmap v $sbox {expr {round($v * $dbu)}}] sx1 sy1 sx2 sy2
      set ox [overlap $x1 $x2 $sx1 $sx2]
      set oy [overlap $y1 $y2 $sy1 $sy2]
      if {$ox > 0 && $oy > 0} {
        set key $strip,$name
        set length [expr {$horizontal ? $ox : $oy}]
        set strip_demand($key) [expr {[info exists strip_demand($key)] ? $strip_demand($key) + $length : $length}]
      }
    }
    foreach partition $partitions {
      lassign $partition kind px1 py1 px2 py2
      set ox [overlap $x1 $x2 [expr {$px1 + $dbu}] [expr {$px2 - $dbu}]]
      set oy [overlap $y1 $y2 [expr {$py1 + $dbu}] [expr {$py2 - $dbu}]]
      if {$ox > 0 && $oy > 0} {
        set key $kind,$name
        set length [expr {$horizontal ? $ox : $oy}]
        set over_demand($key) [expr {[info exists over_demand($key)] ? $over_demand($key) + $length : $length}]
      }
    }
    # Across its direction a guide is one gcell wide and counts in the bin of its centre
    # line; along it, its length is shared among the bins it crosses.
    if {$horizontal} {
      set j [expr {($y1 + $y2) / 2 / $bin}]
      for {set i [expr {$x1 / $bin}]} {$i <= ($x2 - 1) / $bin} {incr i} {
        set length [overlap $x1 $x2 [expr {$i * $bin}] [expr {($i + 1) * $bin}]]
        if {$length > 0} {
          set key $name,$i,$j
          set bin_demand($key) [expr {[info exists bin_demand($key)] ? $bin_demand($key) + $length : $length}]
        }
      }
    } else {
      set i [expr {($x1 + $x2) / 2 / $bin}]
      for {set j [expr {$y1 / $bin}]} {$j <= ($y2 - 1) / $bin} {incr j} {
        set length [overlap $y1 $y2 [expr {$j * $bin}] [expr {($j + 1) * $bin}]]
        if {$length > 0} {
          set key $name,$i,$j
          set bin_demand($key) [expr {[info exists bin_demand($key)] ? $bin_demand($key) + $length : $length}]
        }
      }
    }
  }
}
if {$guides == 0} {
  puts stderr "guide_demand: the database holds no route guides"
  exit 1
}
puts "guides on M2 to M7: $guides"

puts "\nguide demand over tracks, by strip (%)"
puts [format "%-16s%s" strip [join [lmap l $layers {format %8s $l}] ""]]
foreach {strip sbox} $strips {
  lassign $sbox sx1 sy1 sx2 sy2
  set line [format "%-16s" $strip]
  foreach name $layers {
    set layer [$tech findLayer $name]
    set pitch [expr {[$layer getPitch] / double($dbu)}]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set supply [expr {($sy2 - $sy1) / $pitch * ($sx2 - $sx1)}]
    } else {
      set supply [expr {($sx2 - $sx1) / $pitch * ($sy2 - $sy1)}]
    }
    set demand [expr {[info exists strip_demand($strip,$name)] ? $strip_demand($strip,$name) / double($dbu) : 0.0}]
    append line [format "%8.0f" [expr {100.0 * $demand / $supply}]]
  }
  puts $line
}

puts "\nguide length over the partitions (um)"
foreach key [lsort [array names over_demand]] {
  lassign [split $key ,] kind name
  puts [format "  %-18s %-3s %10.0f" $kind $name [expr {$over_demand($key) / double($dbu)}]]
}

set die [$block getDieArea]
set rows {}
foreach key [array names bin_demand] {
  lassign [split $key ,] name i j
  set layer [$tech findLayer $name]
  set bx1 [expr {$i * $bin}]
  set by1 [expr {$j * $bin}]
  set bx2 [expr {min(($i + 1) * $bin, [$die xMax])}]
  set by2 [expr {min(($j + 1) * $bin, [$die yMax])}]
  set free [expr {double($bx2 - $bx1) * ($by2 - $by1)}]
  foreach partition [expr {$name in $blocked_layers ? $partitions : {}}] {
    lassign $partition kind px1 py1 px2 py2
    set ox [overlap $bx1 $bx2 $px1 $px2]
    set oy [overlap $by1 $by2 $py1 $py2]
    if {$ox > 0 && $oy > 0} {
      set free [expr {$free - double($ox) * $oy}]
    }
  }
  # Bins with less than a tenth of their area free are the partitions' edges.
  if {$free < 0.1 * $bin * $bin} {
    continue
  }
  set supply [expr {$free / [$layer getPitch]}]
  lappend rows [list [expr {$bin_demand($key) / $supply}] $name \
    [expr {$bx1 / double($dbu)}] [expr {$by1 / double($dbu)}] \
    [expr {$bin_demand($key) / double($dbu)}] [expr {$supply / double($dbu)}]]
}
set rows [lsort -real -decreasing -index 0 $rows]
puts "\nbins outside the partitions over 100%, by layer"
foreach name $layers {
  set count 0
  foreach row $rows {
    if {[lindex $row 1] eq $name && [lindex $row 0] > 1.0} {
      incr count
    }
  }
  puts [format "  %-3s %6d" $name $count]
}
puts "\nhottest 25 bins: demand/supply, layer, x and y of the bin (um), demand and supply (um)"
foreach row [lrange $rows 0 24] {
  puts [format "  %5.2f %-3s %7.1f %7.1f %7.0f %7.0f" {*}$row]
}
