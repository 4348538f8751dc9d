source flow/lib/common.tcl
source flow/lib/corners.tcl

read_db $out/4_2_func.odb
read_corner_views {SS FF}
set_dont_use $dont_use_place
set ::clock_tree_built 1
load_timing $::env(SHIFT_SDC)
set_wire_rc -clock -layer M5

# SHIFT HOLD
# With scan_en held high, OpenSTA passes no clock edge through a clock gate whose test
# enable is high and leaves the registers behind it untimed. Scan enable is freed here
# so that every chain link, gated or not, gets its hold check at both corners.
unset_case_analysis [get_ports scan_en]

# SCAN PATHS ONLY
# The main mode's hold repair stops short where more delay would break setup. This pass,
# timed at the shift clock's 10 ns, would repair the same data paths at the main mode's
# expense: it took the top's input paths from -427.5 to -582.9 ps of setup in the main
# mode (run r15b). The data pins see the same tree and the same minimum port delays in
# both modes, so a level with shift_hold_scan_only repairs here only what the data pins
# do not end: chain links, lockup latches and clock-gate enables.
if {[info exists shift_hold_scan_only] && $shift_hold_scan_only} {
  set data_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend data_pins [sta::find_pin "[$inst getName]/D"]
    }
  }
  set_false_path -hold -to $data_pins
  utl::info FLW 68 "shift hold repair leaves the D pins of [llength $data_pins] flops to the main mode"
}

# INPUT PATHS
# In this session the port budgets take their reference pin while scan enable still holds the
# clock gates shut, so it comes from the ungated tree alone. With the gates hung near the root
# it stood 23 ps ahead of the main mode's at FF, and this pass buffered the inputs for 264 hold
# cells that sign-off, whose shift hold equals its main-mode hold, does not need (run r28b).
# A level with shift_hold_skip_inputs leaves the paths from its inputs to the main mode.
if {[info exists shift_hold_skip_inputs] && $shift_hold_skip_inputs} {
  set_false_path -hold -from [all_inputs -no_clocks]
  utl::info FLW 69 "shift hold repair leaves the paths from [llength [all_inputs -no_clocks]] inputs to the main mode"
}

estimate_parasitics -placement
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
  utl::warn FLW 63 "shift hold repair stopped: $message"
}
elapsed "shift hold repair"
if {[info exists hold_delay_cells]} {
  set_dont_use [get_lib_cells $hold_delay_cells]
}

if {[llength $black_boxes] > 0} {
  detailed_placement -max_displacement {60 60}
} else {
  detailed_placement
}
check_placement
estimate_parasitics -placement
write_stage 4_3_shift

source flow/lib/report.tcl
report_stage cts_shift
report_corners cts_shift
