set core_left $margin
set core_top [expr {$margin + $height}]
set core_right [expr {$margin + $width}]

# BEAT PINS
# The spine drops onto the west end of the north edge, two M5 tracks a pin.
set beat_pins [ports_matching beat_valid beat_end beat_last beat_entry* beat_region* \
  beat_offset* beat_packet* beat_byte_en* beat_data* beat_hold]
set beat_band [expr {[llength $beat_pins] * 0.096 + 1.0}]
place_pin_row $beat_pins north $core_left [expr {$core_left + $beat_band}]

# MACROS
# One row along the north edge, east of the beat pins, in the order of the data flow:
# translation cache, write-combining buffer, completion bitmaps. Each macro faces west,
# into the channel that holds its pin escapes and hold buffers, and the logic runs
# along the south half under the row. The bitmap at the east end faces east instead, toward
# its own logic: facing west, its inputs and the write-combining read data crossed the last
# memories on M6, and global routing overflowed by 2,454 there (run r16); facing east, by 176
# (run r16i).
set cache {}
set bitmap {}
foreach inst [instances_of fakeram7_64x256] {
  if {[string match *bitmap* [$inst getName]]} {
    lappend bitmap $inst
  } else {
    lappend cache $inst
  }
}
set row [concat $cache [instances_of fakeregfile_128x64] $bitmap]
set x [expr {$core_left + $beat_band}]
foreach inst $row {
  set master [$inst getMaster]
  if {$inst in $bitmap} {
    set x [expr {$x + 2 * $macro_halo_x}]
    set orient MY
  } else {
    set x [expr {$x + [macro_channel $master]}]
    set orient R0
  }
  place_macro $inst $x [expr {$core_top - [$master getHeight] / double($dbu)}] $orient
  set x [expr {$x + [$master getWidth] / double($dbu)}]
}
if {$x > $core_right - 20.0} {
  utl::error FLW 40 "the macro row ends at $x um, too close to the east edge at $core_right um"
}

# CLOCK AND RESET
set middle [expr {$die_width / 2}]
place_pin_row {rst_n clk} north [expr {$middle - 0.5}] [expr {$middle + 0.5}]

# WRITE-OUT PINS
# A band of 240 um under the write-out queue, east of the spine band, so that the top's
# M7 wires from the slices above pass between these pins. Over the lowest slice three
# buses share it, about half of its M7 tracks; at 160 um the top's global routes overflowed
# there (run r12e).
set write_out_pins [ports_matching wo_grant wo_count* wo_entry* wo_line* wo_strb* wo_data*]
set band_start [expr {$core_left + $beat_band + 4.0}]
place_pin_row $write_out_pins south $band_start [expr {$band_start + 240.0}]

# EAST PINS
# Listed from south to north: scan at the south end, as at the top, then completion,
# responses, invalidation, fill and miss.
set east_pins [ports_matching scan_out* scan_in* scan_en idle done_* resp_* invalidate \
  fill_* miss_*]
place_pin_row $east_pins east [expr {$margin + 2.0}] [expr {$core_top - 2.0}]

# PORT CELLS
hold_near_pins beat $beat_pins 20.0
hold_near_pins write_out $write_out_pins 20.0
hold_near_pins east_edge $east_pins 20.0
