# Block ECO clock moves

# Sourced by eco.tcl after the extracted parasitics are read and before any repair. Every
# move changes the pins of a clock net, so the ECO reroutes that net with the others.

set clock_advance_margin $::env(CLOCK_ADVANCE_MARGIN_PS)
set clock_advance_setup $::env(CLOCK_ADVANCE_SETUP_PS)
set port_skew_limit $::env(PORT_SKEW_LIMIT_PS)
set port_skew_guard $::env(PORT_SKEW_GUARD_PS)
set clock_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

proc clock_driver { iterm } {
  set driver [[$iterm getNet] getFirstOutput]
  if { $driver eq "NULL" } {
    return NULL
  }
  return [$driver getInst]
}

# Slacks are in the constraints' unit, ps
proc worst_slack_to { pins side } {
  set paths [find_timing_paths -to $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

proc refresh_timing {} {
  report_checks -path_delay max -group_path_count 1 -format end > /dev/null
}

# List the register of every data port
# Same search as the tree stage: the first register behind an input, the last ahead of an
# output.
proc eco_port_registers {} {
  set registers {}
  foreach port [get_ports {req_* res_* reg_*}] {
    if { [get_property $port direction] eq "input" } {
      set side endpoint
      set paths [find_timing_paths -from $port -path_delay max -group_path_count 1000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    } else {
      set side startpoint
      set paths [find_timing_paths -to $port -path_delay max -group_path_count 1000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    }
    foreach path $paths {
      set pin [get_property $path $side]
      if { ![get_property $pin is_port] } {
        dict set registers [[sta::sta_to_db_inst [$pin instance]] getName] 1
      }
    }
  }
  return $registers
}

# Advance late launches onto the net above their leaf
# The tree balances every branch to the 90th percentile of the register arrivals, so the
# read-back select launches 130 ps after the register port's read data captures (run 29:
# -32.8 ps into reg_rdata with 490 ps of setup to spare at the select's own inputs). A
# register that starts a failing setup path and has more than the set slack at its own
# inputs moves its clock pin onto the input net of its leaf buffer, which skips that
# buffer's delay. Port registers stay put, because the port budgets count from their tree.
set port_register_names [eco_port_registers]
set block [ord::get_db_block]
set advanced [dict create]
set upper_nets [dict create]
set_case_analysis 0 [get_ports {scan_en test_mode}]
for { set pass 1 } { $pass <= 2 } { incr pass } {
  set moves 0
  # Collect the startpoints first, since a later search frees the path objects
  set starts {}
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max $clock_advance_margin] {
    set start [get_property $path startpoint]
    if { ![get_property $start is_port] } {
      lappend starts [list [$start instance] [get_property $path slack]]
    }
  }
  foreach entry $starts {
    lassign $entry register path_slack
    set inst [sta::sta_to_db_inst $register]
    set name [$inst getName]
    if { [dict exists $advanced $name] || [dict exists $port_register_names $name] } {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if { $clock_pin eq "NULL" || [[$inst getMaster] isBlock] } {
      continue
    }
    set leaf [clock_driver $clock_pin]
    if { $leaf eq "NULL" || ![string match BUF* [[$leaf getMaster] getName]] } {
      continue
    }
    set data_pins [get_pins -of_objects $register -filter "direction==input"]
    set own_slack [worst_slack_to $data_pins max]
    if { $own_slack < $clock_advance_setup } {
      puts [format "eco clock: %s keeps its leaf, %.1f ps of setup at its inputs" $name $own_slack]
      continue
    }
    set upper [[$leaf findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $upper
    dict set advanced $name [$leaf getName]
    dict set upper_nets [$upper getName] $upper
    incr moves
    puts [format "eco clock: %s moved from leaf %s onto %s (path slack %.1f ps, own setup %.1f ps)" \
      $name [$leaf getName] [$upper getName] $path_slack $own_slack]
  }
  refresh_timing
  puts "eco clock: advance pass $pass moved $moves registers"
  if { $moves == 0 } {
    break
  }
}
unset_case_analysis [get_ports {scan_en test_mode}]

# Upsize the leaves of late port registers
# Sign-off holds every port register within the limit of the block mean at every corner.
# A port register later than the limit less the guard gets its leaf buffer, and then the
# buffer above it, one size up. The clock buffers are dont_touch for the repairs, so the
# flag is lifted for the swap and set again.
proc port_arrivals { names } {
  lassign [::clock_arrival::measure clk] clock pins means
  set late {}
  dict for {pin corners} $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if { ![dict exists $names [$inst getName]] } {
      continue
    }
    dict for {corner time} $corners {
      set over [expr { ($time - [dict get $means $corner]) * 1e12 }]
      if { $over > $::port_skew_limit - $::port_skew_guard } {
        dict set late [$inst getName] [list $corner $over]
      }
    }
  }
  return $late
}

proc upsize_clock_buffer { inst } {
  set master [[$inst getMaster] getName]
  set index [lsearch $::clock_sizes $master]
  if { $index < 0 || $index == [llength $::clock_sizes] - 1 } {
    return 0
  }
  set bigger [lindex $::clock_sizes [expr { $index + 1 }]]
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $bigger]
  $inst setDoNotTouch $touch
  puts "eco clock: [$inst getName] $master to $bigger"
  return 1
}

set resized_leaves [dict create]
for { set level 1 } { $level <= 2 } { incr level } {
  refresh_timing
  set late [port_arrivals $port_register_names]
  if { [dict size $late] == 0 } {
    break
  }
  puts "eco clock: [dict size $late] port registers within $port_skew_guard ps of the skew limit"
  dict for {name record} $late {
    lassign $record corner over
    set driver [clock_driver [[$block findInst $name] findITerm CLK]]
    for { set up 1 } { $up < $level && $driver ne "NULL" } { incr up } {
      set driver [clock_driver [$driver findITerm A]]
    }
    if { $driver eq "NULL" || [dict exists $resized_leaves [$driver getName]] } {
      continue
    }
    dict set resized_leaves [$driver getName] 1
    upsize_clock_buffer $driver
  }
}
# Upsize the drivers of slow clock edges
# Sign-off holds the clock slew to 60 ps at TT. The second round of run 29 hung three
# read-back selects on a leaf net that spans 80 um, and their clock pins reached 66 ps at
# SS and 62.5 ps at TT. From the third round on, a register clock pin over the guard at the
# slow corner gets the driver of its net one size up.
set slow_clock_drivers [dict create]
set clock_slew_pins {}
if { [info exists ::env(CLOCK_SLEW_GUARD_PS)] } {
  set clock_slew_guard $::env(CLOCK_SLEW_GUARD_PS)
  set clock_slew_pins [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"]
}
# The moved pins are not in the extracted parasitics yet, so the nets that took them get a
# larger driver without a measurement. The memories keep their clock buffers, whose delay
# sets their lead on the registers around them.
if { [llength $clock_slew_pins] } {
  dict for {name net} $upper_nets {
    set driver [[$net getFirstOutput] getInst]
    if { ![dict exists $slow_clock_drivers [$driver getName]] } {
      dict set slow_clock_drivers [$driver getName] $name
      puts "eco clock: $name took moved clock pins"
      upsize_clock_buffer $driver
    }
  }
}
foreach pin $clock_slew_pins {
  if { [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] } {
    continue
  }
  set slew [get_property $pin slew_max]
  if { $slew eq "" || $slew <= $clock_slew_guard } {
    continue
  }
  set driver [clock_driver [sta::sta_to_db_pin $pin]]
  if { $driver ne "NULL" && ![dict exists $slow_clock_drivers [$driver getName]] } {
    dict set slow_clock_drivers [$driver getName] [get_full_name $pin]
    puts [format "eco clock: %s has %.1f ps of clock slew" [get_full_name $pin] $slew]
    upsize_clock_buffer $driver
  }
}

refresh_timing
set late [port_arrivals $port_register_names]
puts [format "eco clock: %d registers advanced, %d clock buffers upsized for skew and %d for slew, %d port registers still within the guard" \
  [dict size $advanced] [dict size $resized_leaves] [dict size $slow_clock_drivers] [dict size $late]]
