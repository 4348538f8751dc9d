# The main mode cuts every path from the lockup latches (constraints/rpe_top_func.sdc), which
# holds only while each latch reaches nothing but scan inputs. This check traces every latch
# output through buffers and inverters and fails on any other load.
source flow/lib/platform.tcl

if {[info exists ::env(CHECK_DB)]} {
  read_db $::env(CHECK_DB)
} else {
  read_lef $tech_lef
  foreach lef $stdcell_lefs { read_lef $lef }
  read_verilog $::env(CHECK_VERILOG)
  link_design $::env(CHECK_TOP)
}
set block [ord::get_db_block]

proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB)[^_]*_ASAP7} [$master getName]]
}

proc scan_input {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master getType] eq "BLOCK"} { return [string match scan_in* $pin] }
  return [expr {$pin eq "SI"}]
}

set latches 0
set loads 0
set faults 0
foreach inst [$block getInsts] {
  if {![string match u_lockup_* [$inst getName]]} continue
  incr latches
  set front {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend front [$iterm getNet] }
  }
  set seen {}
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set master [[$load getInst] getMaster]
      if {[is_repeater $master]} {
        foreach out [[$load getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend front [$out getNet] }
        }
      } elseif {[scan_input $load]} {
        incr loads
      } else {
        incr faults
        puts "FAIL [$inst getName] reaches [[$load getInst] getName]/[[$load getMTerm] getName] ([$master getName])"
      }
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} {
        incr faults
        puts "FAIL [$inst getName] reaches the output port [$port getName]"
      }
    }
  }
}

if {$latches == 0} {
  puts "FAIL no lockup latch found"
  exit 1
}
if {$faults} {
  puts "FAIL $faults loads of $latches lockup latches are not scan inputs"
  exit 1
}
puts "PASS $latches lockup latches reach $loads scan inputs and nothing else"
