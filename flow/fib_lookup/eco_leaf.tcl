# Block ECO leaves and launch buffers

# Sourced by eco.tcl in the third round, after the extracted parasitics are read and
# before any repair.

proc leaf_centre { iterms } {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found px py
    set x [expr { $x + $px }]
    set y [expr { $y + $py }]
  }
  set count [llength $iterms]
  return [list [expr { $x / $count }] [expr { $y / $count }]]
}

proc pin_distance { first second } {
  lassign [$first getAvgXY] found x0 y0
  lassign [$second getAvgXY] found x1 y1
  return [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
}

# Give far register clock pins a leaf of their own
# The third round hung three read-back selects on the bus gate's net two levels up its
# branch, 80 um from the driver, and their clock pins reached 65.3 ps of slew at TT (limit
# 60). Upsizing that driver gained nothing, since the wire sets the slew. Register clock
# pins over the guard at the slow corner whose driver lies farther than the set span get a
# new buffer at their centre, which gives back that buffer's delay on their launches.
set leaf_span [expr { $::env(CLOCK_LEAF_SPAN_UM) * 1000 }]
set leaf_cell [[ord::get_db] findMaster $::env(CLOCK_LEAF_CELL)]
set leaf_guard $::env(CLOCK_SLEW_GUARD_PS)
set far_pins [dict create]
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
  set iterm [sta::sta_to_db_pin $pin]
  if { [[[$iterm getInst] getMaster] isBlock] } {
    continue
  }
  set slew [get_property $pin slew_max]
  if { $slew eq "" || $slew <= $leaf_guard } {
    continue
  }
  set driver [[$iterm getNet] getFirstOutput]
  if { $driver eq "NULL" } {
    continue
  }
  set distance [pin_distance $driver $iterm]
  puts [format "eco leaf: %s %.1f ps of clock slew, %.1f um from %s" [get_full_name $pin] $slew \
    [expr { $distance / 1000.0 }] [[$driver getInst] getName]]
  if { $distance > $leaf_span } {
    dict lappend far_pins [[$iterm getNet] getName] $iterm
  }
}

set leaves 0
dict for {net_name iterms} $far_pins {
  incr leaves
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  lassign [leaf_centre $iterms] x y
  set name eco_clock_leaf_$leaves
  set buffer [odb::dbInst_create $block $leaf_cell $name]
  $buffer setOrient R0
  $buffer setLocation [expr { int($x) }] [expr { int($y) }]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setDoNotTouch 1
  puts [format "eco leaf: %s at (%.1f, %.1f) um drives %d clock pins of %s" $name \
    [expr { $x / 1000.0 }] [expr { $y / 1000.0 }] [llength $iterms] $net_name]
}
puts "eco leaf: $leaves clock leaves"

# Buffer slow launches beside their register
# In block run 31 every setup path within 20 ps of zero starts at a read station register
# of segment 0, whose SDFHx1 drives 60 um of wire to the first buffer of the read-back
# word (217 ps of slew and 142.7 ps of clock-to-output at SS). A register that starts a path
# within the setup margin, with an output slew over the set limit, gets a buffer beside it
# for its loads beyond the span. Near loads such as the next scan input stay on the register.
report_checks -path_delay max -group_path_count 1 -format end > /dev/null
set launch_slew $::env(LAUNCH_SLEW_PS)
set launch_span [expr { $::env(LAUNCH_SPAN_UM) * 1000 }]
set launch_cell $::env(LAUNCH_BUFFER)
set_case_analysis 0 [get_ports {scan_en test_mode}]
set starts {}
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max $::env(SETUP_MARGIN_PS)] {
  set start [get_property $path startpoint]
  if { ![get_property $start is_port] } {
    lappend starts [get_full_name $start]
  }
}
unset_case_analysis [get_ports {scan_en test_mode}]

set launches 0
foreach start_name [lsort -unique $starts] {
  set pin [get_pins $start_name]
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if { [[$inst getMaster] isBlock] || ![$iterm isOutputSignal] } {
    continue
  }
  set slew [get_property $pin slew_max]
  if { $slew eq "" || $slew <= $launch_slew } {
    continue
  }
  set far_loads {}
  foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
    if { [pin_distance $iterm [sta::sta_to_db_pin $load]] > $launch_span } {
      lappend far_loads $load
    }
  }
  if { [llength $far_loads] == 0 } {
    puts [format "eco launch: %s %.1f ps, no load beyond the span, left to repair" $start_name $slew]
    continue
  }
  incr launches
  lassign [$iterm getAvgXY] found x y
  set name eco_launch_$launches
  insert_buffer -buffer_cell $launch_cell -load_pins $far_loads \
    -location [list [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]] \
    -buffer_name $name -net_name ${name}_net
  puts [format "eco launch: %s %.1f ps of slew, %s beside it for %d far loads" $start_name $slew \
    $name [llength $far_loads]]
}
puts "eco launch: $launches launch buffers"

# Repeat long wires whose load stays near the slew limit
# Block run 34 failed sign-off's slew item on one read-back register's D pin (335.3 ps at SS,
# limit 320): its net runs 115 um west and 53 um north from a BUFx16f near the driver's end,
# with 39.2 fF of wire, and no buffer drives that wire's far end under the limit. Its route
# has no detour, so the slew step leaves it, and design repair, which rebuffers on estimates
# of the straight span, changed nothing on it in either round. The flow's extraction read it
# at 324.1 ps, under sign-off's, so the guard lies below the limit. A load pin over the guard
# whose driver lies farther than the set span gets a repeater at the centre of the box between
# them, which keeps the Manhattan length of its path.
if { [info exists ::env(WIRE_SLEW_GUARD_PS)] } {
  set wire_guard $::env(WIRE_SLEW_GUARD_PS)
  set wire_span [expr { $::env(WIRE_SPAN_UM) * 1000 }]
  set wire_cell $::env(WIRE_REPEATER)
  set_max_transition $wire_guard [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set wire_report [sta::redirect_string_end]
  set_max_transition 320 [current_design]
  set wire_pins {}
  foreach line [split $wire_report \n] {
    if { [regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> pin limit slew slack] } {
      lappend wire_pins [list $pin $slew]
    }
  }
  puts "eco wire: [llength $wire_pins] pins over $wire_guard ps on the extracted parasitics"
  set wires 0
  foreach entry $wire_pins {
    lassign $entry pin_name slew
    set load [sta::sta_to_db_pin [get_pins $pin_name]]
    if { $load eq "NULL" || [$load getIoType] ne "INPUT" || [[[$load getInst] getMaster] isBlock] } {
      continue
    }
    set net [$load getNet]
    if { [$net getSigType] eq "CLOCK" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    set distance [pin_distance $driver $load]
    if { $distance <= $wire_span } {
      puts [format "eco wire: %s %.1f ps, %.1f um from its driver, left to repair" $pin_name $slew \
        [expr { $distance / 1000.0 }]]
      continue
    }
    lassign [$driver getAvgXY] found xd yd
    lassign [$load getAvgXY] found xl yl
    set x [expr { ($xd + $xl) / 2000.0 }]
    set y [expr { ($yd + $yl) / 2000.0 }]
    incr wires
    set name eco_wire_$wires
    insert_buffer -buffer_cell $wire_cell -load_pins [list [get_pins $pin_name]] \
      -location [list $x $y] -buffer_name $name -net_name ${name}_net
    puts [format "eco wire: %s %.1f ps, %.1f um from %s, %s at (%.1f, %.1f) um" $pin_name $slew \
      [expr { $distance / 1000.0 }] [[$driver getInst] getName] $name $x $y]
  }
  puts "eco wire: $wires repeaters"
}
