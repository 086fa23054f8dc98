# Block post-route threshold swaps
#
# The last step of the post-route ECO. It changes only the threshold flavour of combinational
# cells (RVT to LVT, LVT to SLVT). In this kit the three flavours of a cell have the same
# outline, pins and obstructions and differ only in their threshold implant layers, so no wire,
# placement or net changes, and the extracted parasitics of the routed database stay exact.
# Each round before it reroutes the whole die (about an hour), whatever it changes; this step
# needs no route. It repairs:
#   - functional setup at the slow corner, on the cells of every path under the margin;
#   - slew, on the driver of every net with a pin over the guard.
# A swap that leaves a cell's output pin under the hold margin is undone, unless that pin's
# hold slack was already lower before the swap and did not fall.

source [file dirname [info script]]/settings.tcl
source $flow_dir/../common/clock_report.tcl
set_thread_count $::env(THREADS)

read_db $::env(INPUT)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
read_block_liberty
set ::clock_tree_built 1
read_block_sdc
set block [ord::get_db_block]
set db [ord::get_db]

# Times in the constraints' unit, ps
set setup_margin $::env(SETUP_MARGIN_PS)
set hold_margin $::env(HOLD_MARGIN_PS)
set slew_guard [expr { $::env(SLEW_LIMIT_PS) * (100.0 - $::env(SLEW_MARGIN_PERCENT)) / 100.0 }]
set max_passes $::env(MAX_PASSES)

foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF_DIR)/7_route_$corner.spef
}

proc functional_setup {} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set slack [expr { [sta::worst_slack_scene [sta::find_scene slow] max] * 1e12 }]
  unset_case_analysis [get_ports {scan_en test_mode}]
  return $slack
}

proc worst_slew {} {
  set worst 0.0
  set worst_pin ""
  foreach pin [get_pins -of_objects [get_nets *]] {
    if { [$pin is_top_level_port] || [[[sta::sta_to_db_inst [$pin instance]] getMaster] getType] ne "CORE" } {
      continue
    }
    set slew [get_property $pin slew_max]
    if { $slew > $worst } {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  return [list $worst $worst_pin]
}

proc report_state { label } {
  puts "eco vt: $label"
  report_corner_slacks
  puts [format "func: worst setup slack %.1f ps" [functional_setup]]
  lassign [worst_slew] slew pin
  puts [format "slew: worst %.1f ps at %s" $slew $pin]
}

# The next faster flavour of a master, or "" where there is none or it would not fit exactly
proc faster_master { master } {
  global db
  set name [$master getName]
  if { [regexp {^(.*_75t_)R$} $name -> stem] } {
    set target ${stem}L
  } elseif { [regexp {^(.*_75t_)L$} $name -> stem] } {
    set target ${stem}SL
  } else {
    return ""
  }
  set faster [$db findMaster $target]
  if { $faster eq "NULL" } {
    return ""
  }
  if { [$faster getWidth] != [$master getWidth] || [$faster getHeight] != [$master getHeight] } {
    return ""
  }
  set pins {}
  foreach mterm [$master getMTerms] {
    lappend pins [$mterm getName]
  }
  set faster_pins {}
  foreach mterm [$faster getMTerms] {
    lappend faster_pins [$mterm getName]
  }
  if { [lsort $pins] ne [lsort $faster_pins] } {
    return ""
  }
  if { [llength [get_lib_cells -quiet */$target]] < 2 } {
    return ""
  }
  return $faster
}

# Combinational standard cells off the clock network
proc swappable { inst } {
  set master [$inst getMaster]
  if { [$master getType] ne "CORE" || [$master isSequential] || [$inst isDoNotTouch] } {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "CLOCK" } {
      return 0
    }
  }
  return 1
}

# The output pins of a cell, as timing pins
proc output_pins { inst } {
  set pins {}
  set sta_inst [sta::find_instance [$inst getName]]
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      lappend pins [$sta_inst find_pin [[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

proc hold_slack { inst } {
  set worst 1e30
  foreach pin [output_pins $inst] {
    set slack [get_property $pin slack_min]
    if { $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# Swap through the timer, which updates the graph and every corner's cell
proc swap_master { inst master } {
  set lib_cell [lindex [get_lib_cells */[$master getName]] 0]
  if { ![replace_cell [sta::find_instance [$inst getName]] $lib_cell] || [$inst getMaster] ne $master } {
    error "eco vt: [$inst getName] could not be swapped to [$master getName]"
  }
}

# Swap every instance given one flavour faster, and undo the swaps that break the hold guard
set swaps 0
set undone 0
proc swap_faster { insts reason } {
  global swap_log swaps undone hold_margin
  set done {}
  foreach inst $insts {
    set faster [faster_master [$inst getMaster]]
    if { $faster eq "" } {
      continue
    }
    lappend done [list $inst [$inst getMaster] [hold_slack $inst]]
    swap_master $inst $faster
  }
  set kept 0
  foreach record $done {
    lassign $record inst master hold_before
    set hold_after [hold_slack $inst]
    if { $hold_after < $hold_margin && $hold_after < $hold_before } {
      swap_master $inst $master
      incr undone
      puts $swap_log [format "%s %s undone: hold %.1f ps" [$inst getName] [$master getName] $hold_after]
      continue
    }
    incr kept
    incr swaps
    puts $swap_log [format "%s %s -> %s (%s)" [$inst getName] [$master getName] \
      [[$inst getMaster] getName] $reason]
  }
  return $kept
}

# The check: a fresh session on the written database. In the session that swaps, the flow
# mode's setup (test controls free at the functional clock, scan_en binding) read -770.9 ps at
# SS after the swaps, where a fresh read of the written database gives -265.5 ps as before them;
# the functional and hold figures agreed. Only the fresh session's figures are reported.
# It fails on a functional setup or hold miss, or a slew over the limit at a standard cell.
if { [info exists ::env(CHECK_ONLY)] && $::env(CHECK_ONLY) } {
  report_state "check of the written database, on the extracted parasitics"
  set misses {}
  set func [functional_setup]
  if { $func < 0 } {
    lappend misses [format "functional setup %.1f ps" $func]
  }
  foreach corner {slow fast} {
    set hold [expr { [sta::worst_slack_scene [sta::find_scene $corner] min] * 1e12 }]
    if { $hold < 0 } {
      lappend misses [format "hold %.1f ps at %s" $hold $corner]
    }
  }
  lassign [worst_slew] slew pin
  if { $slew > $::env(SLEW_LIMIT_PS) } {
    lappend misses [format "slew %.1f ps at %s" $slew $pin]
  }
  if { [llength $misses] > 0 } {
    error "eco vt check: FAIL, [join $misses {; }]"
  }
  puts "eco vt check: PASS"
  exit 0
}

report_state "extracted, before the swaps"
set cells_before [llength [$block getInsts]]
set swap_log [open $report_dir/vt_swaps.txt w]

# Setup: the cells of every functional path under the margin, one flavour a pass
set_case_analysis 0 [get_ports {scan_en test_mode}]
for { set pass 1 } { $pass <= $max_passes } { incr pass } {
  set path_ends [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max $setup_margin -sort_by_slack]
  if { [llength $path_ends] == 0 } {
    break
  }
  set candidates [dict create]
  foreach path_end $path_ends {
    foreach pin [[$path_end path] pins] {
      if { [$pin is_top_level_port] || ![$pin is_driver] } {
        continue
      }
      set dbinst [sta::sta_to_db_inst [$pin instance]]
      if { [swappable $dbinst] && [faster_master [$dbinst getMaster]] ne "" } {
        dict set candidates [$dbinst getName] $dbinst
      }
    }
  }
  if { [dict size $candidates] == 0 } {
    puts "eco vt: setup pass $pass, [llength $path_ends] endpoints under $setup_margin ps and no cell left to swap"
    break
  }
  # Hold is judged with the test controls free, so that the chain links count too
  unset_case_analysis [get_ports {scan_en test_mode}]
  set kept [swap_faster [dict values $candidates] setup]
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  puts [format "eco vt: setup pass %d, %d endpoints under %s ps, %d cells swapped, %d kept, func %.1f ps" \
    $pass [llength $path_ends] $setup_margin [dict size $candidates] $kept \
    [expr { [sta::worst_slack_scene [sta::find_scene slow] max] * 1e12 }]]
  if { $kept == 0 } {
    break
  }
}
unset_case_analysis [get_ports {scan_en test_mode}]

# Slew: the driver of every net with a pin over the guard, one flavour a pass
for { set pass 1 } { $pass <= $max_passes } { incr pass } {
  set drivers [dict create]
  set over 0
  foreach pin [get_pins -of_objects [get_nets *]] {
    if { [$pin is_top_level_port] || [get_property $pin slew_max] <= $slew_guard } {
      continue
    }
    # Liberty's limit holds at standard cells, not at the partitions' and memories' pins
    if { [[[sta::sta_to_db_inst [$pin instance]] getMaster] getType] ne "CORE" } {
      continue
    }
    incr over
    foreach driver [sta::net_driver_pins [$pin net]] {
      if { [$driver is_top_level_port] } {
        continue
      }
      set inst [sta::sta_to_db_inst [$driver instance]]
      if { [swappable $inst] && [faster_master [$inst getMaster]] ne "" } {
        dict set drivers [$inst getName] $inst
      }
    }
  }
  if { [dict size $drivers] == 0 } {
    puts [format "eco vt: slew pass %d, %d pins over %.1f ps and no driver left to swap" $pass $over $slew_guard]
    break
  }
  set kept [swap_faster [dict values $drivers] slew]
  puts [format "eco vt: slew pass %d, %d pins over %.1f ps, %d drivers swapped, %d kept" \
    $pass $over $slew_guard [dict size $drivers] $kept]
  if { $kept == 0 } {
    break
  }
}
close $swap_log

if { [llength [$block getInsts]] != $cells_before } {
  error "eco vt: the number of cells changed"
}
puts "eco vt: $swaps cells swapped to a faster flavour, $undone swaps undone for hold"
report_state "after the swaps, on the same extracted parasitics"

write_db $::env(OUTPUT)
puts "eco vt: wrote $::env(OUTPUT)"
