yosys -import

source flow/lib/platform.tcl
set level $::env(LEVEL)
set out $::env(BUILD)
source $::env(SETUP)

# LIBRARIES
set slow_libs [stdcell_libs SS]
foreach lib $slow_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
set macro_libs {}
foreach macro $macros {
  lappend macro_libs [macro_lib $macro]
  read_liberty -overwrite -setattr liberty_cell -lib [macro_lib $macro]
}
if {[info exists partition_macros]} {
  foreach macro $partition_macros {
    read_liberty -overwrite -setattr liberty_cell -lib [macro_lib $macro]
  }
}

# ELABORATION
set slang_args [list --top $design --ignore-assertions]
foreach module $black_boxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $design
tee -q -o $out/reports/synth_elaborated.txt stat

# ARRAYS
# Arrays are mapped to flops at their RTL word width. The memory passes of synth folded
# u_tracker.counter, which is written whole, into two words of 288 bits, and the flops then
# took names of other RTL bits, which failed the routed netlist's register match.
yosys proc
memory_collect
memory_map

# GENERIC SYNTHESIS
set kogge_stone $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $design -flatten -noabc -extra-map $kogge_stone
opt -purge

# Enables that the RTL left ungated get an ICG here. The test enable is tied low for
# now and joined to scan_en by the scan swap.
if {$synth_clock_gating} {
  clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops
}

# Flops take the name of the register they drive, for equivalence.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}
set dont_use_args {}
foreach pattern $dont_use_synth {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $seq_lib_slow {*}$dont_use_args
opt -purge

# TECHNOLOGY MAPPING
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell [lindex $min_buffer 0]"
puts $file "set_load 3.898"
close $file
set abc_lib_args {}
foreach lib [stdcell_libs SS] {
  set excluded 0
  foreach pattern $synth_vt_excluded {
    if {[string match $pattern [file tail $lib]]} {
      set excluded 1
    }
  }
  if {!$excluded} {
    lappend abc_lib_args -liberty $lib
  }
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -D $synth_period_ps \
  -constr $constraints {*}$abc_lib_args {*}$dont_use_args
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$min_buffer

# The partitions' instances carry their modules' default parameters, which a gate-level
# netlist reader does not take. No instance overrides them in the RTL.
foreach module $black_boxes {
  set text [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $text] {
    yosys setparam -unset $name t:$module
  }
}

# REPORTS
tee -q -o $out/reports/synth_check.txt check -assert -mapped
set stat_libs {}
foreach lib [concat $slow_libs $macro_libs] {
  lappend stat_libs -liberty $lib
}
tee -q -o $out/reports/synth_stat.txt stat {*}$stat_libs

proc count {selection} {
  scan [tee -q -s result.string select -count $selection] %d number
  return $number
}
set total [count t:*]
set flops [count t:DFF*]
set gates [count t:ICG*]
set buffers [count t:BUF*]
set inverters [count t:INV*]
set ties [count t:TIE*]
set slvt [count t:*_ASAP7_75t_SL]
set hard 0
foreach macro [concat $macros $black_boxes] {
  incr hard [count t:$macro]
}
set file [open $out/reports/synth_cells.txt w]
puts $file "level $level"
puts $file "cells $total"
puts $file "logic_cells [expr {$total - $buffers - $ties - $hard}]"
puts $file "flops $flops"
puts $file "clock_gates $gates"
puts $file "buffers $buffers"
puts $file "inverters $inverters"
puts $file "ties $ties"
puts $file "macros_and_partitions $hard"
puts $file "slvt_pct [format %.1f [expr {100.0 * $slvt / max(1, $total - $hard)}]]"
close $file

# Parameters that read_slang leaves on a black-box instance stop OpenSTA's reader.
foreach module $black_boxes {
  setparam -unset WRITE_QUEUE_DEPTH -unset bank t:$module
}

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
