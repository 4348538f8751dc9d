set block [ord::get_db_block]
set db [ord::get_db]

set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  utl::error FLW 10 "$design has no scan_en port"
}
set scan_en [$scan_en_port getNet]

# FLOPS TO SCAN FLOPS
# The scan data input is tied low through one tie cell per group of flops on the same
# clock net, to keep each tie net small. Chains are stitched after placement.
set tie_master [$db findMaster [lindex $tie_low 0]]
set tie_groups [dict create]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    [$scan_inst findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_inst findITerm SE] connect $scan_en
  dict lappend tie_groups [[dict get $nets CLK] getName] $scan_inst
  incr swapped
}

set ties 0
dict for {clock flops} $tie_groups {
  for {set i 0} {$i < [llength $flops]} {incr i 32} {
    set tie [odb::dbInst_create $block $tie_master scan_tie_$ties]
    set net [odb::dbNet_create $block scan_tie_net_$ties]
    [$tie findITerm [lindex $tie_low 1]] connect $net
    foreach flop [lrange $flops $i [expr {$i + 31}]] {
      [$flop findITerm SI] connect $net
    }
    incr ties
  }
}

# CLOCK GATES FROM SYNTHESIS
# Their test enable was tied low in synthesis. It joins scan_en here, and the tie cells
# left without a load are removed.
set joined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set se [$inst findITerm SE]
  set net [$se getNet]
  if {$net ne "NULL" && [$net getName] ne [$scan_en getName]} {
    $se disconnect
    $se connect $scan_en
    incr joined
  }
}
foreach inst [$block getInsts] {
  if {![string match TIELO* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm [lindex $tie_low 1]] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}
utl::info FLW 11 "scan swap: $swapped flops, $ties tie cells, $joined clock gates joined to scan_en"
