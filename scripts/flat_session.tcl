source flow/lib/platform.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# SESSION
set corner [setting CORNER SS]
set mode [setting MODE func]
set development [setting FLAT_DEVELOPMENT 0]
set runs [setting FLAT_RUNS build/signoff]
set out [setting FLAT_OUT build/project_checks/flat]
set sdc_dir [setting FLAT_SDC_DIR constraints]
file mkdir $out
set failures 0
set lines {}
set spef_mismatches {}

set levels {rpe_slice rpe_region_table rpe_top}
set partitions {u_slice0 rpe_slice u_slice1 rpe_slice u_slice2 rpe_slice u_slice3 rpe_slice u_region_table rpe_region_table}
set memories {fakeram7_64x256 fakeregfile_128x64 fakeram_256x64 fakeram_256x128}

proc status_line {status item figure} {
  set text [format "%-4s  %-5s %-2s  %-40s %s" $status $::mode $::corner $item $figure]
  lappend ::lines $text
  puts $text
}

proc result {ok item figure} {
  if {!$ok} {
    incr ::failures
  }
  status_line [expr {$ok ? "PASS" : "FAIL"}] $item $figure
}

proc info_line {item figure} {
  status_line INFO $item $figure
}

proc cannot_run {message} {
  result 0 "session" "cannot run: $message"
  exit 2
}

proc finish {} {
  puts "session complete: $::failures failed"
  if {$::development} {
    puts "development run on netlists without the signoff layout or its parasitics: not signed off"
    exit 1
  }
  exit [expr {$::failures > 0}]
}

proc netlist_of {level} {
  set default [expr {$::development ? "build/$level/1_synth.v" : "$::runs/$level/layout/final.v"}]
  return [setting FLAT_NETLIST_$level $default]
}

proc spef_of {level} {
  set default [expr {$::development ? "" : "$::runs/$level/parasitics/$::corner.spef"}]
  return [setting FLAT_SPEF_$level $default]
}

proc need_file {path what} {
  if {![file exists $path]} {
    cannot_run "$what $path does not exist"
  }
}

# LIBERTY
# An ICG whose ENA or SE is held high passes no rising edge in OpenSTA, because the condition
# of its falling-only arc disables the default arc. The condition is taken out of a run-time
# copy of the sequential libraries, so that the registers behind every clock gate stay clocked
# in shift mode as well.
proc clock_gate_view {lib} {
  if {![string match *_SEQ_* [file tail $lib]]} {
    return $lib
  }
  set folder $::out/liberty
  set copy $folder/[file tail $lib]
  if {[file exists $copy]} {
    return $copy
  }
  file mkdir $folder
  set handle [open $lib]
  set text [read $handle]
  close $handle
  regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
  set partial $copy.[pid]
  set handle [open $partial w]
  puts -nonewline $handle $text
  close $handle
  file rename -force $partial $copy
  return $copy
}

proc read_flat_liberty {} {
  foreach lib [stdcell_libs $::corner] {
    need_file $lib "Liberty"
    read_liberty [clock_gate_view $lib]
  }
  foreach memory $::memories {
    need_file [macro_lib $memory] "Liberty"
    read_liberty [macro_lib $memory]
  }
}

# PARASITICS
# The divider is taken from each file, since a flat layout may write names with slashes under
# another divider, and put back afterwards for the names used in the reports.
proc read_parasitics {spef {instance ""}} {
  set handle [open $spef]
  set head [read $handle 4000]
  close $handle
  set divider /
  regexp -line {^\*DIVIDER\s+(\S)} $head -> divider
  sta::set_path_divider $divider
  sta::redirect_string_begin
  if {$instance eq ""} {
    set status [catch {read_spef $spef} message]
  } else {
    set status [catch {read_spef -path $instance $spef} message]
  }
  set log [sta::redirect_string_end]
  sta::set_path_divider /
  if {$status} {
    cannot_run "reading $spef: $message"
  }
  set strangers [regexp -all -inline -line {^.*not found.*$} $log]
  if {[llength $strangers]} {
    lappend ::spef_mismatches "[llength $strangers] in [file tail $spef][expr {$instance eq "" ? "" : " ($instance)"}], e.g. [regsub {^.*line \d+, } [lindex $strangers 0] {}]"
  }
}

# Every driver with a load must have its whole net annotated, across the partition boundaries
# too. Outputs that drive nothing are left out.
proc check_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set log [sta::redirect_string_end]
  set missing {}
  foreach {- name} [regexp -all -inline -line {^ (\S.*)$} $log] {
    set pin [get_pins -quiet $name]
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
    if {$net in {"" NULL}} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend missing $name
    }
  }
  set figure "[llength $missing] loaded drivers with nets not wholly annotated"
  if {[llength $missing]} {
    append figure ", e.g. [lindex $missing 0]"
  }
  result [expr {![llength $missing]}] "parasitics annotated" $figure
}

# CONSTRAINTS
# A get_* that matches nothing is only a warning in OpenSTA, so the SDC is read with its
# output captured and such a warning stops the session.
set clock_path_slew_limits {}
rename ::sta::set_slew_limit_clk ::sta::project_set_slew_limit_clk
proc ::sta::set_slew_limit_clk {clock rise_fall path_type min_max slew} {
  if {$path_type eq "clk" && $min_max eq "max"} {
    lappend ::clock_path_slew_limits [list [get_name $clock] [sta::time_sta_ui $slew]]
  }
  ::sta::project_set_slew_limit_clk $clock $rise_fall $path_type $min_max $slew
}

proc read_flat_constraints {sdc} {
  need_file $sdc "constraints"
  set ::clock_tree_built [expr {!$::development}]
  sta::redirect_string_begin
  set status [catch {uplevel #0 [list source $sdc]} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$status} {
    cannot_run "reading $sdc: $message"
  }
  set unmatched [regexp -all -inline -line {^.*(?:not found|matches? nothing|no valid objects).*$} $log]
  if {[llength $unmatched]} {
    cannot_run "$sdc names objects that do not exist: [lindex $unmatched 0]"
  }
}

# The 5% OCV derate on cells and nets, and 10% on the memories, whose views are typical only.
proc set_flat_derates {} {
  set_timing_derate -cell_delay -net_delay -early 0.95
  set_timing_derate -cell_delay -net_delay -late 1.05
  foreach memory $::memories {
    set cells [get_lib_cells -quiet */$memory]
    if {[llength $cells]} {
      set_timing_derate -cell_delay -cell_check -early 0.90 $cells
      set_timing_derate -cell_delay -cell_check -late 1.10 $cells
    }
  }
}

# FLAT DESIGN
proc load_flat_design {} {
  foreach level $::levels {
    need_file [netlist_of $level] "netlist of $level"
    if {[spef_of $level] ne ""} {
      need_file [spef_of $level] "parasitics of $level"
    }
  }
  need_file $::sdc_dir/rpe_top_$::mode.sdc "constraints"
  read_flat_liberty

  foreach level $::levels {
    read_verilog [netlist_of $level]
  }

  # A module or cell that is missing only gives a warning and a black box.
  sta::redirect_string_begin
  set status [catch {link_design rpe_top} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$status} {
    cannot_run "rpe_top does not link: $message"
  }
  set missing [regexp -all -inline -line {^.*not found.*$} $log]
  if {[llength $missing]} {
    cannot_run "rpe_top links with black boxes: [lindex $missing 0]"
  }
  foreach {instance level} $::partitions {
    set cell [get_cells -quiet $instance]
    if {![llength $cell] || [get_property $cell ref_name] ne $level || ![get_property $cell is_hierarchical]} {
      cannot_run "rpe_top holds no netlist of $level as $instance"
    }
  }

  set spefs {}
  set top_spef [spef_of rpe_top]
  if {$top_spef ne ""} {
    read_parasitics $top_spef
    lappend spefs $top_spef
  }
  foreach {instance level} $::partitions {
    set spef [spef_of $level]
    if {$spef eq ""} {
      continue
    }
    read_parasitics $spef $instance
    lappend spefs "$spef ($instance)"
  }
  read_flat_constraints $::sdc_dir/rpe_top_$::mode.sdc
  set_flat_derates
  if {!$::development} {
    set_propagated_clock [all_clocks]
  }
  set_operating_conditions -analysis_type on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  # A pin property read before the first timing update crashes OpenSTA, so the search runs here.
  worst_slack -max

  info_line "netlists" [join [lmap level $::levels {netlist_of $level}] ", "]
  info_line "parasitics" [expr {[llength $spefs] ? [join $spefs ", "] : "none (development)"}]
  info_line "clocks" [expr {$::development ? "ideal (development)" : "propagated"}]
  if {[llength $spefs]} {
    result [expr {![llength $::spef_mismatches]}] "parasitics name only netlist objects" \
      [expr {[llength $::spef_mismatches] ? [join $::spef_mismatches "; "] : "every name found"}]
  }
  if {!$::development} {
    check_annotation
  }
}
