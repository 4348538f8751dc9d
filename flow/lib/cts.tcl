source flow/lib/common.tcl
source flow/lib/corners.tcl

read_db $out/3_2_scan.odb
read_corner_views {SS FF}
load_timing $::env(SDC)
set_dont_use $dont_use_place
set block [ord::get_db_block]

proc legalize {} {
  if {[llength $::black_boxes] > 0} {
    detailed_placement -max_displacement {60 60}
  } else {
    detailed_placement
  }
}

# CLOCK GATES
# Registers behind a clock gate, found through the buffers and inverters below it. The gates
# are copied and moved ahead of the scan nets' repair, so that their enables are repaired too.
proc gate_registers {gate} {
  set found {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[regexp {^(SDF|DFF)} $master]} {
          lappend found $inst
        }
      }
    }
    set nets $next
  }
  return $found
}

# GATE COPIES
# A gate whose registers spread over the slice needs a tree of three to five levels of its
# own, 150 to 170 ps for u_wcbuf.u_s5_gate with 665 registers (run r26a). With
# cts_gate_copy_size, the registers of a larger gate are split by place, at the median of the
# longer side, until a group holds at most that many and spans at most cts_gate_copy_span_um,
# and each group after the first gets a copy of the gate on the same clock, enable and test
# enable. Each group then gets one tree buffer at its centre, the gate's only load, so that a
# gated register is two cells below a leaf of the register tree. A gate whose output drives
# anything but flop clock pins is left as it is, since a buffer or inverter there would be
# lost from the copies' registers.
proc split_by_place {pins limit span} {
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] < 2 || ([llength $pins] <= $limit && $width + $height <= $span)} {
    return [list $pins]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $pins]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_by_place [lrange $sorted $half end] $limit $span]]
}

if {[info exists cts_gate_copy_size]} {
  set dbu [$block getDbUnitsPerMicron]
  set copied_gates 0
  set copies 0
  set gate_buffers 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set clock_net [[$gate findITerm GCLK] getNet]
    if {$clock_net eq "NULL"} {
      continue
    }
    set pins {}
    set direct 1
    foreach iterm [$clock_net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
        set direct 0
        break
      }
      lassign [$iterm getAvgXY] found x y
      lappend pins [list $iterm $x $y]
    }
    if {!$direct || [llength $pins] == 0} {
      continue
    }
    set groups [split_by_place $pins $cts_gate_copy_size [expr {$cts_gate_copy_span_um * $dbu}]]
    set index 0
    foreach group $groups {
      if {$index == 0} {
        set group_net $clock_net
      } else {
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
        foreach iterm [$gate getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
          }
        }
        set group_net [odb::dbNet_create $block "[$clock_net getName]_copy$index"]
        $group_net setSigType CLOCK
        [$copy findITerm GCLK] connect $group_net
        foreach pin $group {
          set clock_pin [lindex $pin 0]
          $clock_pin disconnect
          $clock_pin connect $group_net
        }
        lassign [lindex $group 0] clock_pin x y
        $copy setLocation [expr {int($x)}] [expr {int($y)}]
        $copy setPlacementStatus PLACED
        incr copies
      }
      set x [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 1}]] / double([llength $group]) / $dbu}]
      set y [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 2}]] / double([llength $group]) / $dbu}]
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_$primary_tag -load_pins [lmap pin $group {[lindex $pin 0] getName}] \
        -location [list $x $y] -buffer_name clkgate_$gate_buffers -net_name clkgate_net_$gate_buffers
      [[lindex $group 0 0] getNet] setSigType CLOCK
      incr gate_buffers
      incr index
    }
    if {$index > 1} {
      incr copied_gates
    }
  }
  utl::info FLW 115 "gate copies: $copied_gates gates split, $copies copies added, $gate_buffers gate buffers"
}

# With cts_gates_at_registers, each clock gate moves to the centre of its registers before
# the tree is built, so that its own tree starts among them and not beside its enable logic.
if {[info exists cts_gates_at_registers] && $cts_gates_at_registers} {
  set moved_gates 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set registers [gate_registers $gate]
    if {[llength $registers] == 0} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach register $registers {
      lassign [[$register findITerm CLK] getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set master [$gate getMaster]
    $gate setLocation [expr {round($sum_x / [llength $registers] - [$master getWidth] / 2.0)}] \
      [expr {round($sum_y / [llength $registers] - [$master getHeight] / 2.0)}]
    $gate setPlacementStatus PLACED
    incr moved_gates
  }
  legalize
  utl::info FLW 94 "$moved_gates clock gates moved to the centre of their registers"
}

# SCAN NETS AND INPUT BUFFERS
# Stitching joins flops across the block after placement repair, so the chain nets and
# scan enable are repaired for slew and load here. Scan enable's case analysis is lifted
# for it, because repair passes over a constant net (13 ns of slew at the flops' SE pins
# in run r07a). The constraints are read again after the tree, which restores it.
# Every input gets a buffer at its pin, as sign-off requires of a port that switches.
# The slew margin covers the step from placement estimates to routed wires, which left
# scan enable 7% over the limit (run r07e).
unset_case_analysis [get_ports scan_en]

# SCAN ENABLE TREE
# Repair re-estimates a net after each buffer it adds, which on the top's scan enable of
# 10,000 pins made no progress in 33 min (run r10d). A level with scan_enable_tree gets a
# tree first: the pins are split at the median of the longer side until a group holds at
# most 32, each group gets a buffer at its centre, and the same is done to the buffers'
# inputs until the port drives at most 32.
proc split_groups {pins limit} {
  if {[llength $pins] <= $limit} {
    return [list $pins]
  }
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $pins]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_groups [lrange $sorted $half end] $limit]]
}

if {[info exists scan_enable_tree] && $scan_enable_tree} {
  set dbu [$block getDbUnitsPerMicron]
  set level 0
  set count 0
  while 1 {
    set net [[$block findBTerm scan_en] getNet]
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set box [$iterm getBBox]
        lappend pins [list [$iterm getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
          [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if {[llength $pins] <= 32} {
      break
    }
    foreach group [split_groups $pins 32] {
      set x [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 1}]] / double([llength $group]) / $dbu}]
      set y [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 2}]] / double([llength $group]) / $dbu}]
      insert_buffer -buffer_cell BUFx4f_ASAP7_75t_$primary_tag -load_pins [lmap pin $group {lindex $pin 0}] \
        -location [list $x $y] -buffer_name scan_en_tree_$count -net_name scan_en_tree_net_$count
      incr count
    }
    incr level
  }
  utl::info FLW 64 "scan enable tree: $count buffers in $level levels"
}

buffer_ports -inputs -buffer_cell BUFx4f_ASAP7_75t_$primary_tag
estimate_parasitics -placement
repair_design -slew_margin 20
legalize
elapsed "scan net repair"

# MEMORY CLOCK PINS
# The tree builder puts memories on a macro tree of their own, which clocked them far
# from the flops that talk to them. Their clock pins are taken off before the tree is
# built and hung on the nearest leaf of the register tree under the same root after it.
set detached {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] ni $cts_detached_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || ([[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getNet] getSigType] ne "CLOCK")} {
      continue
    }
    lappend detached $iterm [[$iterm getNet] getName]
    $iterm disconnect
  }
}
utl::info FLW 60 "[expr {[llength $detached] / 2}] macro clock pins taken off the tree"

# CLOCK TREE
# Clock wires are estimated on M5, where the tree is routed, in place of the platform's
# 51 ohm/um. Flops and clock buffers are in the first threshold voltage.
repair_clock_inverters
set_wire_rc -clock -layer M5
set tree_buffer BUFx12_ASAP7_75t_$primary_tag
set tree_options {}
if {[info exists cts_balance_levels] && $cts_balance_levels} {
  lappend tree_options -balance_levels
}
# Without the gates' insertion delay, the builder puts the clock gates on the register tree
# instead of a tree of their own, and inserts no delay buffers to balance the two. Gate
# levelling below then balances the gated registers.
if {[info exists cts_insertion_delay] && !$cts_insertion_delay} {
  lappend tree_options -no_insertion_delay
}
# With cts_gate_trees 0, the builder is given the clock ports' nets alone and builds no tree
# below a gate, whose own buffer from the gate copies drives its registers.
if {[info exists cts_gate_trees] && !$cts_gate_trees} {
  set roots {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend roots [[[$block findBTerm [get_full_name $source]] getNet] getName]
    }
  }
  lappend tree_options -clk_nets $roots
}
clock_tree_synthesis -root_buf $tree_buffer -buf_list $tree_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -apply_ndr $cts_ndr -dont_use_dummy_load \
  {*}$tree_options
elapsed "clock tree"

proc register_arrival_pin {name} {
  set pin [sta::find_pin $name]
  set value [get_property $pin arrival_max_rise]
  return [expr {double($value)}]
}

# GATE LEVELLING
# The builder's latency balancing (CTS-0033) puts chains of delaybuf_* buffers ahead of
# clock gates, and on the slice most gates stood behind 10 to 13 of them: the registers of
# u_wcbuf.u_s6_gate arrived at 742 ps against 476 ps for those of u_rotator.u_s3_gate,
# which set the worst hold (-206.5 ps) and most of the 6,022 hold misses before repair
# (run r17e). With cts_level_gates, a gate whose registers arrive later than the median of
# all registers by more than the margin moves its clock pin up its chain of tree buffers,
# as far as the median allows. Tree buffers left without a load are removed.
proc register_arrival {inst} {
  set pin [sta::find_pin "[$inst getName]/CLK"]
  if {$pin eq "NULL" || $pin eq ""} {
    return {}
  }
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || ![string is double $value]} {
    return {}
  }
  return [expr {double($value)}]
}
proc level_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
# Arrivals are taken without wire estimates, because estimates made here go stale when
# the database is edited and stop the buffering of the memories' clocks (EST-0104).
if {[info exists cts_level_gates] && $cts_level_gates} {
  set_propagated_clock [all_clocks]
  set arrivals {}
  foreach inst [$block getInsts] {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      set arrival [register_arrival $inst]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
  }
  if {[llength $arrivals] == 0} {
    utl::error FLW 90 "gate levelling found no register clock arrival"
  }
  set arrivals [lsort -real $arrivals]
  set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  utl::info FLW 91 [format "gate levelling: %d registers, median clock arrival %.1f ps, spread %.1f to %.1f ps" \
    [llength $arrivals] $median [lindex $arrivals 0] [lindex $arrivals end]]
  # With cts_level_reference ungated, the gated registers are levelled to the median of
  # the registers that no clock gate drives, the shortest branches of the tree.
  if {[info exists cts_level_reference] && $cts_level_reference eq "ungated"} {
    set gated [dict create]
    foreach gate [$block getInsts] {
      if {[string match ICG* [[$gate getMaster] getName]]} {
        foreach register [gate_registers $gate] {
          dict set gated [$register getName] 1
        }
      }
    }
    set ungated {}
    foreach inst [$block getInsts] {
      if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && ![dict exists $gated [$inst getName]]} {
        set arrival [register_arrival $inst]
        if {$arrival ne ""} {
          lappend ungated $arrival
        }
      }
    }
    set ungated [lsort -real $ungated]
    set median [lindex $ungated [expr {[llength $ungated] / 2}]]
    utl::info FLW 95 [format "gate levelling: %d ungated registers, median clock arrival %.1f ps" \
      [llength $ungated] $median]
  }
  set moved_gates 0
  set moved_levels 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set registers [gate_registers $gate]
    if {[llength $registers] == 0} {
      continue
    }
    set sum 0.0
    foreach register $registers {
      set sum [expr {$sum + [register_arrival $register]}]
    }
    set excess [expr {$sum / [llength $registers] - $median}]
    if {$excess <= $cts_level_margin_ps} {
      continue
    }
    set clock_iterm [$gate findITerm CLK]
    set here [register_arrival_pin [$gate getName]/CLK]
    set target {}
    set net [$clock_iterm getNet]
    while {$net ne "NULL"} {
      set driver [level_driver $net]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set input [[$driver getInst] findITerm A]
      set up [$input getNet]
      set saving [expr {$here - [register_arrival_pin "[[$driver getInst] getName]/A"]}]
      if {$saving > $excess - $cts_level_margin_ps / 2.0} {
        break
      }
      set target [list $up $saving]
      set net $up
    }
    if {$target eq ""} {
      continue
    }
    lassign $target up saving
    set levels 0
    set walk [$clock_iterm getNet]
    while {$walk ne $up} {
      incr levels
      set walk [[[[level_driver $walk] getInst] findITerm A] getNet]
    }
    $clock_iterm disconnect
    $clock_iterm connect $up
    incr moved_gates
    incr moved_levels $levels
    utl::info FLW 92 [format "%s: registers %.1f ps past the median, clock taken %d buffers up (%.1f ps)" \
      [$gate getName] $excess $levels $saving]
  }
  # Tree buffers left driving nothing are removed, back up their chains.
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![string match delaybuf_* [$inst getName]] && ![string match clkbuf_* [$inst getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      set loads 0
      if {$output ne "NULL"} {
        foreach iterm [$output getITerms] {
          if {[$iterm isInputSignal]} {
            incr loads
          }
        }
      }
      if {$loads == 0} {
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
          odb::dbNet_destroy $output
        }
        incr removed
        set again 1
      }
    }
  }
  utl::info FLW 93 "gate levelling: $moved_gates gates moved up $moved_levels buffers in all, $removed tree buffers removed"
}

# Leaves are the tree's nets that reach register clock pins, found below each macro
# pin's old net through buffers and inverters only, so a gated memory stays gated.
proc tree_leaves {root} {
  set leaves {}
  set nets [list $root]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      set registers 0
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        } elseif {[regexp {^(SDF|DFF)} $master]} {
          incr registers
        }
      }
      if {$registers > 0} {
        lappend leaves $net
      }
    }
    set nets $next
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# After the slice's gates moved, the wire estimates left by the scan net repair went stale
# and insert_buffer stopped on EST-0104. The estimates are then made again and the buffer
# is inserted once more.
proc insert_tree_buffer {args} {
  if {[catch {insert_buffer {*}$args} message]} {
    if {![string match *EST-0104* $message]} {
      error $message
    }
    estimate_parasitics -placement
    insert_buffer {*}$args
  }
}

# CLOCK PIN SLEW
# A leaf whose registers stand far apart gives its far pins more slew than sign-off allows
# (r18b: 239.6 ps at TT at s4_packet_end_reg, on a branch of u_s4_gate that spans the die),
# and gate levelling hangs many clock gates on one net (124 tag-row gates on one net, 248 ps
# of slew, in a trial). With cts_leaf_slew_ps, the register and clock-gate pins of each clock
# net with a pin over that slew are split at the median of the longer side until a group
# spans at most cts_leaf_span_um, and each group gets a tree buffer at its centre. The
# memories and the port registers are hung on the tree after this.
proc split_by_span {pins span} {
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] < 2 || $width + $height <= $span} {
    return [list $pins]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $pins]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_span [lrange $sorted 0 [expr {$half - 1}]] $span] \
    [split_by_span [lrange $sorted $half end] $span]]
}

if {[info exists cts_leaf_slew_ps]} {
  set dbu [$block getDbUnitsPerMicron]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set span [expr {$cts_leaf_span_um * $dbu}]
  set nets_split 0
  set slew_buffers 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [net_driver $net] eq "NULL"} {
      continue
    }
    set pins {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] ne "CLK" || ![regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} {
        continue
      }
      set slew [get_property [sta::find_pin "[$inst getName]/CLK"] slew_max_rise]
      set worst [expr {max($worst, $slew)}]
      lassign [pin_center $iterm] x y
      lappend pins [list [$iterm getName] $x $y $iterm]
    }
    if {$worst <= $cts_leaf_slew_ps} {
      continue
    }
    foreach group [split_by_span $pins $span] {
      set x [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 1}]] / double([llength $group]) / $dbu}]
      set y [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 2}]] / double([llength $group]) / $dbu}]
      insert_tree_buffer -buffer_cell $tree_buffer -load_pins [lmap pin $group {lindex $pin 0}] \
        -location [list $x $y] -buffer_name clkslew_$slew_buffers -net_name clkslew_net_$slew_buffers
      [[lindex $group 0 3] getNet] setSigType CLOCK
      incr slew_buffers
    }
    incr nets_split
  }
  estimate_parasitics -placement
  utl::info FLW 96 "clock pin slew: $nets_split clock nets over $cts_leaf_slew_ps ps split, $slew_buffers tree buffers added"
  elapsed "clock pin slew"
}

# UNGATED LEAVES
# Levelled as far as the tree allows, the gated registers still arrive after the ungated
# ones, whose leaves hang lowest on the tree. With cts_pad_ungated, each leaf of ungated
# registers that arrives more than the levelling margin ahead of the gated registers'
# median gets one more tree buffer in front of its registers, a round at a time, up to
# four rounds.
if {[info exists cts_pad_ungated] && $cts_pad_ungated} {
  set dbu [$block getDbUnitsPerMicron]
  set gated [dict create]
  foreach gate [$block getInsts] {
    if {[string match ICG* [[$gate getMaster] getName]]} {
      foreach register [gate_registers $gate] {
        dict set gated [$register getName] 1
      }
    }
  }
  set pad_buffers 0
  for {set round 0} {$round < 4} {incr round} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set gated_arrivals {}
    dict for {name found} $gated {
      lappend gated_arrivals [get_property [sta::find_pin "$name/CLK"] arrival_max_rise]
    }
    set gated_arrivals [lsort -real $gated_arrivals]
    set target [expr {[lindex $gated_arrivals [expr {[llength $gated_arrivals] / 2}]] - $cts_level_margin_ps}]
    set padded 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || [net_driver $net] eq "NULL"} {
        continue
      }
      set pins {}
      set total 0.0
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] ne "CLK" || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] ||
            [dict exists $gated [$inst getName]]} {
          continue
        }
        set total [expr {$total + [get_property [sta::find_pin "[$inst getName]/CLK"] arrival_max_rise]}]
        lappend pins $iterm
      }
      if {[llength $pins] == 0 || $total / [llength $pins] >= $target} {
        continue
      }
      set sum_x 0.0
      set sum_y 0.0
      foreach iterm $pins {
        lassign [pin_center $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      insert_tree_buffer -buffer_cell $tree_buffer -load_pins [lmap iterm $pins {$iterm getName}] \
        -location [list [expr {$sum_x / [llength $pins] / $dbu}] [expr {$sum_y / [llength $pins] / $dbu}]] \
        -buffer_name clkpad_$pad_buffers -net_name clkpad_net_$pad_buffers
      [[lindex $pins 0] getNet] setSigType CLOCK
      incr pad_buffers
      incr padded
    }
    utl::info FLW 97 [format "ungated leaves, round %d: %d padded toward %.1f ps" $round $padded $target]
    if {$padded == 0} {
      break
    }
  }
  estimate_parasitics -placement
  elapsed "ungated leaves"
}

# Each memory gets one tree buffer, fed from the tree net whose pins lie nearest and
# that feeds no other memory yet: a leaf net, or with cts_memory_levels_up the net that
# many levels above the leaves, which clocks the memory earlier and meets part of its
# 50 ps of input hold by clock placement. Memories that shared a leaf loaded it with
# 60 fF of wire, which took 350 ps onto their clocks. The buffer stands at the memory's
# clock pins, or with cts_memory_buffer_at feed beside the feed's nearest pin, so that
# the wire to the memory hangs on the memory's own buffer and not on a register leaf.
# Memories may then share a feed, which adds only a buffer's input to it.
set buffer_at_feed [expr {[info exists cts_memory_buffer_at] && $cts_memory_buffer_at eq "feed"}]
set buffer_at_both [expr {[info exists cts_memory_buffer_at] && $cts_memory_buffer_at eq "both"}]
set feed_passes [expr {$buffer_at_feed ? {any} : {free any}}]
set memory_pins [dict create]
foreach {iterm name} $detached {
  dict lappend memory_pins [[$iterm getInst] getName] $iterm $name
}
set used_feeds [dict create]
set memory_index 0
set dbu [$block getDbUnitsPerMicron]
dict for {memory pins} $memory_pins {
  lassign $pins iterm name
  set root [$block findNet $name]
  set feeds [dict create]
  foreach leaf [tree_leaves $root] {
    set driver [net_driver $leaf]
    if {$driver eq "NULL"} {
      continue
    }
    set net $leaf
    set levels_up $cts_memory_levels_up
    set master [[[$iterm getInst] getMaster] getName]
    if {[info exists cts_feed_levels] && [dict exists $cts_feed_levels $master]} {
      set levels_up [dict get $cts_feed_levels $master]
    }
    for {set depth 0} {$depth < $levels_up} {incr depth} {
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        break
      }
      set net [$input getNet]
      set driver [net_driver $net]
      if {$driver eq "NULL"} {
        break
      }
    }
    dict set feeds [$net getName] $net
  }
  lassign [pin_center $iterm] x y
  set best $root
  set best_distance 0
  set best_point [list $x $y]
  foreach pass $feed_passes {
    dict for {feed net} $feeds {
      if {$pass eq "free" && [dict exists $used_feeds $feed]} {
        continue
      }
      foreach other [$net getITerms] {
        if {[[$other getMTerm] getIoType] ne "INPUT"} {
          continue
        }
        lassign [pin_center $other] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best eq $root || $distance < $best_distance} {
          set best $net
          set best_distance $distance
          set best_point [list $other_x $other_y]
        }
      }
    }
    if {$best ne $root} {
      break
    }
  }
  dict set used_feeds [$best getName] 1
  set loads {}
  foreach {pin pin_net} $pins {
    $pin connect $best
    lappend loads [$pin getName]
  }
  lassign [expr {$buffer_at_feed ? $best_point : [list $x $y]}] buffer_x buffer_y
  insert_tree_buffer -buffer_cell $tree_buffer -load_pins $loads \
    -location [list [expr {$buffer_x / double($dbu)}] [expr {$buffer_y / double($dbu)}]] \
    -buffer_name clkmem_$memory_index -net_name clkmem_net_$memory_index
  # With cts_memory_buffer_at both, a second buffer beside the feed drives the long wire,
  # so that neither the feed nor the memory's own buffer carries it.
  if {$buffer_at_both} {
    lassign $best_point feed_x feed_y
    set memory_buffer [[net_driver [$iterm getNet]] getInst]
    insert_tree_buffer -buffer_cell $tree_buffer -load_pins [list [[$memory_buffer findITerm A] getName]] \
      -location [list [expr {$feed_x / double($dbu)}] [expr {$feed_y / double($dbu)}]] \
      -buffer_name clkmem_feed_$memory_index -net_name clkmem_feed_net_$memory_index
  }
  [$iterm getNet] setSigType CLOCK
  utl::info FLW 61 [format "%s fed from %s through clkmem_%d, %.1f um from its nearest pin" \
    $memory [$best getName] $memory_index [expr {$best_distance / double($dbu)}]]
  incr memory_index
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
legalize
estimate_parasitics -placement
write_stage 4_1_tree
report_clock_skew -setup > $out/reports/cts_skew.txt
report_clock_skew -hold >> $out/reports/cts_skew.txt
elapsed "memory clock pins"

if {[info exists cts_partition_balance] && $cts_partition_balance} {
  source flow/lib/cts_top.tcl
}

# PORT REGISTERS
# Sign-off holds every register on a port path within 5% of the period of the mean clock
# arrival of those registers, and the port budgets count from that mean. The tree builder
# does not balance them apart from the other registers: the top's input flops came out
# from 565 to 930 ps with a mean of 646 ps (run r14c), and those at 930 ps needed 360 ps
# of hold buffering against their ports. With cts_port_window_ps, each port register whose
# arrival lies further than that from the median of them all is moved to the nearest leaf
# net of its own branch (below the same clock gate, or none) whose registers arrive within
# half the window of the median, within cts_port_reach_um.
proc leaf_branch {net} {
  set guard 0
  while {[incr guard] < 100} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      return [$net getName]
    }
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL"} {
      return [$net getName]
    }
    set net $input
  }
  return [$net getName]
}

if {[info exists cts_port_window_ps]} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  # Port registers, found through the netlist: forward from each data input and backward
  # from each data output, through logic cells, to the first flops.
  proc is_flop {inst} {
    return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
  }
  set port_cells [dict create]
  set seen [dict create]
  set pending {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getNet] eq "NULL" || $name in $cts_port_excluded || [string match scan_* $name]} {
      continue
    }
    lappend pending [list [$bterm getIoType] [$bterm getNet]]
  }
  while {[llength $pending] > 0} {
    set next {}
    foreach entry $pending {
      lassign $entry direction net
      if {[dict exists $seen $direction,[$net getName]] || [$net getSigType] eq "CLOCK"} {
        continue
      }
      dict set seen $direction,[$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [regexp {^(ICG|DLL)} [[$inst getMaster] getName]] ||
            [[$iterm getMTerm] getName] eq "CLK"} {
          continue
        }
        if {$direction eq "INPUT" && [$iterm isInputSignal]} {
          if {[is_flop $inst]} {
            dict set port_cells [$inst getName] $inst
          } else {
            foreach other [$inst getITerms] {
              if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                lappend next [list INPUT [$other getNet]]
              }
            }
          }
        } elseif {$direction eq "OUTPUT" && [$iterm isOutputSignal]} {
          if {[is_flop $inst]} {
            dict set port_cells [$inst getName] $inst
          } else {
            foreach other [$inst getITerms] {
              if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
                lappend next [list OUTPUT [$other getNet]]
              }
            }
          }
        }
      }
    }
    set pending $next
  }
  proc clock_arrival {inst} {
    set pin [sta::find_pin "[$inst getName]/CLK"]
    if {$pin eq "NULL" || $pin eq ""} {
      utl::error FLW 66 "no timing pin for [$inst getName]/CLK"
    }
    return [get_property $pin arrival_max_rise]
  }
  set arrivals [dict create]
  dict for {name inst} $port_cells {
    dict set arrivals $name [clock_arrival $inst]
  }
  set sorted [lsort -real [dict values $arrivals]]
  set median [lindex $sorted [expr {[llength $sorted] / 2}]]
  # With cts_port_target mean, the port registers go to the mean of all registers, which
  # is what sign-off measures their skew and the port budgets against.
  if {[info exists cts_port_target] && $cts_port_target eq "mean"} {
    if {[info commands register_mean] eq ""} {
      utl::error FLW 150 "cts_port_target mean needs cts_partition_balance"
    }
    set median [register_mean]
  }
  # Leaf nets with their mean register arrival, branch and driver location.
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set total 0.0
    set count 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        set total [expr {$total + [clock_arrival $inst]}]
        incr count
      }
    }
    set driver [net_driver $net]
    if {$count == 0 || $driver eq "NULL"} {
      continue
    }
    set mean [expr {$total / $count}]
    if {abs($mean - $median) <= $cts_port_window_ps / 2.0} {
      lappend leaves [list $net [leaf_branch $net] [pin_center $driver] 0]
    }
  }
  set moved 0
  set unplaced {}
  set reach [expr {$cts_port_reach_um * $dbu}]
  dict for {name inst} $port_cells {
    if {abs([dict get $arrivals $name] - $median) <= $cts_port_window_ps} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set branch [leaf_branch [$clock_pin getNet]]
    lassign [pin_center $clock_pin] x y
    set best -1
    set best_distance 0
    set index 0
    foreach leaf $leaves {
      lassign $leaf net leaf_branch_name point added
      if {$leaf_branch_name eq $branch && $added < 8} {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$distance <= $reach && ($best < 0 || $distance < $best_distance)} {
          set best $index
          set best_distance $distance
        }
      }
      incr index
    }
    if {$best < 0} {
      lappend unplaced $inst
      continue
    }
    set leaf [lindex $leaves $best]
    $clock_pin disconnect
    $clock_pin connect [lindex $leaf 0]
    lset leaves $best 3 [expr {[lindex $leaf 3] + 1}]
    incr moved
  }
  estimate_parasitics -placement

  # The registers left over get leaves of their own. They are grouped by branch, up to 16
  # within 25 um of the group's first, and each group gets a tree buffer at its centre, fed
  # from a net of its branch, leaf or trunk, within cts_port_feed_reach_um, whose arrival
  # lies a buffer's delay (35 ps) ahead of the median; the feed is then corrected by the
  # group's measured arrival. Run r15c took the 726 port registers that found no leaf in
  # reach from 652 to 920 ps to 800 to 877 ps (1st to 99th percentile) around a median of
  # 808 ps.
  set feeds {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    lappend feeds [list $net [leaf_branch $net] [pin_center $driver] [get_property $pin arrival_max_rise]]
  }
  set groups {}
  foreach inst [lsort -command {apply {{a b} {
      expr {[lindex [[$a findITerm CLK] getAvgXY] 1] - [lindex [[$b findITerm CLK] getAvgXY] 1]}}}} $unplaced] {
    set branch [leaf_branch [[$inst findITerm CLK] getNet]]
    lassign [pin_center [$inst findITerm CLK]] x y
    set joined 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] group_branch seed members
      if {$group_branch eq $branch && [llength $members] < 16 &&
          abs([lindex $seed 0] - $x) + abs([lindex $seed 1] - $y) <= 25.0 * $dbu} {
        lset groups $index 2 [concat $members [list $inst]]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend groups [list $branch [list $x $y] [list $inst]]
    }
  }
  set fed 0
  set group_index 0
  set feed_reach [expr {$cts_port_feed_reach_um * $dbu}]
  proc feed_arrival {net} {
    set driver [net_driver $net]
    return [get_property [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
  }
  # Picks the feed of the branch whose arrival, with 0.2 ps for each um of wire to the
  # group, comes nearest the target, within reach.
  proc pick_feed {branch x y target} {
    set best ""
    set best_cost 0
    foreach feed $::feeds {
      lassign $feed net feed_branch point
      if {$feed_branch ne $branch || ([dict exists $::feed_use [$net getName]] &&
          [dict get $::feed_use [$net getName]] >= 2)} {
        continue
      }
      set distance [expr {(abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)) / double($::dbu)}]
      if {$distance * $::dbu > $::feed_reach} {
        continue
      }
      set cost [expr {abs([feed_arrival $net] + 0.2 * $distance - $target)}]
      if {$best eq "" || $cost < $best_cost} {
        set best $net
        set best_cost $cost
      }
    }
    return $best
  }
  # No feed takes more than two group buffers, since each brings a long wire to its net
  # and slows the feed's own registers.
  set feed_use [dict create]
  proc pick_feed_cost {net x y target} {
    set driver [net_driver $net]
    lassign [pin_center $driver] fx fy
    set distance [expr {(abs($fx - $x) + abs($fy - $y)) / double($::dbu)}]
    return [expr {abs([feed_arrival $net] + 0.2 * $distance - $target)}]
  }
  set placed_groups {}
  foreach group $groups {
    lassign $group branch seed members
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
      lassign [pin_center [$inst findITerm CLK]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set best [pick_feed $branch $x $y [expr {$median - 35.0}]]
    if {$best eq ""} {
      continue
    }
    # With cts_port_feed_gain_ps, a group gets its buffer only where the feed's estimate comes
    # that much nearer the median than the group's registers stand now. Below a clock gate the
    # only feed is the gate's own buffer, and groups hung there arrived a buffer later (r27b).
    if {[info exists cts_port_feed_gain_ps]} {
      set present 0.0
      foreach inst $members {
        set present [expr {$present + [clock_arrival $inst]}]
      }
      set present [expr {abs($present / [llength $members] - $median)}]
      if {[pick_feed_cost $best $x $y [expr {$median - 35.0}]] > $present - $cts_port_feed_gain_ps} {
        continue
      }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tree_buffer] clkport_$group_index]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set leaf_net [odb::dbNet_create $block clkport_net_$group_index]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect $best
    dict incr feed_use [$best getName]
    [$buffer findITerm Y] connect $leaf_net
    foreach inst $members {
      set clock_pin [$inst findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $leaf_net
    }
    lappend placed_groups [list $buffer $branch $x $y $members]
    incr fed [llength $members]
    incr group_index
  }
  # Each group's feed is then moved, up to five times, by the group's error: a group that
  # arrives late takes a feed that much earlier, and one that arrives early a later one.
  set padding [dict create]
  for {set round 0} {$round < 5} {incr round} {
    estimate_parasitics -placement
    set changed 0
    foreach group $placed_groups {
      lassign $group buffer branch x y members
      set total 0.0
      foreach inst $members {
        set total [expr {$total + [clock_arrival $inst]}]
      }
      set error [expr {$total / [llength $members] - $median}]
      if {abs($error) <= $cts_port_window_ps / 2.0} {
        continue
      }
      set input [$buffer findITerm A]
      set current [$input getNet]
      set chain_name [$buffer getName]
      set next ""
      set target [expr {[get_property [sta::find_pin "[$buffer getName]/A"] arrival_max_rise] - $error}]
      if {![dict exists $padding $chain_name]} {
        set next [pick_feed $branch $x $y $target]
      }
      # A new feed must come at least 5 ps nearer the target than the present one.
      if {$next ne "" && [$next getName] ne [$current getName] &&
          [pick_feed_cost $next $x $y $target] < abs($error) - 5.0} {
        dict incr feed_use [$current getName] -1
        dict incr feed_use [$next getName]
        $input disconnect
        $input connect $next
        incr changed
        continue
      }
      # A group that arrives early and finds no later feed gets a buffer more in front
      # of its own, up to three, and keeps its feed from then on.
      if {$error < 0 && (![dict exists $padding $chain_name] || [dict get $padding $chain_name] < 3)} {
        dict incr padding $chain_name
        set pad [odb::dbInst_create $block [[ord::get_db] findMaster $tree_buffer] \
          ${chain_name}_pad[dict get $padding $chain_name]]
        $pad setLocation [expr {int($x)}] [expr {int($y)}]
        $pad setPlacementStatus PLACED
        set pad_net [odb::dbNet_create $block [$pad getName]_net]
        $pad_net setSigType CLOCK
        $input disconnect
        [$pad findITerm A] connect $current
        [$pad findITerm Y] connect $pad_net
        $input connect $pad_net
        incr changed
      }
    }
    utl::info FLW 67 "port register feeds, round $round: $changed moved"
    if {$changed == 0} {
      break
    }
  }
  estimate_parasitics -placement
  set after {}
  dict for {name inst} $port_cells {
    lappend after [clock_arrival $inst]
  }
  set after [lsort -real $after]
  set count [llength $after]
  utl::info FLW 65 [format "port registers: %d, median %.1f ps, %.1f to %.1f ps before; %d moved to leaves within %.0f ps, %d in %d groups fed by buffers of their own, %d left; %.1f to %.1f ps after (1st to 99th percentile %.1f to %.1f ps)" \
    [dict size $port_cells] $median [lindex $sorted 0] [lindex $sorted end] $moved \
    [expr {$cts_port_window_ps / 2.0}] $fed $group_index [expr {[llength $unplaced] - $fed}] \
    [lindex $after 0] [lindex $after end] [lindex $after [expr {$count / 100}]] \
    [lindex $after [expr {$count - 1 - $count / 100}]]]
  elapsed "port registers"
}

# PORT BUDGETS
# The constraints are read again with the tree in place, so every port budget takes its
# reference pin from the built tree.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# TIMING REPAIR
# Setup first at both corners, then hold with a margin that leaves room for the routed
# parasitics and for the top's flat timing. Setup repair keeps existing buffers, because
# it took out the input buffers and hold buffers of the ports (run r07d). A level can
# cap the hold buffers with hold_buffer_percent. Reaching the cap (RSZ-0060) ends the
# repair with the buffers in place, and the stage goes on.
repair_timing -setup -setup_margin $setup_margin_ps -skip_buffer_removal {*}$setup_repair_options
elapsed "setup repair"
report_worst_slack -max
if {![info exists hold_buffer_percent]} {
  set hold_buffer_percent 30
}
# The platform bars the HB delay cells with the other fractional-drive cells. A level that
# names them in hold_delay_cells frees them for hold repair alone, where one such cell
# stands in for several buffers.
if {[info exists hold_delay_cells]} {
  unset_dont_use [get_lib_cells $hold_delay_cells]
}
if {[catch {repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent} message]} {
  utl::warn FLW 62 "hold repair stopped: $message"
}
elapsed "hold repair"
if {[info exists hold_delay_cells]} {
  set_dont_use [get_lib_cells $hold_delay_cells]
}
legalize
check_placement
estimate_parasitics -placement
write_stage 4_2_func

source flow/lib/report.tcl
report_stage cts_func
report_corners cts_func
