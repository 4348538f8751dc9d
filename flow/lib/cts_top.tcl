# PARTITION BALANCE
# A partition's registers are clocked well after its clock pin. Its latency is taken as the
# midpoint of the clock pin's min and max clock_tree_path arcs in the slow view that the flow
# reads, so that the balance follows each new view rather than a fixed figure.

proc view_register_latency {master pin} {
  set file [partition_lib $master SS]
  if {![file exists $file]} {
    utl::error FLW 140 "no slow view of $master at $file"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set scale 1.0
  if {[regexp {time_unit\s*:\s*"?1ns"?} $text]} {
    set scale 1000.0
  }
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    utl::error FLW 141 "the slow view of $master has no pin $pin"
  }
  set end [string first "pin(" $text [expr {$start + 4}]]
  set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  set values {}
  foreach bound {min max} {
    set pattern [string map [list BOUND $bound] \
      {timing_type\s*:\s*BOUND_clock_tree_path;\s*cell_rise\(scalar\)\s*\x7b\s*values\("([-0-9.eE+]+)"\)}]
    if {![regexp $pattern $body -> value]} {
      utl::error FLW 142 "the slow view of $master gives no ${bound}_clock_tree_path at $pin"
    }
    lappend values [expr {$value * $scale}]
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

proc late_arrival {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 143 "no timing pin $name"
  }
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || ![string is double $value]} {
    utl::error FLW 144 "no clock arrival at $name"
  }
  return [expr {double($value)}]
}

# Registers as sign-off counts them, flops and latches without clock gates or partitions.
proc register_mean {} {
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(SDF|DFF|DLL)} [[$inst getMaster] getName]]} {
      set total [expr {$total + [late_arrival "[$inst getName]/CLK"]}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 145 "no register clock pin to balance"
  }
  return [expr {$total / $count}]
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_arrival {net} {
  set driver [net_driver $net]
  return [late_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
}

# The first net above a partition's clock pin that carries other loads, and the pin on it
# that leads to the partition.
proc branch_head {iterm} {
  set head $iterm
  set net [$iterm getNet]
  while {[llength [input_loads $net]] == 1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set head [[$driver getInst] findITerm A]
    set net [$head getNet]
  }
  return $head
}

# A chain grows by a buffer between a net and some of its loads, and shrinks by handing the
# last buffer's loads back to its input.
set chain_count 0
proc insert_stage {net loads location} {
  set block [ord::get_db_block]
  set name clkbalance_$::chain_count
  incr ::chain_count
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::tree_buffer] $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  return $buffer
}

proc remove_stage {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach load [input_loads $output] {
    $load disconnect
    $load connect $input
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

proc resize_chain {buffers net loads location count} {
  while {[llength $buffers] < $count} {
    set last [expr {[llength $buffers] ? [[[lindex $buffers end] findITerm Y] getNet] : $net}]
    set stage_loads [expr {[llength $buffers] ? [input_loads $last] : $loads}]
    lappend buffers [insert_stage $last $stage_loads $location]
  }
  while {[llength $buffers] > $count} {
    remove_stage [lindex $buffers end]
    set buffers [lrange $buffers 0 end-1]
  }
  return $buffers
}

# PARTITIONS
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set partitions [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] ni $black_boxes} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set pin [[$iterm getMTerm] getName]
      dict set partitions [$inst getName] [dict create iterm $iterm pin $pin \
        latency [view_register_latency [$master getName] $pin] pads {}]
    }
  }
}
if {[dict size $partitions] == 0} {
  utl::error FLW 146 "partition balance found no partition clock pin"
}

# The root nets are the clock port's net and the nets below it through repeaters, which are
# buffers that the tree builder did not place. Partitions hung there are fed at the root,
# and every other load there is a root of the top's own tree.
set heads [dict create]
dict for {name entry} $partitions {
  dict set heads [branch_head [dict get $entry iterm]] $name
}
set port_net [[$block findBTerm [get_name [lindex [get_property [get_clocks *] sources] 0]]] getNet]
set root_nets {}
set top_loads [dict create]
set pending [list $port_net]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend root_nets $net
  foreach load [input_loads $net] {
    set inst [$load getInst]
    if {[dict exists $heads $load]} {
      continue
    }
    if {[regexp {^BUF} [[$inst getMaster] getName]] && ![regexp {^(clkbuf|delaybuf|clkload)} [$inst getName]]} {
      lappend pending [[$inst findITerm Y] getNet]
    } else {
      dict lappend top_loads [$net getName] $load
    }
  }
}

proc net_location {net} {
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    return [pin_center $driver]
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

proc partition_arrival {name} {
  set entry [dict get $::partitions $name]
  return [expr {[late_arrival "$name/[dict get $entry pin]"] + [dict get $entry latency]}]
}

proc root_fed {name} {
  return [expr {[[branch_head [dict get $::partitions $name iterm]] getNet] in $::root_nets}]
}

# TARGET
# The target is the latest of the top's register mean and the register arrival of the
# partitions fed at the root. The top's tree then gets a chain of tree buffers in front of
# each of its roots, a partition at the root a pad chain ahead of its own branch, and a
# partition on the top's tree a feed further up the tree before it is padded.
set step_ps 30.0
set top_chains [dict create]
dict for {net loads} $top_loads {
  dict set top_chains $net {}
}
set top_length 0
set top_mean [register_mean]
set target $top_mean
dict for {name entry} $partitions {
  if {[root_fed $name]} {
    set target [expr {max($target, [partition_arrival $name])}]
  }
}
utl::info FLW 147 [format "partition balance: top registers at %.1f ps, target %.1f ps, the top's tree at %d loads of %d root nets" \
  $top_mean $target [llength [concat {*}[dict values $top_loads]]] [llength $root_nets]]

# CHAINS AND PADS
for {set round 0} {$round < 6} {incr round} {
  set changed 0
  set count [expr {max(0, $top_length + round(($target - $top_mean) / $step_ps))}]
  if {$count != $top_length} {
    dict for {name loads} $top_loads {
      set net [$block findNet $name]
      dict set top_chains $name [resize_chain [dict get $top_chains $name] $net $loads [net_location $net] $count]
    }
    set top_length $count
    incr changed
  }
  dict for {name entry} $partitions {
    set pads [dict get $entry pads]
    set error [expr {[partition_arrival $name] - $target}]
    if {[llength $pads] == 0 && $error > $step_ps / 2 && ![root_fed $name]} {
      # Late on the top's tree: the branch moves up the tree by the error.
      set head [branch_head [dict get $entry iterm]]
      set here [net_arrival [$head getNet]]
      set feed [$head getNet]
      while {1} {
        set driver [net_driver $feed]
        if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
          break
        }
        set up [[[$driver getInst] findITerm A] getNet]
        if {[net_driver $up] eq "NULL"} {
          break
        }
        set feed $up
        if {$here - [net_arrival $up] >= $error - $step_ps / 2} {
          break
        }
      }
      if {$feed ne [$head getNet]} {
        $head disconnect
        $head connect $feed
        incr changed
      }
      continue
    }
    set count [expr {max(0, [llength $pads] - round($error / $step_ps))}]
    if {$count != [llength $pads]} {
      set head [branch_head [dict get $entry iterm]]
      if {[llength $pads]} {
        set head [[lindex $pads 0] findITerm A]
      }
      set net [$head getNet]
      if {[llength $pads] == 0} {
        set loads [list $head]
      } else {
        set loads {}
      }
      set pads [resize_chain $pads $net $loads [pin_center $head] $count]
      dict set partitions $name pads $pads
      incr changed
    }
  }
  estimate_parasitics -placement
  set top_mean [register_mean]
  dict for {name entry} $partitions {
    if {[root_fed $name] && [llength [dict get $partitions $name pads]] == 0} {
      set target [expr {max($target, [partition_arrival $name])}]
    }
  }
  utl::info FLW 148 [format "partition balance, round %d: %d changed, top chain %d buffers, top registers at %.1f ps, target %.1f ps" \
    $round $changed $top_length $top_mean $target]
  if {$changed == 0} {
    break
  }
}
dict for {name entry} $partitions {
  utl::info FLW 149 [format "%s: clock pin at %.1f ps, view latency %.1f ps, registers at %.1f ps, %d pad buffers, fed %s" \
    $name [late_arrival "$name/[dict get $entry pin]"] [dict get $entry latency] [partition_arrival $name] \
    [llength [dict get $entry pads]] [expr {[root_fed $name] ? "at the root" : "from the tree"}]]
}
elapsed "partition balance"
