read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# BROKEN COPY
# For the failure check, the scan input of one flop of a chain is left open in the
# netlist written here. The database on disk is not changed.
if {[info exists ::env(SCAN_BREAK)] && $::env(SCAN_BREAK) ne ""} {
  lassign $::env(SCAN_BREAK) chain position
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  for {set index 0} {$index <= $position} {incr index} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] &&
          [[$iterm getMTerm] getName] eq "SI"} {
        set next $iterm
      }
    }
    if {$next eq "NULL"} {
      utl::error FLW 110 "chain $chain has fewer than [expr {$position + 1}] flops of its own"
    }
    set flop [$next getInst]
    set net [[$flop findITerm QN] getNet]
  }
  [$flop findITerm SI] disconnect
  utl::info FLW 111 "scan input of [$flop getName], flop $position of chain $chain, left open"
}

# SCAN CONE
# With scan_en held at 1, a scan flop whose SE comes from scan_en (through buffers) ignores
# D, and such a clock gate ignores ENA. Only the fan-in of the scan outputs through the
# other pins is written, which gives the same shift as the whole netlist in a fraction
# of the build time. A scan flop or clock gate with any other SE keeps its whole fan-in.
# SCAN_FULL=1 writes the whole netlist.
proc buffer_cell {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

if {![info exists ::env(SCAN_FULL)] || $::env(SCAN_FULL) in {"" 0}} {
  set enable_tree [dict create]
  set pending [list [[$block findBTerm scan_en] getNet]]
  for {set index 0} {$index < [llength $pending]} {incr index} {
    set net [lindex $pending $index]
    if {$net eq "NULL" || [dict exists $enable_tree [$net getName]]} {
      continue
    }
    dict set enable_tree [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [buffer_cell [$iterm getInst]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }

  set keep [dict create]
  set cut {}
  set pending {}
  foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend pending [$bterm getNet]
    }
  }
  set seen [dict create]
  for {set index 0} {$index < [llength $pending]} {incr index} {
    set net [lindex $pending $index]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      if {[dict exists $keep [$inst getName]]} {
        continue
      }
      dict set keep [$inst getName] 1
      set master [[$inst getMaster] getName]
      set held 0
      if {[regexp {^(SDFH|ICG)} $master]} {
        set enable [[$inst findITerm SE] getNet]
        set held [expr {$enable ne "NULL" && [dict exists $enable_tree [$enable getName]]}]
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        if {($held && $pin in {D ENA}) ||
            ([[$inst getMaster] isBlock] && ![regexp {^(clk|scan_en|scan_in)} $pin])} {
          lappend cut $iterm
        } else {
          lappend pending [$iterm getNet]
        }
      }
    }
  }
  foreach iterm $cut {
    $iterm disconnect
  }
  set removed 0
  foreach inst [$block getInsts] {
    if {![dict exists $keep [$inst getName]]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  foreach net [$block getNets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  utl::info FLW 112 "scan cone: [dict size $keep] cells kept, $removed removed"
}

write_verilog $::env(SCAN_NETLIST)

# Taps, fillers and other cells without a signal pin, for empty models
set physical [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    dict set physical [$master getName] 1
  }
}
set handle [open $::env(SCAN_NETLIST).physical w]
puts $handle [join [dict keys $physical] \n]
close $handle
