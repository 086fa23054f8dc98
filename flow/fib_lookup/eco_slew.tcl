# Block ECO repeaters for detoured nets

# Sourced by eco.tcl in the first and second rounds, after the extracted parasitics are read
# and before any repair.

# Put a repeater where a detoured slew violator turns away
# Run 30 left two read-back words over the limit (450.7 ps at SS). Each runs 88 um from a
# hold buffer in the spine to the read station below u_src_lo, but its route goes east along
# the spine on M2, down the partition's east edge and back west, about 280 um, because M7 over
# the partition is full. The repairs time a changed net on placement estimates, which see the
# straight 88 um and find nothing to repair. A BUFx16f in place of the driver still leaves
# 354 ps, and double-width wires on these nets stopped the router at 45 RECTONLY markers on
# M4 to M6, since a wide wire's turns are not rectangles. A net whose routed extent exceeds
# the straight span between driver and load by more than the set detour gets a buffer for
# that load at the far edge of its route guides, level with the driver, where the route turns.
set detour_limit [expr { $::env(SLEW_DETOUR_UM) * 1000 }]
set repeater_cell $::env(SLEW_REPEATER)
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set slew_pins {}
foreach line [split $slew_report \n] {
  if { [regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> pin limit slew slack] } {
    lappend slew_pins [list $pin $slew]
  }
}
puts "eco slew: [llength $slew_pins] pins over the slew limit on the extracted parasitics"

set repeaters 0
# Only load pins are taken. The report also lists driver pins, and insert_buffer given a
# driver as its load moves that driver onto the new buffer's output net: the clean build's
# first round did so on 45 drivers, each net then with two drivers and a buffer with none.
# A driver over the limit has its far loads in the report as well.
set driver_pins 0
foreach entry $slew_pins {
  lassign $entry pin_name slew
  set load [sta::sta_to_db_pin [get_pins $pin_name]]
  if { $load eq "NULL" || [$load getIoType] ne "INPUT" } {
    incr driver_pins
    continue
  }
  set net [$load getNet]
  set driver [$net getFirstOutput]
  set guides [$net getGuides]
  if { $driver eq "NULL" || [llength $guides] == 0 } {
    puts "eco slew: $pin_name has no driver or no route guides, left"
    continue
  }
  lassign [$driver getAvgXY] found xd yd
  lassign [$load getAvgXY] found xl yl
  set x0 [set x1 $xd]
  set y0 [set y1 $yd]
  foreach guide $guides {
    set box [$guide getBox]
    set x0 [expr { min($x0, [$box xMin]) }]
    set x1 [expr { max($x1, [$box xMax]) }]
    set y0 [expr { min($y0, [$box yMin]) }]
    set y1 [expr { max($y1, [$box yMax]) }]
  }
  set detour_x [expr { ($x1 - $x0) - abs($xd - $xl) }]
  set detour_y [expr { ($y1 - $y0) - abs($yd - $yl) }]
  if { $detour_x >= $detour_y && $detour_x > $detour_limit } {
    set x [expr { $x1 - max($xd, $xl) > min($xd, $xl) - $x0 ? $x1 - 2000 : $x0 + 2000 }]
    set y $yd
  } elseif { $detour_y > $detour_limit } {
    set y [expr { $y1 - max($yd, $yl) > min($yd, $yl) - $y0 ? $y1 - 2000 : $y0 + 2000 }]
    set x $xd
  } else {
    puts [format "eco slew: %s %.1f ps, route within %.1f um of its span, left to repair" $pin_name $slew \
      [expr { max($detour_x, $detour_y) / 1000.0 }]]
    continue
  }
  incr repeaters
  set name eco_repeater_$repeaters
  insert_buffer -buffer_cell $repeater_cell -load_pins [list [get_pins $pin_name]] \
    -location [list [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]] \
    -buffer_name $name -net_name ${name}_net
  puts [format "eco slew: %s %.1f ps, route %.1f by %.1f um for a span of %.1f by %.1f um, %s at (%.1f, %.1f) um" \
    $pin_name $slew [expr { ($x1 - $x0) / 1000.0 }] [expr { ($y1 - $y0) / 1000.0 }] \
    [expr { abs($xd - $xl) / 1000.0 }] [expr { abs($yd - $yl) / 1000.0 }] $name \
    [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]]
}
puts "eco slew: $repeaters repeaters, $driver_pins driver or port pins left to repair"
