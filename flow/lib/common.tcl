source flow/lib/platform.tcl
set level $::env(LEVEL)
set out $::env(BUILD)
source $::env(SETUP)
set_thread_count $::env(THREADS)
suppress_message STA 1212
file mkdir $out/reports

# PARTITION VIEWS
# A partition is read by its routed views once they exist, and by its placed abstract until
# then. From the top's clock tree on (TREE_VIEWS), the views of the partition's clock tree
# stand in for the routed ones, because the placed abstract loads its clock pin with every
# register (18.5 ns of slew at a slice's clock pin). PARTITION_VIEWS_<partition> names
# another folder of views under the partition's build.
set corner_roles {SS slow TT typical FF fast}

proc partition_view_dir {partition} {
  set override PARTITION_VIEWS_$partition
  if {[info exists ::env($override)] && $::env($override) ne ""} {
    set folder build/$partition/$::env($override)
    if {![file exists $folder/$partition.lef]} {
      utl::error FLW 22 "no views of $partition in $folder"
    }
    return $folder
  }
  if {[file exists build/$partition/views/$partition.lef]} {
    return build/$partition/views
  }
  if {[info exists ::env(TREE_VIEWS)] && $::env(TREE_VIEWS)} {
    if {![file exists build/$partition/views_cts/$partition.lef]} {
      utl::error FLW 23 "no clock-tree views of $partition in build/$partition/views_cts"
    }
    return build/$partition/views_cts
  }
  return {}
}

proc partition_lef {partition} {
  set folder [partition_view_dir $partition]
  if {$folder eq ""} {
    return build/$partition/$partition.lef
  }
  return $folder/$partition.lef
}

proc partition_lib {partition corner} {
  set folder [partition_view_dir $partition]
  if {$folder eq ""} {
    return build/$partition/${partition}_$corner.lib
  }
  return $folder/${partition}_[dict get $::corner_roles $corner].lib
}

# VIEWS
proc read_physical_views {} {
  global tech_lef stdcell_lefs macros black_boxes
  read_lef $tech_lef
  foreach lef $stdcell_lefs {
    read_lef $lef
  }
  foreach macro $macros {
    read_lef [macro_lef $macro]
  }
  foreach partition $black_boxes {
    read_lef [partition_lef $partition]
  }
}

proc read_timing_views {corner} {
  global macros black_boxes
  foreach lib [stdcell_libs $corner] {
    read_liberty $lib
  }
  foreach macro $macros {
    read_liberty [macro_lib $macro]
  }
  foreach partition $black_boxes {
    read_liberty [partition_lib $partition $corner]
  }
}

# CONSTRAINTS
# A get_* that matches nothing is only a warning in OpenSTA. The SDC is read with the
# log captured, and such a warning stops the flow.
proc read_constraints {sdc} {
  utl::teeStringBegin
  set status [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$status} {
    utl::error FLW 20 "reading $sdc failed: $message"
  }
  set unmatched [regexp -all -inline -line {^.*STA-\d+.*(?:not found|matches? nothing|no valid objects).*$} $log]
  if {[llength $unmatched] > 0} {
    utl::error FLW 21 "$sdc names objects that do not exist:\n[join $unmatched \n]"
  }
}

# Signoff derates: 5% on cells and nets, 10% on macros with a typical view only.
proc set_derates {} {
  global macros
  set_timing_derate -cell_delay -net_delay -early 0.95
  set_timing_derate -cell_delay -net_delay -late 1.05
  foreach macro $macros {
    set cells [get_lib_cells */$macro]
    set_timing_derate -cell_delay -early 0.90 $cells
    set_timing_derate -cell_delay -late 1.10 $cells
    set_timing_derate -cell_check -early 0.90 $cells
    set_timing_derate -cell_check -late 1.10 $cells
  }
}

proc load_timing {sdc} {
  global platform_dir
  read_constraints $sdc
  source $platform_dir/setRC.tcl
  set_derates
}

proc write_stage {name} {
  global out
  write_db $out/$name.odb
}

set flow_start [clock seconds]
proc elapsed {step} {
  utl::info FLW 2 "$step done at [expr {[clock seconds] - $::flow_start}] s"
}
