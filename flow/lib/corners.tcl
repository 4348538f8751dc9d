# CORNER VIEWS
# The FF and SS libraries differ in the arcs of a few XOR and half-adder cells, which
# OpenSTA reports once per arc when both are loaded.
suppress_message STA 1111
suppress_message STA 1140

proc read_corner_views {corners} {
  global macros black_boxes
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [stdcell_libs $corner] {
      read_liberty -corner $corner $lib
    }
    foreach macro $macros {
      read_liberty -corner $corner [macro_lib $macro]
    }
    foreach partition $black_boxes {
      read_liberty -corner $corner [partition_lib $partition $corner]
    }
  }
}

# CORNER FIGURES
# Setup is judged at SS and hold at FF, each on its own corner, and added to the
# stage summary that report_stage wrote.
proc report_corners {stage} {
  global out
  set block [ord::get_db_block]
  set summary [open $out/reports/${stage}_summary.txt a]
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    set setup [sta::worst_slack_scene $scene max]
    set hold [sta::worst_slack_scene $scene min]
    puts $summary [format "setup_%s_ps %.1f" $corner [expr {$setup * 1e12}]]
    puts $summary [format "tns_%s_ps %.1f" $corner [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]]
    puts $summary [format "hold_%s_ps %.1f" $corner [expr {$hold * 1e12}]]
  }
  set counts [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(HB|BUF|CLKBUF)} $master] && [string match hold* [$inst getName]]} {
      dict incr counts hold_buffers
    }
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
      dict incr counts clock_buffers
    }
  }
  dict for {key value} $counts {
    puts $summary "$key $value"
  }
  close $summary
}
