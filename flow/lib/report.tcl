proc report_stage {stage} {
  global out level
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # TIMING
  set file $out/reports/${stage}_timing.txt
  report_tns > $file
  report_wns >> $file
  report_worst_slack -max >> $file
  report_worst_slack -min >> $file
  group_path -name inputs -from [all_inputs]
  group_path -name outputs -to [all_outputs]
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $file
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file

  # PATH SUMMARY
  # One line a path: slack, start, end, cell stages and the stages that are not buffers
  # or inverters.
  set file [open $out/reports/${stage}_paths.txt w]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 \
      -sort_by_slack] {
    set stages 0
    set logic 0
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
        continue
      }
      incr stages
      if {![regexp {^(BUF|INV|HB)} [get_property [get_cells -of_objects $pin] ref_name]]} {
        incr logic
      }
    }
    puts $file [format "%8.1f %-50s %-50s %3d %3d" [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]] $stages $logic]
  }
  close $file

  # AREA AND CELLS
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  set counts [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] ne "CORE"} {
      continue
    }
    incr cells
    regexp {^([A-Z]+)} [$master getName] -> family
    dict incr counts $family
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]

  # THRESHOLD VOLTAGES
  # The SLVT share counts the cells that the target check counts: standard cells with a
  # signal pin, so fillers, decaps, taps and macros are left out.
  set logic_masters [dict create]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
      }
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          dict set logic_masters [$master getName] 1
          break
        }
      }
    }
  }
  set logic_cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $logic_masters $name]} {
      continue
    }
    incr logic_cells
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }

  set worst [sta::worst_slack_cmd max]
  set total [sta::total_negative_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set summary [dict create level $level stage $stage \
    wns_ps [format %.1f [expr {min(0, $worst * 1e12)}]] \
    tns_ps [format %.1f [expr {$total * 1e12}]] \
    worst_slack_ps [format %.1f [expr {$worst * 1e12}]] \
    hold_slack_ps [format %.1f [expr {$hold * 1e12}]] \
    cells $cells cell_area_um2 [format %.1f $cell_area] macro_area_um2 [format %.1f $macro_area] \
    core_area_um2 [format %.1f $core_area] \
    utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] \
    slvt_pct [format %.1f [expr {100.0 * $slvt / max(1, $logic_cells)}]]]
  set file [open $out/reports/${stage}_summary.txt w]
  dict for {key value} $summary {
    puts $file "$key $value"
  }
  puts $file "families [lsort -stride 2 -index 1 -integer -decreasing $counts]"
  close $file
  utl::info FLW 50 "$stage: [dict get $summary worst_slack_ps] ps worst slack,\
    [dict get $summary tns_ps] ps TNS, [dict get $summary utilization_pct]% utilization"
}
