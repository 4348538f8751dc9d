read_db $::env(ECO_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# REMOVED FLOP
set flops {}
foreach inst [$block getInsts] {
  if {[string match sem_address* [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend flops [$inst getName]
  }
}
set victim [lindex [lsort -dictionary $flops] 0]
odb::dbInst_destroy [$block findInst $victim]
puts "removed flop $victim"

# MOVED CELLS
# One site east for 2,000 logic cells, past 4% of the top's 48,683.
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$moved >= 2000 || [$master isBlock] || [$master isFiller] || [$master getType] ne "CORE"} {
    continue
  }
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + 54}] $y
  incr moved
}
puts "moved $moved cells"

# MOVED PARTITION
set table [$block findInst u_region_table]
lassign [$table getLocation] x y
$table setPlacementStatus PLACED
$table setLocation $x [expr {$y + 192}]
$table setPlacementStatus FIRM
puts "moved u_region_table 0.192 um north"

# SEMAPHORE PIN BACK ON THE NORTH EDGE
set bterm [$block findBTerm sem_ready]
foreach bpin [$bterm getBPins] {
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
set x [expr {500 * $dbu}]
odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M5] [expr {$x - 12}] [expr {[$die yMax] - 96}] \
  [expr {$x + 12}] [expr {[$die yMax] + 96}]
$bpin setPlacementStatus PLACED
puts "sem_ready on the north edge"

write_db $::env(BUILD)/final.odb
