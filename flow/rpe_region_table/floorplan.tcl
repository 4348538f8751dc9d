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
foreach column [list $west_column $east_column] x [list $west_x $east_x] {
  set y $core_top
  foreach inst $column {
    set y [expr {$y - [[$inst getMaster] getHeight] / double($dbu)}]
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
# On the south edge, east end, toward the top's test pins.
place_pin_row [ports_matching scan_en scan_in* scan_out*] south \
  [expr {$core_right - 20.0}] [expr {$core_right - 1.0}]

# PORT CELLS
hold_near_pins west_edge [concat $lookup_pins $answer_pins $config_pins $read_pins] 20.0
