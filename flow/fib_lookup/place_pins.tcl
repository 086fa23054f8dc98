# Block pin placement

proc bus_bits { name width } {
  if { $width == 1 } {
    return [list $name]
  }
  set bits {}
  for { set bit [expr { $width - 1 }] } { $bit >= 0 } { incr bit -1 } {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Build the parser's order, south to north
set pin_order [concat [bus_bits req_valid 1] [bus_bits req_tag 16]]
for { set bit 63 } { $bit >= 0 } { incr bit -1 } {
  lappend pin_order "req_dst\[$bit\]" "req_src\[$bit\]"
}
foreach { name width } {
  res_valid 1 res_tag 16 res_record 34
  reg_req 1 reg_write 1 reg_addr 22 reg_wdata 64 reg_ack 1 reg_rdata 64
  clk 1 rst_n 1 scan_en 1 test_mode 1 scan_in 8 scan_out 8
} {
  set pin_order [concat $pin_order [bus_bits $name $width]]
}

# Every port must be in the order exactly once
set block_ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [[$bterm getNet] getSigType] ni {POWER GROUND} } {
    lappend block_ports [$bterm getName]
  }
}
if { [lsort $block_ports] ne [lsort $pin_order] } {
  error "pins: ports and planned order differ"
}

# Pack the pins from the south on M4 tracks, at the pitch that brings clk level with the spine
# The request, result and register logic all sit in the band, and the clock trunk to
# the partitions' clock pins runs along the spine.
set track_offset 0.012
set track_pitch 0.048
set pin_low [expr { $core_margin + 1.0 }]
set spine_center [expr { ($grid_y0 + $partition_height + $upper_y0) / 2.0 }]
set clock_index [lsearch -exact $pin_order clk]
set pin_tracks [expr { round(($spine_center - $pin_low) / $clock_index / $track_pitch) }]
set pin_pitch [expr { $pin_tracks * $track_pitch }]
set first_track [expr { ceil(($pin_low - $track_offset) / $track_pitch) }]
puts [format "pins: %d pins on M4, pitch %.3f um" [llength $pin_order] $pin_pitch]

set index 0
foreach pin $pin_order {
  set y [expr { $track_offset + ($first_track + $index * $pin_tracks) * $track_pitch }]
  place_pin -pin_name $pin -layer M4 -location [list 0 $y] -pin_size {0.240 0.024} -force_to_die_boundary
  incr index
}
puts [format "pins: west edge from %.3f to %.3f um, clk at %.3f um" \
  [expr { $track_offset + $first_track * $track_pitch }] $y \
  [expr { $track_offset + ($first_track + $clock_index * $pin_tracks) * $track_pitch }]]
