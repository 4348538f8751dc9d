source scripts/flat_session.tcl
load_flat_design
set detail $out/timing_${mode}_$corner.rpt
set excerpt $out/timing_${mode}_$corner.excerpt
set report_options {-format full_clock_expanded -fields {slew cap fanout} -digits 1}
set sections {}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

proc worst_end {min_max selection} {
  set ends [find_timing_paths {*}$selection -path_delay $min_max -group_path_count 1 -sort_by_slack]
  return [lindex $ends 0]
}

# The path's pins run from the endpoint back to the clock source, and the startpoint is the
# last clock pin before the data begins.
proc end_points {path_end} {
  set pins [lreverse [[$path_end path] pins]]
  set start [lindex $pins 0]
  foreach pin $pins {
    if {![sta::is_clock $pin]} {
      break
    }
    set start $pin
  }
  return "[get_full_name $start] to [get_full_name [lindex $pins end]]"
}

# One line for the worst setup and hold path of a selection. Both paths go to the detail file.
proc path_item {item selection} {
  set ok 1
  set figures {}
  set where ""
  foreach {side check} {max setup min hold} {
    set path_end [worst_end $side $selection]
    if {$path_end eq ""} {
      set ok 0
      lappend figures "$check: no constrained path"
      continue
    }
    set slack [ps [$path_end slack]]
    if {$slack < 0} {
      set ok 0
    }
    lappend figures "$check $slack ps"
    if {$side eq "max"} {
      set where " ([end_points $path_end])"
    }
  }
  result $ok $item "[join $figures {, }]$where"
  if {$where ne ""} {
    lappend ::sections [list $item $selection]
  }
}

# WHOLE DESIGN
foreach {side check} {max setup min hold} {
  set wns [worst_slack -$side]
  if {abs($wns) > 1e20} {
    result 0 "$check, whole design" "no constrained path"
    continue
  }
  set tns [total_negative_slack -$side]
  set count [sta::endpoint_violation_count $side]
  result [expr {$wns >= 0}] "$check, whole design" \
    [format "WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $wns $tns $count]
}

# WRITE-OUT GRANT AND OCCUPANCY (R1)
# The slice pops on the top's grant register in the same cycle, and the occupancy flops feed
# the arbiter, which subtracts its previous grant.
if {$mode eq "func"} {
  set grant_cells [get_cells -quiet u_write_grant.*]
  set grant_names [lmap cell $grant_cells {get_full_name $cell}]
  foreach slice {0 1 2 3} {
    set index [lsearch -exact $grant_names "u_write_grant.wo_grant\[$slice\]_reg"]
    if {$index < 0} {
      result 0 "R1 grant into u_slice$slice pop" "no register u_write_grant.wo_grant\[$slice\]_reg"
      continue
    }
    path_item "R1 grant into u_slice$slice pop" [list -from [lindex $grant_cells $index] -through [get_pins u_slice$slice/wo_grant]]
  }
  foreach slice {0 1 2 3} {
    if {![llength $grant_cells]} {
      result 0 "R1 occupancy of u_slice$slice to arbiter" "no register under u_write_grant"
      continue
    }
    path_item "R1 occupancy of u_slice$slice to arbiter" [list -through [get_pins u_slice$slice/wo_count*] -to $grant_cells]
  }

  # MISS AND ANSWER (R12)
  foreach slice {0 1 2 3} {
    path_item "R12 miss of u_slice$slice to arbiter" [list -through [get_pins u_slice$slice/miss_*]]
  }
  path_item "R12 arbiter to u_region_table lookup" [list -through [get_pins u_region_table/lookup_*]]
  # OpenSTA finds no path through two hierarchical pins on one net, so the answer is traced
  # through the fill pins alone, which only the table's answer flops drive.
  foreach slice {0 1 2 3} {
    path_item "R12 answer into u_slice$slice fill" [list -through [get_pins u_slice$slice/fill_*]]
  }
}

# PARTITION PORTS
foreach {instance level} $partitions {
  set inputs [get_pins -quiet $instance/* -filter "direction == input"]
  set outputs [get_pins -quiet $instance/* -filter "direction == output"]
  set inputs [lsearch -all -inline -not -exact $inputs [get_pins -quiet $instance/clk]]
  path_item "into $instance" [list -through $inputs]
  path_item "out of $instance" [list -through $outputs]
}

# REPORTS
# The detail file holds the worst paths of the design and of every item. The excerpt holds the
# result lines and the worst setup and hold paths of the design.
sta::redirect_file_begin $detail
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max {*}$report_options
report_checks -path_delay min {*}$report_options
foreach section $sections {
  lassign $section item selection
  sta::report_line "\n==== $item"
  report_checks {*}$selection -path_delay max {*}$report_options
  report_checks {*}$selection -path_delay min {*}$report_options
}
sta::redirect_file_end

sta::redirect_string_begin
report_checks -path_delay max {*}$report_options
report_checks -path_delay min {*}$report_options
set worst [sta::redirect_string_end]
set handle [open $excerpt w]
puts $handle [join $lines \n]
puts $handle "\nworst setup and hold paths, $mode mode at $corner (all paths of every item in [file tail $detail])"
puts $handle $worst
close $handle

finish
