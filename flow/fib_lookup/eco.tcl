# Block post-route timing ECO

source [file dirname [info script]]/settings.tcl
source $flow_dir/../common/clock_report.tcl
set_thread_count $::env(THREADS)

read_db $::env(INPUT)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
read_block_liberty
set ::clock_tree_built 1
read_block_sdc
set_block_parasitics
set_dont_use $dont_use_cells
source $flow_dir/route_layers.tcl
set block [ord::get_db_block]

proc elapsed { start } {
  return "[expr { [clock seconds] - $start }] s"
}

proc report_functional_setup {} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  puts [format "func: worst setup slack %.1f ps" \
    [expr { [sta::worst_slack_scene [sta::find_scene slow] max] * 1e12 }]]
  unset_case_analysis [get_ports {scan_en test_mode}]
}

# Repair as on a placed design
# On a routed design repair_timing takes the router's parasitics and builds its buffer trees
# from global routes, and it crashed there (signal 11 in getPinGridPositions with no routes
# loaded, in stitchTrees with the guides loaded). The routed check is masked for the
# repair, so changed nets take placement estimates and every other net keeps its SPEF.
proc repair_unrouted { args } {
  est::set_parasitics_src placement
  rename ::design_is_routed ::eco_design_is_routed
  proc ::design_is_routed { args } { return 0 }
  set failed [catch { {*}$args } message options]
  rename ::design_is_routed ""
  rename ::eco_design_is_routed ::design_is_routed
  return -options $options $message
}

# Nets driven from more than one output or input port
proc multi_driven_nets { block } {
  set nets {}
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set drivers 0
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] eq "OUTPUT" } {
        incr drivers
      }
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        incr drivers
      }
    }
    if { $drivers > 1 } {
      lappend nets [$net getName]
    }
  }
  return $nets
}

proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Time on the extracted parasitics of the routed database
# Extraction runs in eco_extract.tcl, since it rewrites the wires of the session's database.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF_DIR)/7_route_$corner.spef
}
puts "eco: extracted, before repair"
report_corner_slacks
report_functional_setup

# Record every cell and the pins of every net
remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Load the guides, so the router holds every net's route and rewrites only the dirty ones
if { ![grt::have_routes] } {
  error "eco: $::env(INPUT) has no global route guides"
}
global_route -start_incremental

# Move clock pins in the second round, and put repeaters on detoured slew violators in the
# first two rounds
# The slew step runs after the clock moves where both are set. In the first round it finds
# the detours of the detailed route; in the second those of the first round's new nets, which
# the first round timed on placement estimates (the clean build's net6238: 119 um of span,
# 301 um of route, 484 ps of slew).
set eco_clock [expr { [info exists ::env(ECO_CLOCK)] && $::env(ECO_CLOCK) }]
set eco_wide [expr { [info exists ::env(ECO_WIDE)] && $::env(ECO_WIDE) }]
if { $eco_clock } {
  source $flow_dir/eco_clock.tcl
}
if { $eco_wide } {
  source $flow_dir/eco_slew.tcl
}
if { $eco_clock || $eco_wide } {
  puts "eco: after the clock moves and repeaters, on the extracted parasitics of the other nets"
  report_corner_slacks
  report_functional_setup
}

# Give far clock pins their own leaf and slow launches a buffer in the third round
if { [info exists ::env(ECO_LEAF)] && $::env(ECO_LEAF) } {
  source $flow_dir/eco_leaf.tcl
  puts "eco: after the new leaves and launch buffers, on the extracted parasitics of the other nets"
  report_corner_slacks
  report_functional_setup
}

# Slew and capacitance on the extracted parasitics
# The global route's repair works on estimates: block run 26 left 49 pins over the slew
# limit after detailed routing, up to 510.9 ps on the read-back select into reg_rdata.
set start [clock seconds]
repair_unrouted repair_design -slew_margin 10 -cap_margin 10
puts "eco: design repair took [elapsed $start]"

# Setup with the test controls held low, LVT and RVT first, then SLVT
# Buffer removal is left out. Removing a buffer merges the global routes of its two nets,
# and with the routes loaded from the guides the merge found no segment at the buffer's pin:
# the block stopped on its first move with GRT-0703 (block run 26).
set start [clock seconds]
set setup_margin $::env(SETUP_MARGIN_PS)
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_unrouted repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
unset_dont_use *_ASAP7_75t_SL
repair_unrouted repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
set_dont_use $dont_use_cells
unset_case_analysis [get_ports {scan_en test_mode}]
puts "eco: setup repair took [elapsed $start]"

# Hold in the flow's mode, shift paths included
# The second round keeps setup. Allowed to break it, its hold repair put a buffer at the
# output of a read station register that the round had advanced, ahead of every load, and
# took the read-back into reg_rdata from +15.9 ps to -7.7 ps.
set start [clock seconds]
set hold_options {}
if { ![info exists ::env(HOLD_KEEPS_SETUP)] || !$::env(HOLD_KEEPS_SETUP) } {
  lappend hold_options -allow_setup_violations
}
if { [catch { repair_unrouted repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) {*}$hold_options } message] } {
  puts "eco: hold repair stopped: $message"
}

# Buffer the endpoints that hold repair left (RSZ-0064) by hand
# insert_buffer crashed without -buffer_name and -net_name. The kit bars its delay cells
# (xp sizes), so the slowest allowed buffer is used.
set hold_buffer BUFx2_ASAP7_75t_R
set manual_buffers 0
for { set round 1 } { $round <= 3 } { incr round } {
  set paths [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max 0]
  set endpoints {}
  foreach path $paths {
    set pin [get_property $path endpoint]
    if { ![get_property $pin is_port] } {
      lappend endpoints [get_full_name $pin]
    }
  }
  if { [llength $endpoints] == 0 } {
    break
  }
  puts "eco: hold round $round buffers [llength $endpoints] endpoints"
  foreach endpoint [lsort -unique $endpoints] {
    incr manual_buffers
    insert_buffer -load_pins $endpoint -buffer_cell $hold_buffer \
      -buffer_name eco_hold_$manual_buffers -net_name eco_hold_net_$manual_buffers
  }
}

# Hold the paths from input ports to a guard of their own in the third round
# Flat timing counts the input delays from a register that the constraints pick among every
# register of the netlist, partitions included, and in run 32 that register was clocked
# 13.9 ps earlier at FF than in the block alone: the register port inputs missed hold by
# 1.0 ps there with +12.9 ps here. An endpoint of such a path under the guard at the fast
# corner gets a hold buffer, where its setup has at least the set slack to spare.
if { [info exists ::env(INPUT_HOLD_GUARD_PS)] } {
  set input_guard $::env(INPUT_HOLD_GUARD_PS)
  set input_endpoints {}
  foreach path [find_timing_paths -path_delay min -from [all_inputs] -group_path_count 1000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $input_guard] {
    set pin [get_property $path endpoint]
    if { ![get_property $pin is_port] } {
      lappend input_endpoints [get_full_name $pin]
    }
  }
  set input_buffers 0
  foreach endpoint [lsort -unique $input_endpoints] {
    set setup_paths [find_timing_paths -path_delay max -to [get_pins $endpoint]]
    set setup_slack [expr { [llength $setup_paths] ? [get_property [lindex $setup_paths 0] slack] : 1e9 }]
    if { $setup_slack < $::env(INPUT_HOLD_SETUP_PS) } {
      puts [format "eco: %s keeps its input path, %.1f ps of setup" $endpoint $setup_slack]
      continue
    }
    incr manual_buffers
    incr input_buffers
    insert_buffer -load_pins $endpoint -buffer_cell $hold_buffer \
      -buffer_name eco_hold_$manual_buffers -net_name eco_hold_net_$manual_buffers
  }
  puts "eco: $input_buffers of [llength [lsort -unique $input_endpoints]] input path endpoints under $input_guard ps of hold buffered"
}
puts "eco: hold repair took [elapsed $start], $manual_buffers buffers by hand"

# Stop on a net with two drivers before anything is placed or routed
set shorted [multi_driven_nets $block]
if { [llength $shorted] > 0 } {
  error "eco: [llength $shorted] nets have more than one driver after repair, first [lindex $shorted 0]"
}
puts "eco: after repair, on the repair's estimates"
report_corner_slacks
report_functional_setup
report_check_types -max_slew -max_capacitance -violators > $report_dir/electrical_repaired.txt

# Sort the cells into new, resized and removed
set new_cells {}
set resized_cells {}
set free_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $cells_before $name] } {
    lappend new_cells $inst
    dict set free_cells $name 1
  } else {
    set master [lindex [dict get $cells_before $name] 0]
    if { $master ne [$inst getMaster] } {
      lappend resized_cells $inst
      if { [$master getWidth] != [[$inst getMaster] getWidth] } {
        dict set free_cells $name 1
      }
    }
  }
}
set removed_cells 0
dict for {name record} $cells_before {
  if { [$block findInst $name] eq "NULL" } {
    incr removed_cells
  }
}

# Legalize only the new cells and those resized to another width
# Every other placed cell is locked for the legalizer and placed again after it, so that
# no routed cell moves. A threshold swap keeps the outline and stays put.
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $free_cells [$inst getName]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# The new cells keep the one-site padding on each side that every placement stage of the block
# uses. Padding was first given here to cure the DRT-1231 stops of block run 26; the fixed
# flow's first round stopped with it all the same, and the cause lay in the old wires
# (eco_access.py below). The padding stays as the placement stages' own rule.
set_placement_padding -global -left 1 -right 1
set start [clock seconds]
detailed_placement -max_displacement {1000 200}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco: legalization took [elapsed $start]"
check_placement -verbose

# Find the cells that moved or changed master
# A threshold swap keeps the pin shapes, but with the old wires kept the router still
# rerouted 150 of the 210 nets of 124 swapped cells on the partition, so their nets are
# unrouted as well.
set moved_cells [dict create]
set moved_old_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $cells_before $name] } {
    dict set moved_cells $name 1
    continue
  }
  lassign [dict get $cells_before $name] master location orient
  if { $location ne [$inst getLocation] || $orient ne [$inst getOrient] } {
    dict set moved_cells $name 1
    if { ![dict exists $free_cells $name] } {
      incr moved_old_cells
    }
  } elseif { $master ne [$inst getMaster] } {
    dict set moved_cells $name 1
  }
}
if { $moved_old_cells > 0 } {
  error "eco: legalization moved $moved_old_cells unchanged cells"
}

# Find the nets whose pins changed or moved
set changed_nets {}
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net] } {
    lappend changed_nets $net
    continue
  }
  foreach iterm [$net getITerms] {
    if { [dict exists $moved_cells [[$iterm getInst] getName]] } {
      lappend changed_nets $net
      break
    }
  }
}

# Unroute the changed nets and route them globally
foreach net $changed_nets {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
set start [clock seconds]
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt
puts "eco: global route of the changed nets took [elapsed $start]"
set unguided 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getTermCount] > 1 && [llength [$net getGuides]] == 0 } {
    incr unguided
  }
}
if { $unguided > 0 } {
  error "eco: $unguided nets have no guides after global route"
}

set listing [open $report_dir/changed_nets.txt w]
foreach net $changed_nets {
  puts $listing [$net getName]
}
close $listing
puts [format "eco: %d cells resized, %d buffers inserted, %d cells removed, %d nets changed" \
  [llength $resized_cells] [llength $new_cells] $removed_cells [llength $changed_nets]]

# Unroute the nets whose wire ends on a pin across a gcell line (eco_access.py)
# The fixed flow's first round stopped twice with DRT-1231 (a pin without an access point) on
# nets that it had not touched: net5941 ends its M2 wire at x = 127680, a gcell line, inside
# the D pin of u_key_ring.g_row[8].stored[35], whose access point lies 21 nm east of it, and
# _01225_ does the same at x = 340290 on the SI pin of u_table_stage.column_39[2]. The script
# lists such nets from the input database; routed again from their guides, they end on an
# access point.
set access_list $report_dir/access_nets.txt
exec [info nameofexecutable] -python -exit $flow_dir/eco_access.py $::env(INPUT) $access_list \
  >@ stdout 2>@ stderr
set boundary_nets 0
set source [open $access_list]
foreach line [split [read $source] "\n"] {
  if { $line eq "" } {
    continue
  }
  set net [$block findNet [lindex [split $line " "] 0]]
  if { $net eq "NULL" } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr boundary_nets
  }
}
close $source
puts "eco: $boundary_nets nets unrouted for a wire end on a pin across a gcell line"

# Detailed route, the other nets keeping their wires
# Should the router still stop with DRT-1231, the net of the pin that it names is unrouted
# too and the route runs again, three times at most.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set access_nets 0
for { set attempt 1 } { 1 } { incr attempt } {
  set start [clock seconds]
  set route_log $report_dir/detailed_route_$attempt.log
  set failed [catch {
    tee -file $route_log [list detailed_route -output_drc $report_dir/drc.rpt -drc_report_iter_step 5 \
      -verbose 1]
  } message]
  puts "eco: detailed route $attempt took [elapsed $start]"
  if { !$failed } {
    break
  }
  set source [open $route_log]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $source]]
  close $source
  if { [llength $pins] == 0 || $attempt == 3 } {
    error "eco: detailed route failed: $message"
  }
  foreach {line pin} $pins {
    set iterm [$block findITerm $pin]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      error "eco: detailed route failed on $pin, which is not an instance pin on a net"
    }
    set wire [[$iterm getNet] getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
      incr access_nets
    }
    puts "eco: $pin has no access point, its net is unrouted"
  }
}
set markers [drt::detailed_route_num_drvs]
puts "eco: $markers violations after detailed route, $access_nets nets unrouted for pin access"
set summary [open $report_dir/summary.txt w]
puts $summary "resized [llength $resized_cells]"
puts $summary "inserted [llength $new_cells]"
puts $summary "removed $removed_cells"
puts $summary "changed_nets [llength $changed_nets]"
puts $summary "boundary_nets $boundary_nets"
puts $summary "access_nets $access_nets"
puts $summary "violations $markers"
close $summary
if { ![design_is_routed -verbose] } {
  error "eco: nets are left unrouted"
}

# Fill and tie the new cells to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(OUTPUT)
puts "eco: wrote $::env(OUTPUT)"
if { $markers > 0 } {
  puts "eco: WARNING $markers violations left, see $report_dir/drc.rpt"
}
