source flow/lib/common.tcl

set input [expr {[info exists ::env(SCAN_INPUT)] ? $::env(SCAN_INPUT) : "$out/3_place.odb"}]
set output [expr {[info exists ::env(SCAN_OUTPUT)] ? $::env(SCAN_OUTPUT) : "$out/3_2_scan.odb"}]
set report [expr {[info exists ::env(SCAN_REPORT)] ? $::env(SCAN_REPORT) : "$out/reports/scan_chains.txt"}]
set chain_count 16

read_db $input
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NETLIST HELPERS
proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_scan_flop {inst} {
  return [string match SDFH* [master_of $inst]]
}

# Buffers and inverters are the only cells a scan path may pass through outside the flops,
# the lockup latches and the partitions. Returns the inversion of the cell or -1.
proc pass_through {inst} {
  set name [master_of $inst]
  if {[regexp {^(BUF|HB)} $name]} {
    return 0
  }
  if {[regexp {^INV} $name]} {
    return 1
  }
  return -1
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc port_location {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [$bterm getBBox]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    set box [[ord::get_db_block] getDieArea]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 90 "$::design has no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc move_pin {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# CHAIN TRACE
# A chain is followed from a net through the database as it stands. Buffers, inverters and
# lockup latches are passed, and a partition contributes its own chain from its report.
proc partition_chains {name} {
  set file [file join [file dirname $::out] $name reports scan_chains.txt]
  set chains [dict create]
  if {![file exists $file]} {
    return $chains
  }
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^chain\s+(\d+)\s+(\d+)\s+(\d+)} $line -> k length parity]} {
      dict set chains $k [list $length $parity]
    }
  }
  close $handle
  return $chains
}

proc scan_targets {net k} {
  set targets {}
  set pending [list [list $net 0]]
  set seen [dict create]
  for {set index 0} {$index < [llength $pending]} {incr index} {
    lassign [lindex $pending $index] net inversion
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$k\]"} {
        lappend targets [list port $bterm $inversion]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $inst] && $pin eq "SI"} {
        lappend targets [list flop $iterm $inversion]
      } elseif {[string match DLL* [master_of $inst]] && $pin eq "D"} {
        lappend targets [list lockup $iterm $inversion]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend targets [list partition $iterm $inversion]
      } elseif {[set cell_inversion [pass_through $inst]] >= 0} {
        lappend pending [list [[output_iterm $inst] getNet] [expr {$inversion ^ $cell_inversion}]]
      }
    }
  }
  return $targets
}

# Returns length, parity, unknown partitions, estimated wire, the level's own flops in order
# and the segments passed.
proc trace_chain {k net} {
  set length 0
  set parity 0
  set unknown 0
  set wire 0.0
  set flops {}
  set path {}
  set point [port_location "scan_in\[$k\]"]
  while {1} {
    set targets [scan_targets $net $k]
    if {[llength $targets] != 1} {
      set names {}
      foreach target $targets {
        lappend names [[[lindex $target 1] getInst] getName]
      }
      utl::error FLW 94 "chain $k: [llength $targets] scan loads on net [$net getName] after\
        $length flops: $names"
    }
    lassign [lindex $targets 0] kind term inversion
    set parity [expr {$parity ^ $inversion}]
    if {$kind eq "port"} {
      if {$point ne ""} {
        set wire [expr {$wire + [distance $point [port_location "scan_out\[$k\]"]]}]
      }
      break
    }
    set inst [$term getInst]
    if {$kind ne "flop" && [string match *first_stage* [lindex $flops end]]} {
      utl::error FLW 96 "chain $k leaves the level at synchronizer stage [lindex $flops end]"
    }
    switch $kind {
      flop {
        if {$point ne ""} {
          set wire [expr {$wire + [distance $point [location $inst]]}]
        }
        set point [location $inst]
        lappend flops [$inst getName]
        incr length
        set parity [expr {$parity ^ 1}]
        set net [[$inst findITerm QN] getNet]
        if {[lindex $path end] ne "own"} {
          lappend path own
        }
      }
      lockup {
        if {$point ne ""} {
          set wire [expr {$wire + [distance $point [location $inst]]}]
        }
        set point [location $inst]
        lappend path lockup
        set net [[$inst findITerm Q] getNet]
      }
      partition {
        set point ""
        regexp {\[(\d+)\]} [[$term getMTerm] getName] -> index
        set inner [partition_chains [master_of $inst]]
        if {[dict exists $inner $index]} {
          lassign [dict get $inner $index] inner_length inner_parity
          incr length $inner_length
          set parity [expr {$parity ^ $inner_parity}]
          lappend path "[$inst getName]:$inner_length"
        } else {
          incr unknown
          lappend path "[$inst getName]:unknown"
        }
        set net [[$inst findITerm "scan_out\[$index\]"] getNet]
      }
    }
  }
  if {[string match *first_stage* [lindex $flops end]]} {
    utl::error FLW 96 "chain $k ends on synchronizer stage [lindex $flops end]"
  }
  return [list $length $parity $unknown [expr {$wire / [[ord::get_db_block] getDbUnitsPerMicron]}] \
    $flops $path]
}

# SCAN FLOPS AND SYNCHRONIZERS
set flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    lappend flops $inst
  }
}
if {[llength $flops] < $chain_count} {
  utl::error FLW 91 "$design has [llength $flops] scan flops, fewer than $chain_count chains"
}
# Every scan input must still be tied, as the scan swap left it.
set tied [dict create]
foreach flop $flops {
  set net [[$flop findITerm SI] getNet]
  if {$net eq "NULL" || [dict exists $tied [$net getName]]} {
    continue
  }
  set driver [net_driver $net]
  if {$driver ne "NULL" && ![string match TIE* [master_of [$driver getInst]]]} {
    utl::error FLW 103 "[$flop getName] has its scan input on [$net getName]; $input is stitched already"
  }
  dict set tied [$net getName] 1
}

set plain_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|SDFL)} [master_of $inst]]} {
    incr plain_flops
  }
}

# A synchronizer's first stage is followed on its chain by its own second stage, so that
# its output reaches no other register and no chain ends on it.
set second_stage [dict create]
foreach flop $flops {
  if {![string match *first_stage* [$flop getName]]} {
    continue
  }
  set nets [list [[$flop findITerm QN] getNet]]
  set found NULL
  for {set index 0} {$index < [llength $nets] && $found eq "NULL"} {incr index} {
    set net [lindex $nets $index]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
        set found $inst
        break
      }
      if {[$iterm isInputSignal] && [pass_through $inst] >= 0} {
        lappend nets [[output_iterm $inst] getNet]
      }
    }
  }
  if {$found eq "NULL"} {
    utl::error FLW 92 "no second stage found after [$flop getName]"
  }
  dict set second_stage $flop $found
}
set followers [dict values $second_stage]
set pool {}
foreach flop $flops {
  if {$flop ni $followers} {
    lappend pool $flop
  }
}

# PIN EDGE
# The chains run away from the edge that holds the scan pins and back, so every chain
# starts and ends near its pins.
set die [$block getDieArea]
set pin_x 0.0
set pin_y 0.0
for {set k 0} {$k < $chain_count} {incr k} {
  foreach port [list "scan_in\[$k\]" "scan_out\[$k\]"] {
    lassign [port_location $port] x y
    set pin_x [expr {$pin_x + $x / (2.0 * $chain_count)}]
    set pin_y [expr {$pin_y + $y / (2.0 * $chain_count)}]
  }
}
set edges [list \
  west [expr {$pin_x - [$die xMin]}] east [expr {[$die xMax] - $pin_x}] \
  south [expr {$pin_y - [$die yMin]}] north [expr {[$die yMax] - $pin_y}]]
set pin_edge [lindex [lsort -real -stride 2 -index 1 $edges] 0]

proc along {point} {
  lassign $point x y
  set die [[ord::get_db_block] getDieArea]
  switch $::pin_edge {
    west { return [expr {$x - [$die xMin]}] }
    east { return [expr {[$die xMax] - $x}] }
    south { return [expr {$y - [$die yMin]}] }
    north { return [expr {[$die yMax] - $y}] }
  }
}

proc across {point} {
  return [lindex $point [expr {$::pin_edge in {west east} ? 1 : 0}]]
}

# CHAIN LENGTHS
# At the top, scan_in already runs through the lockup latches and the partitions to
# scan_out. Each chain's own segment is sized so that the whole chains differ by at most
# one flop.
set own_total [llength $flops]
set downstream {}
for {set k 0} {$k < $chain_count} {incr k} {
  set in_net [port_net "scan_in\[$k\]"]
  if {[llength [$in_net getITerms]] == 0} {
    lappend downstream [list $k 0]
    continue
  }
  lassign [trace_chain $k $in_net] length parity unknown
  if {$unknown > 0} {
    utl::error FLW 100 "chain $k passes a partition without a chain report"
  }
  lappend downstream [list $k $length]
}
set total $own_total
foreach entry $downstream {
  incr total [lindex $entry 1]
}
set own_length [dict create]
set assigned 0
foreach entry $downstream {
  lassign $entry k length
  set share [expr {max(1, $total / $chain_count - $length)}]
  dict set own_length $k $share
  incr assigned $share
}
foreach entry [lsort -integer -index 1 $downstream] {
  if {$assigned >= $own_total} {
    break
  }
  dict incr own_length [lindex $entry 0]
  incr assigned
}
if {$assigned != $own_total} {
  utl::error FLW 101 "the partitions' chains differ too much to balance with $own_total own flops"
}

# STRIPS AND LANES
# Each chain takes a strip of its share of the flops, cut across the pin edge. Within a
# strip the flops are visited in an even number of lanes, alternately away from the pins
# and back, each lane about two flop pitches wide.
set records {}
foreach flop $pool {
  set point [location $flop]
  lappend records [list $flop [along $point] [across $point]]
}
set records [lsort -real -index 2 $records]

set chain_order {}
for {set k 0} {$k < $chain_count} {incr k} {
  lappend chain_order [list $k [across [port_location "scan_in\[$k\]"]]]
}
set chain_order [lsort -real -index 1 $chain_order]

# A flop's clock group is the net on its clock pin before the tree: a clock gate's output
# or the clock itself.
proc clock_group {flop} {
  set net [[$flop findITerm CLK] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 104 "[$flop getName] has no clock net"
  }
  return [$net getName]
}

if {![info exists scan_group_window]} {
  set scan_group_window 20.0
}
if {[info exists ::env(SCAN_GROUP_WINDOW)]} {
  set scan_group_window $::env(SCAN_GROUP_WINDOW)
}
set group_changes_plain 0
set group_changes 0
set chains [dict create]
set next 0
for {set strip 0} {$strip < $chain_count} {incr strip} {
  lassign [lindex $chain_order $strip] k pin_across
  set members {}
  set size 0
  while {$next < [llength $records] &&
      ($size < [dict get $own_length $k] || $strip == $chain_count - 1)} {
    set record [lindex $records $next]
    lappend members $record
    incr size [expr {[dict exists $second_stage [lindex $record 0]] ? 2 : 1}]
    incr next
  }
  if {[llength $members] == 0} {
    utl::error FLW 102 "chain $k gets no flops"
  }
  set low [lindex $members 0 2]
  set high [lindex $members end 2]
  set near [lindex [lsort -real -index 1 $members] 0 1]
  set far [lindex [lsort -real -index 1 $members] end 1]
  set width [expr {max($high - $low, 1.0)}]
  set pitch [expr {sqrt($width * max($far - $near, 1.0) / [llength $members])}]
  set lanes [expr {max(2, 2 * round($width / (4.0 * $pitch)))}]

  set lane_of [dict create]
  foreach record $members {
    set lane [expr {min($lanes - 1, int(([lindex $record 2] - $low) / $width * $lanes))}]
    dict lappend lane_of $lane [list {*}$record $lane]
  }
  set lane_members {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    lappend lane_members [expr {[dict exists $lane_of $lane] ? [dict get $lane_of $lane] : {}}]
  }
  if {abs($pin_across - $low) > abs($pin_across - $high)} {
    set lane_members [lreverse $lane_members]
  }

  set visits {}
  set outward 1
  foreach lane $lane_members {
    set sorted [lsort -real -index 1 $lane]
    if {!$outward} {
      set sorted [lreverse $sorted]
    }
    lappend visits {*}$sorted
    set outward [expr {!$outward}]
  }

  # Within each window of a lane the flops of one clock group follow one another, and the
  # group that ended the last window comes first. A link between two gates' branches of the
  # tree needed a hold buffer in the shift mode wherever the branches' arrivals differed
  # (run r12d), and windows keep the chain's wire near that of the location order.
  set ranked {}
  set previous_group ""
  set last_group ""
  set window_start ""
  set window {}
  lappend visits {}
  foreach record $visits {
    if {$record ne ""} {
      set group [clock_group [lindex $record 0]]
      if {$previous_group ne "" && $group ne $previous_group} {
        incr group_changes_plain
      }
      set previous_group $group
    }
    if {$record eq "" || ($window_start ne "" &&
        abs([lindex $record 1] - $window_start) > $scan_group_window * $dbu) ||
        ([llength $window] > 0 && [lindex $record 3] != [lindex $window 0 3])} {
      set rank [dict create]
      if {$last_group ne ""} {
        dict set rank $last_group 0
      }
      set entries {}
      foreach member $window {
        set member_group [lindex $member 4]
        if {![dict exists $rank $member_group]} {
          dict set rank $member_group [dict size $rank]
        }
        lappend entries [list [lindex $member 0] [dict get $rank $member_group] $member_group]
      }
      set entries [lsort -integer -index 1 $entries]
      if {[llength $entries] > 0} {
        set last_group [lindex $entries end 2]
      }
      lappend ranked {*}$entries
      set window {}
      set window_start ""
    }
    if {$record eq ""} {
      break
    }
    if {$window_start eq ""} {
      set window_start [lindex $record 1]
    }
    lappend window [list {*}$record $group]
  }

  set order {}
  set previous_group ""
  foreach entry $ranked {
    lassign $entry flop rank group
    if {$previous_group ne "" && $group ne $previous_group} {
      incr group_changes
    }
    set previous_group $group
    lappend order $flop
    if {[dict exists $second_stage $flop]} {
      lappend order [dict get $second_stage $flop]
    }
  }
  dict set chains $k $order
}

# STITCHING
# A partition's scan_out is tied low by the RTL, through the port buffer. At the top, the
# RTL chain already runs from scan_in through the partitions to a lockup latch that drives
# scan_out, and the top's own segment goes between that latch and scan_out, so every latch
# keeps the input that the RTL gives it. chain_tail returns the load on the latch's side of
# the output path and the latch's net, or nothing where scan_out has no latch behind it.
proc chain_tail {k} {
  set load [[ord::get_db_block] findBTerm "scan_out\[$k\]"]
  set net [port_net "scan_out\[$k\]"]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[string match DLL* [master_of $inst]]} {
      return [list $load $net]
    }
    if {[pass_through $inst] < 0} {
      return {}
    }
    set load [input_iterm $inst]
    set net [$load getNet]
    if {$net eq "NULL"} {
      return {}
    }
  }
}

dict for {k order} $chains {
  set tail [chain_tail $k]
  if {[llength $tail] > 0} {
    lassign $tail load previous
    set index 0
    foreach flop $order {
      move_pin [$flop findITerm SI] $previous
      set previous [output_net [$flop findITerm QN] scan_chain_${k}_$index]
      incr index
    }
    if {[string match *BTerm* $load]} {
      $load disconnect
      $load connect $previous
    } else {
      move_pin $load $previous
    }
    continue
  }

  set in_net [port_net "scan_in\[$k\]"]
  set onward [$in_net getITerms]

  set previous $in_net
  set index 0
  foreach flop $order {
    move_pin [$flop findITerm SI] $previous
    set previous [output_net [$flop findITerm QN] scan_chain_${k}_$index]
    incr index
  }

  if {[llength $onward] > 0} {
    foreach iterm $onward {
      move_pin $iterm $previous
    }
    continue
  }

  set out_net [port_net "scan_out\[$k\]"]
  set load [$block findBTerm "scan_out\[$k\]"]
  set net $out_net
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match TIE* [master_of [$driver getInst]]]} {
      break
    }
    if {[pass_through [$driver getInst]] < 0} {
      utl::error FLW 93 "scan_out\[$k\] is driven by [[$driver getInst] getName]\
        ([master_of [$driver getInst]]), not by a constant"
    }
    set load [input_iterm [$driver getInst]]
    set net [$load getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  if {[string match *BTerm* $load]} {
    $load disconnect
    $load connect $previous
  } else {
    move_pin $load $previous
  }
}

# SCAN ENABLE
# Every scan flop and clock gate takes scan_en, or a buffered copy of it. The clock gates
# that synthesis added were tied low.
set enable_net [port_net scan_en]
set enable_tree [dict create [$enable_net getName] 1]
set pending [list $enable_net]
for {set index 0} {$index < [llength $pending]} {incr index} {
  set net [lindex $pending $index]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [pass_through $inst] == 0} {
      set next [[output_iterm $inst] getNet]
      if {$next ne "NULL" && ![dict exists $enable_tree [$next getName]]} {
        dict set enable_tree [$next getName] 1
        lappend pending $next
      }
    }
  }
}
set flops_joined 0
set gates_joined 0
set gates 0
foreach inst [$block getInsts] {
  set gate [string match ICG* [master_of $inst]]
  if {!$gate && ![is_scan_flop $inst]} {
    continue
  }
  incr gates $gate
  set pin [$inst findITerm SE]
  set net [$pin getNet]
  if {$net eq "NULL" || ![dict exists $enable_tree [$net getName]]} {
    move_pin $pin $enable_net
    if {$gate} {
      incr gates_joined
    } else {
      incr flops_joined
    }
  }
}

# TIE CELLS LEFT WITHOUT A LOAD
set ties_removed 0
foreach inst [$block getInsts] {
  if {![string match TIE* [master_of $inst]]} {
    continue
  }
  set net [[output_iterm $inst] getNet]
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr ties_removed
  }
}

# CHAIN CHECK
# Every chain is traced again as stitched, for the report.
set traced [dict create]
set lines {}
set lengths {}
set unknown_total 0
for {set k 0} {$k < $chain_count} {incr k} {
  lassign [trace_chain $k [port_net "scan_in\[$k\]"]] length parity unknown wire own path
  foreach name $own {
    if {[dict exists $traced $name]} {
      utl::error FLW 95 "$name is on more than one chain"
    }
    dict set traced $name 1
  }
  incr unknown_total $unknown
  lappend lengths $length
  lappend lines [format "chain %2d %5d %d %5d %8.1f %s %s %s" $k $length $parity [llength $own] \
    $wire [lindex $own 0] [lindex $own end] [join $path ,]]
}
if {[dict size $traced] != [llength $flops]} {
  utl::error FLW 97 "[dict size $traced] of [llength $flops] scan flops are on a chain"
}

# REPORT
set handle [open $report w]
puts $handle "level $level"
puts $handle "scan_flops [llength $flops]"
puts $handle "flops_without_scan $plain_flops"
puts $handle "pin_edge $pin_edge"
puts $handle "synchronizer_pairs [dict size $second_stage]"
puts $handle "flops_joined_to_scan_en $flops_joined"
puts $handle "clock_gates $gates"
puts $handle "clock_gates_joined_to_scan_en $gates_joined"
puts $handle "tie_cells_removed $ties_removed"
puts $handle "partition_chains_unknown $unknown_total"
puts $handle "clock_group_changes $group_changes (by location alone $group_changes_plain)"
puts $handle ""
puts $handle "# chain, length, inversion parity (1: scan_out is the inverse of scan_in), own flops,"
puts $handle "# estimated wire in um, first and last own flop, segments from scan_in to scan_out"
foreach line $lines {
  puts $handle $line
}
close $handle

set lengths [lsort -integer $lengths]
utl::info FLW 98 "scan stitch: [llength $flops] flops in $chain_count chains of\
  [lindex $lengths 0] to [lindex $lengths end], $gates_joined clock gates and $flops_joined\
  flops joined to scan_en, $ties_removed tie cells removed, $group_changes clock group\
  changes on the chains (by location alone $group_changes_plain)"
if {$plain_flops > 0} {
  utl::warn FLW 99 "$plain_flops flops without scan"
}
write_db $output
