set core_left $margin
set core_bottom $margin
set core_top [expr {$margin + $height}]
set core_right [expr {$margin + $width}]

# MACROS
# Two columns flush with the north-east corner, every macro facing west. The west column
# holds the descriptor banks and one page-list bank, the east column the other three
# page-list banks. The east column's pins escape through the channel between the columns
# and over the west column on M5 and M6. The logic fills the west strip and the rows
# south of the columns.
set descriptors [instances_of fakeram_256x64]
set pages [instances_of fakeram_256x128]
set west_column [concat $descriptors [lindex $pages 0]]
set east_column [lrange $pages 1 end]

proc column_width {column} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width 0.0
  foreach inst $column {
    set width [expr {max($width, [[$inst getMaster] getWidth] / double($dbu))}]
  }
  return $width
}

set east_x [expr {$core_right - [column_width $east_column]}]
set west_x [expr {$east_x - [macro_channel [[lindex $east_column 0] getMaster]] \
  - [column_width $west_column]}]
# A memory's read_data[0] pin lies 48 nm above its bottom edge, and its access wire broke
# the M4 spacing to the obstruction of a memory stacked flush below it (runs r07g, r13a).
# The memories in a column therefore stand macro_gap apart.
set macro_gap 0.48
foreach column [list $west_column $east_column] x [list $west_x $east_x] {
  set y [expr {$core_top + $macro_gap}]
  foreach inst $column {
    set y [expr {$y - $macro_gap - [[$inst getMaster] getHeight] / double($dbu)}]
    place_macro $inst $x $y R0
  }
  if {$y < $core_bottom + 20.0} {
    utl::error FLW 41 "the macro column at x $x um reaches down to $y um"
  }
}
set logic_right [expr {$west_x - [macro_channel [[lindex $west_column 0] getMaster]]}]

# WEST PINS
# From south to north: lookups and answers in the middle, configuration above them and
# read answers at the north end, next to the configuration logic.
set lookup_pins [ports_matching lookup_valid lookup_mask* lookup_region* lookup_page*]
set answer_pins [ports_matching answer_valid answer_mask* answer_error answer_frame* answer_limit*]
set config_pins [ports_matching cfg_valid cfg_write cfg_page cfg_index* cfg_wdata*]
set read_pins [ports_matching ready cfg_done cfg_rdata*]
set quarter [expr {$height / 4}]
place_pin_row [concat $lookup_pins $answer_pins] west [expr {$core_bottom + $quarter}] \
  [expr {$core_bottom + 2 * $quarter}]
place_pin_row {rst_n clk} west [expr {$core_bottom + 2 * $quarter}] \
  [expr {$core_bottom + 2 * $quarter + 1.0}]
place_pin_row $config_pins west [expr {$core_bottom + 2 * $quarter + 1.0}] \
  [expr {$core_bottom + 3 * $quarter}]
place_pin_row $read_pins west [expr {$core_bottom + 3 * $quarter}] [expr {$core_top - 1.0}]

# SCAN PINS
# The stitcher cuts the flops into one strip a chain across the edge that holds the scan
# pins and starts and ends each chain at that edge. From the south edge its strips were
# 1 um wide and ran the whole 200 um flop band of the west strip, so chain ends stood up
# to 330 um from their pins (run r13a). On the west edge the strips are cut by height,
# and each pair of pins stands at the height of its own strip: scan_in a quarter of the
# strip above its foot, scan_out a quarter below its head. The heights follow the spread
# of the flops in the placement of run r13a.
set scan_in_heights {113.9 134.1 150.3 159.1 163.1 166.9 170.7 174.9 179.3 183.7 188.5 194.8 203.4 219.0 239.9 280.3}
set scan_out_heights {124.5 142.9 155.3 161.1 165.0 168.8 172.7 177.2 181.4 185.7 191.4 198.0 211.0 225.7 259.9 300.5}

# Each pin takes the nearest M4 track at least two tracks clear of the pins placed so far.
set taken {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
    set box [$bterm getBBox]
    if {[$box xMin] <= 0} {
      lappend taken [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
  }
}
proc place_west_pin {pin height} {
  set track [expr {round(($height - 0.012) / 0.048) * 0.048 + 0.012}]
  for {set step 0} {$step < 100} {incr step} {
    set candidate [expr {$track + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * 0.048}]
    set clear 1
    foreach other $::taken {
      if {abs($other - $candidate) < 0.095} {
        set clear 0
        break
      }
    }
    if {$clear} {
      place_pin -pin_name $pin -layer M4 -location [list 0 $candidate] -pin_size {0.192 0.024}
      lappend ::taken $candidate
      return
    }
  }
  utl::error FLW 42 "no free M4 track near $height um for $pin"
}
for {set k 0} {$k < 16} {incr k} {
  place_west_pin "scan_in\[$k\]" [lindex $scan_in_heights $k]
  place_west_pin "scan_out\[$k\]" [lindex $scan_out_heights $k]
}

# Scan enable stays on the south edge, east end, toward the top's test pins.
place_pin_row scan_en south [expr {$core_right - 2.0}] [expr {$core_right - 1.0}]

# PORT CELLS
hold_near_pins west_edge [concat $lookup_pins $answer_pins $config_pins $read_pins] 20.0
