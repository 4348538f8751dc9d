set block [ord::get_db_block]

proc size_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 70 "no abstract of $name is loaded"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc on_grid {value pitch} {
  expr {round($value / $pitch) * $pitch}
}

# DIE
# The largest 3:2 rectangle whose channels and edge strips are at most 12 um wide: the
# slices and the region table side by side with three strips across, four slices and the
# region table each with their strips up and down. The height is a multiple of 0.54 um,
# so both sides fall on the row and site grid.
lassign [size_of rpe_slice] slice_width slice_height
lassign [size_of rpe_region_table] table_width table_height
set strip_max 12.0
set strip_min 4.32
# The slices sit on a grid of 0.192 um, so each gap is kept 0.1 um short of strip_max.
set die_height [expr {min(4 * $slice_height + 5 * ($strip_max - 0.1), $table_height + 2 * $strip_max,
  ($slice_width + $table_width + 3 * $strip_max) / 1.5)}]
set die_height [expr {floor($die_height / 0.54 + 1e-9) * 0.54}]
set die_width [expr {1.5 * $die_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] \
    [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer

# PARTITIONS
# Slices stack in one column, u_slice0 at the north, all R0, so that bit i of every
# write-out bus lies at the same x and the crossbar takes the four copies straight down
# on M7. The region table stands east of them. Partitions sit on a grid of 0.432 um in x
# and 0.192 um in y, which keeps their M4 and M5 pins on the top's tracks.
# Across the die the slices and the region table leave only the three strips. The middle
# strip keeps at least strip_min for the arbiter. The region table has no pins on its east
# edge, so the east strip may shrink to the core margin. The west strip holds the input
# flops and the head of the ingress FIFO and takes the rest, up to 12 um.
set row_gap [expr {($die_height - 4 * $slice_height) / 5}]
set across [expr {$die_width - $slice_width - $table_width}]
set slice_x [expr {floor(min($strip_max, $across - $strip_min - $core_margin) / 0.432 + 1e-9) * 0.432}]
foreach index {0 1 2 3} {
  set y [on_grid [expr {$row_gap + (3 - $index) * ($slice_height + $row_gap)}] 0.192]
  dict set slice_y $index $y
  place_macro [$block findInst u_slice$index] $slice_x $y R0
}
set table_x [expr {max(ceil(($slice_x + $slice_width + $strip_min) / 0.432 - 1e-9) * 0.432,
  [on_grid [expr {($slice_x + $slice_width + $die_width - $table_width) / 2}] 0.432])}]
set table_y [on_grid [expr {($die_height - $table_height) / 2}] 0.192]
place_macro [$block findInst u_region_table] $table_x $table_y R0

# KEEP-OUTS
# No row lies over a partition or its halo, yet global placement and electrical repair
# put cells there. Hard blockages keep them in the strips and channels.
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - round($macro_halo_x * $dbu)}] [expr {[$box yMin] - round($macro_halo_y * $dbu)}] \
    [expr {[$box xMax] + round($macro_halo_x * $dbu)}] [expr {[$box yMax] + round($macro_halo_y * $dbu)}]
}

# STRIPS AND CHANNELS
set slice_bottom [dict get $slice_y 3]
set slice_top [expr {[dict get $slice_y 0] + $slice_height}]
dict set strips west $slice_x
dict set strips middle [expr {$table_x - $slice_x - $slice_width}]
dict set strips east [expr {$die_width - $table_x - $table_width}]
dict set strips south $slice_bottom
dict set strips north [expr {$die_height - $slice_top}]
dict set strips south_of_table $table_y
dict set strips north_of_table [expr {$die_height - $table_y - $table_height}]
foreach index {1 2 3} {
  dict set strips channel$index \
    [expr {[dict get $slice_y [expr {$index - 1}]] - [dict get $slice_y $index] - $slice_height}]
}
dict for {name width} $strips {
  set least [expr {$name eq "east" ? $core_margin : $strip_min}]
  if {$width > $strip_max + 1e-6 || $width < $least - 1e-6} {
    utl::error FLW 71 [format "strip %s is %.3f um, outside %.2f to %.2f um; the partition outlines do not fit a 3:2 die" \
      $name $width $least $strip_max]
  }
}
# The strips' boxes are kept in the database for the placement report of their fill.
set table_right [expr {$table_x + $table_width}]
set table_top [expr {$table_y + $table_height}]
set slice_right [expr {$slice_x + $slice_width}]
set boxes [list \
  west [list 0 0 $slice_x $die_height] \
  south [list $slice_x 0 $table_x $slice_bottom] \
  north [list $slice_x $slice_top $table_x $die_height] \
  middle [list $slice_right $slice_bottom $table_x $slice_top] \
  east [list $table_right 0 $die_width $die_height] \
  south_of_table [list $table_x 0 $table_right $table_y] \
  north_of_table [list $table_x $table_top $table_right $die_height]]
foreach index {1 2 3} {
  lappend boxes channel$index [list $slice_x [expr {[dict get $slice_y $index] + $slice_height}] \
    $slice_right [dict get $slice_y [expr {$index - 1}]]]
}
odb::dbStringProperty_create $block strips $boxes

utl::info FLW 72 [format "die %.3f x %.3f um; slice %.3f x %.3f um; region table %.3f x %.3f um" \
  $die_width $die_height $slice_width $slice_height $table_width $table_height]
utl::info FLW 73 "strips and channels (um): [dict map {name width} $strips {format %.2f $width}]"

# PINS
# Clock and reset in the middle of the west edge, the ingress pins north and south of them.
set middle [expr {$die_height / 2}]
place_pin_row {clk rst_n} west [expr {$middle - 0.5}] [expr {$middle + 0.5}]
set ingress_pins [ports_matching rx_valid rx_config rx_end rx_last rx_message* rx_region* \
  rx_offset* rx_packet* rx_credit rx_byte_en* rx_data*]
set half [expr {[llength $ingress_pins] / 2}]
place_pin_row [lrange $ingress_pins 0 [expr {$half - 1}]] west $slice_bottom [expr {$middle - 1.0}]
place_pin_row [lrange $ingress_pins $half end] west [expr {$middle + 1.0}] $slice_top

# Semaphore bus on the north edge, ending 6 um short of the north-east corner.
set semaphore_pins [ports_matching sem_valid sem_ready sem_status* sem_address* sem_increment*]
set semaphore_start [expr {$die_width - 6.0 - 0.192 * [llength $semaphore_pins]}]
place_pin_row $semaphore_pins north $semaphore_start [expr {$die_width - 6.0}]

# Scan at the south end of the east edge.
place_pin_row [ports_matching scan_en scan_in* scan_out*] east 4.0 20.0

# Write ports on the south edge. Each pin stands under the slice pin that feeds it, with wr0
# and wr1 side by side two M5 tracks apart. Pins without a slice pin (valids, readies,
# responses and constant fields) stand west of wo_grant, four M5 tracks apart. Packed under
# wo_grant, they and the address pins filled 10 um of the edge at the two-track pitch, and
# the global routes there came to 128% of the M4 tracks (run r19e).
proc slice_pin_x {name} {
  set master [[ord::get_db] findMaster rpe_slice]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    utl::error FLW 76 "rpe_slice has no pin $name"
  }
  set box [$mterm getBBox]
  expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}
}

set wanted {}
set unsourced {}
foreach pin [ports_matching wr0_* wr1_*] {
  regexp {^wr(\d)_([a-z]+)(?:\[(\d+)\])?$} $pin -> port field bit
  set source {}
  switch $field {
    wdata { set source "wo_data\[$bit\]" }
    wstrb { set source "wo_strb\[$bit\]" }
    awaddr { if {$bit >= 6} { set source "wo_line\[[expr {$bit - 6}]\]" } }
    awid { if {$bit < 6} { set source "wo_entry\[$bit\]" } }
  }
  if {$source eq ""} {
    lappend unsourced $pin
  } else {
    lappend wanted [list [expr {$slice_x + [slice_pin_x $source]}] $port $pin]
  }
}
set x [expr {$slice_x + [slice_pin_x wo_grant] - 0.192 * [llength $unsourced]}]
foreach pin $unsourced {
  lappend wanted [list $x 0 $pin]
  set x [expr {$x + 0.192}]
}
set next $strip_max
foreach entry [lsort -real -index 0 [lsort -index 1 $wanted]] {
  lassign $entry x port pin
  set track [expr {max(round(($x - 0.012) / 0.048) * 0.048 + 0.012, $next)}]
  place_pin -pin_name $pin -layer M5 -location [list $track 0] -pin_size {0.024 0.192}
  set next [expr {$track + 0.096}]
}
if {$next > $die_width - $strip_max} {
  utl::error FLW 77 "the write-port pins run to $next um, past the south edge"
}

# PORT REGISTERS
# Flattening names a port register after its port (wr0_wdata_reg, sem_address_reg), so
# the groups below miss them. Each is held within 20 um of its own pin, as in the
# partitions. A register that also feeds the logic (rx_credit_reg) stays free, because its
# input path comes from the steering logic. The scan pins are left to the chain stitching,
# and inputs that the logic leaves unread have no net.
foreach {edge patterns} {west rx_* south {wr0_* wr1_*} north sem_*} {
  set held_ports {}
  foreach name [ports_matching {*}$patterns] {
    if {[[$block findBTerm $name] getNet] ne "NULL"} {
      lappend held_ports $name
    }
  }
  hold_near_pins ports_$edge $held_ports 20.0
}

# LOGIC GROUPS
# Each group is held to its boxes by an inclusive region; other cells may still use them.
# A port register already held at its pin stays out of the group.
proc fence {name patterns boxes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set members {}
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL"} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend members $inst
        break
      }
    }
  }
  if {[llength $members] == 0} {
    utl::error FLW 74 "no instance matches $patterns for the group $name"
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
    odb::dbBox_create $region $x1 $y1 $x2 $y2
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  utl::info FLW 75 "group $name: [llength $members] instances"
}

# The ingress FIFO fills the west strip and the west mouths of the north strip and of the
# channels between the slices, under the spine. Each mouth ends past the beat pins.
set mouth 90.0
set ingress_boxes [list [list 0 0 $slice_x $die_height] \
  [list $slice_x $slice_top [expr {$slice_x + $mouth}] $die_height]]
foreach index {1 2 3} {
  lappend ingress_boxes [list $slice_x [expr {[dict get $slice_y $index] + $slice_height}] \
    [expr {$slice_x + $mouth}] [dict get $slice_y [expr {$index - 1}]]]
}

# The decoder's copy of a configuration packet stands in the north strip, east of the mouth,
# and its operand registers at the strip's east end with their muxes. Its 136 bits then run
# along the north strip, which was nearly empty, instead of along channel2. Together with
# the sequencer's move below, channel2's fill fell from 19.3% to 16.4% and CUGR's overflow
# on the placement from 7,873 to 6,578 (run r16c against run r16e).
fence config_copy {u_ingress.held_packet*} \
  [list [list [expr {$slice_x + $mouth}] $slice_top 300.0 $die_height]]
fence ingress {u_ingress.*} $ingress_boxes

# The grant register, the crossbar and the AW and W buffers of both ports fill the south
# strip.
fence write_ports {u_write_grant.* u_write_port0.* u_write_port1.*} \
  [list [list 0 0 $die_width $slice_bottom]]

# Flat synthesis names the ports' gates _N_, so the group above holds only their flops.
# Left free, 6,714 of the gates sat in the channel above the south strip and every path
# from flop to flop crossed the lowest slice twice on M7 (run r15b, 43% of the ports' cell
# area). A gate with most of its loads in the group, or in the port registers held at the
# south pins, joins it, repeated back through the fan-in until no more join.
proc join_fanin {name neighbours} {
  set block [ord::get_db_block]
  set group [$block findGroup $name]
  set near [dict create]
  set queue {}
  foreach other [$block getGroups] {
    foreach pattern [concat $name $neighbours] {
      if {[string match $pattern [$other getName]]} {
        dict set near [$other getName] 1
        lappend queue {*}[$other getInsts]
        break
      }
    }
  }
  set joined 0
  while {[llength $queue] > 0} {
    set next {}
    foreach member $queue {
      foreach iterm [$member getITerms] {
        if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} {
          continue
        }
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} {
            continue
          }
          set inst [$driver getInst]
          set master [$inst getMaster]
          if {[$inst getGroup] ne "NULL" || [$master isBlock] || [$master isSequential] ||
              [string match ICG* [$master getName]]} {
            continue
          }
          set inside 0
          set outside 0
          foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [set load_net [$output getNet]] eq "NULL"} {
              continue
            }
            incr outside [llength [$load_net getBTerms]]
            foreach load [$load_net getITerms] {
              if {![$load isInputSignal]} {
                continue
              }
              set load_group [[$load getInst] getGroup]
              if {$load_group ne "NULL" && [dict exists $near [$load_group getName]]} {
                incr inside
              } else {
                incr outside
              }
            }
          }
          if {$inside > $outside} {
            $group addInst $inst
            lappend next $inst
            incr joined
          }
        }
      }
    }
    set queue $next
  }
  utl::info FLW 76 "group $name: $joined gates of its fan-in joined"
}
join_fanin write_ports {ports_south_*}

# Combinational cells reached from the given cells, forwards through outputs or backwards
# through data inputs, up to the next flop, clock gate, partition or port.
proc cone_of {insts direction} {
  set found [dict create]
  set queue $insts
  while {[llength $queue] > 0} {
    set next {}
    foreach member $queue {
      foreach iterm [$member getITerms] {
        if {[set net [$iterm getNet]] eq "NULL"} {
          continue
        }
        if {$direction eq "forward" ? ![$iterm isOutputSignal] :
            ![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SE SI}} {
          continue
        }
        foreach other [$net getITerms] {
          if {$direction eq "forward" ? ![$other isInputSignal] : ![$other isOutputSignal]} {
            continue
          }
          set inst [$other getInst]
          set master [$inst getMaster]
          if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]] ||
              [dict exists $found [$inst getName]]} {
            continue
          }
          dict set found [$inst getName] $inst
          lappend next $inst
        }
      }
    }
    set queue $next
  }
  return $found
}

# Global placement runs without the regions and put the decoder's sequencer by the region
# table, so its state reached the FIFO's pop and credit return across the die and back
# (run r16c, -224.8 ps over 17 levels). The sequencer's flops and the gates from them to
# the FIFO's flops and the spine registers are moved together into channel2, just east of
# the FIFO's mouth (run r16e, -164.1 ps). Their fan-in stays by the table: taken along, it
# shares gates with the reply and table registers, and the paths from the slices' idle to
# those registers then failed by 263 ps (run r16d).
set sequencer {}
set fifo_side {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_config.state* $name] || [string match u_config.steer_age* $name] ||
      [string match u_config.op_* $name]} {
    lappend sequencer $inst
  } elseif {[[$inst getMaster] isSequential] && ([string match u_ingress.* $name] ||
      [string match rx_* $name] || [string match beat_* $name])} {
    lappend fifo_side $inst
  }
}
set sequencer_x [expr {$slice_x + $mouth}]
fence sequencer {u_config.state* u_config.steer_age* u_config.op_*} [list [list $sequencer_x \
  [expr {[dict get $slice_y 2] + $slice_height}] [expr {$sequencer_x + 60.0}] [dict get $slice_y 1]]]
set toward_fifo [cone_of $fifo_side backward]
set gates [dict create]
dict for {name inst} [cone_of $sequencer forward] {
  if {[dict exists $toward_fifo $name]} {
    dict set gates $name $inst
  }
}
set group [$block findGroup sequencer]
dict for {name inst} $gates {
  if {[$inst getGroup] eq "NULL"} {
    $group addInst $inst
  }
}
utl::info FLW 78 "group sequencer: [dict size $gates] gates joined"

# Sequencer fan-in
# A gate of the sequencer's fan-in joins it unless a load leads on to another register. The
# drained compare also feeds reply_valid_reg and cfg_valid_reg, so it stays by the table and
# only its last gates come west. The FIFO side and its clock gates count as the sequencer's
# own, which brings in the gates from the slices' beat_hold. On the placement WNS went from
# -164.1 to -155.8 ps and TNS from -1.19 to -0.86 ns, with CUGR's overflow at 6,813 against
# 6,578 (run r16g against run r16e). Without the FIFO side, beat_hold still failed by 60 ps
# and TNS rose to -1.26 ns (run r16f).
set own [dict create]
foreach inst [concat $sequencer $fifo_side] {
  dict set own [$inst getName] 1
}
set clock_gates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match ICG* [[$inst getMaster] getName]] &&
      ([string match u_ingress.* $name] || [string match u_steer.* $name])} {
    dict set own $name 1
    lappend clock_gates $inst
  }
}
set fanin [cone_of $sequencer backward]
set allowed [dict merge $toward_fifo [cone_of $clock_gates backward] $fanin]
set shared [dict create]
set changed 1
while {$changed} {
  set changed 0
  dict for {name inst} $allowed {
    if {[dict exists $shared $name]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
        continue
      }
      set outside [llength [$net getBTerms]]
      foreach load [$net getITerms] {
        set other [[$load getInst] getName]
        if {[$load isInputSignal] && ([dict exists $shared $other] ||
            !([dict exists $allowed $other] || [dict exists $own $other]))} {
          incr outside
        }
      }
      if {$outside > 0} {
        dict set shared $name 1
        set changed 1
        break
      }
    }
  }
}
set joined 0
dict for {name inst} $fanin {
  if {![dict exists $shared $name] && [$inst getGroup] eq "NULL"} {
    $group addInst $inst
    incr joined
  }
}
utl::info FLW 79 "group sequencer: $joined gates of its fan-in joined"

# Decoder operands
fence config_operands {reply_address* base_value* cfg_index*} [list \
  [list [expr {$table_x - 100.0}] $slice_top $table_x $die_height] \
  [list $table_x $table_top [expr {$die_width - 40.0}] $die_height]]
join_fanin config_operands {}

# The semaphore buffer sits in the strips north and east of the region table, within 40 um
# of the north-east corner, where the semaphore pins stand in both revisions.
set corner 40.0
fence semaphore {u_completion.u_buffer.*} [list \
  [list [expr {$die_width - $corner}] $table_top $die_width $die_height] \
  [list $table_right [expr {$die_height - $corner}] $die_width $table_top]]

# POWER
# The rows are cut at the partitions' halos first, as tapcell would cut them later: pdngen
# draws the followpins along the rows as they stand, and on uncut rows it ran the M1 and M2
# rails across the partitions, onto the slices' own rails and wiring (run r14b).
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y
# M1 and M2 rails and M5 and M6 straps feed the top's own rows in the strips and channels.
# M7 straps cross the partitions and drop onto their M6 supply pins. M8 and M9 straps carry
# the bumps, which stand 50 um apart on each rail, so every fourth strap of a net lies
# under a bump.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 4.65 -pitch 12.5 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 4.65 -pitch 12.5 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Above M6 the default via arrays break the deck's cut spacing, so the cut pitch is set.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {rpe_slice rpe_region_table} \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen
set level_power_grid 1
