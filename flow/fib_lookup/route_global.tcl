# Block global route

source [file dirname [info script]]/settings.tcl

read_db $build_dir/4_place_detail.odb
read_block_liberty
read_block_sdc
set_block_parasitics
set report_dir $build_dir/reports
file mkdir $report_dir

# Route M2 to M7 with the platform's derating
# The router closes a layer over a macro when the layers on both sides of it are closed
# there, so with M7 on top and the partitions obstructing M1 to M6 it took away all of M7
# over the partitions. M8 is therefore given to the router with no capacity at all, which
# leaves M7 open and keeps signals off M8.
source $flow_dir/route_layers.tcl
puts "route: global route"
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $report_dir/congestion.rpt

# Repair slew and capacitance on the routed parasitics, since only M7 crosses a
# partition and the placement estimate cannot see the detours around them
# Setup repair here stopped with GRT-0232 inside its incremental routing, so it waits
# for the clock tree stage.
estimate_parasitics -global_routing
set slack [expr { [sta::worst_slack_scene [sta::find_scene slow] max] * 1e12 }]
puts [format "route: slow setup WNS %.1f ps before repair" $slack]
set_dont_use $dont_use_cells
set_placement_padding -global -left 1 -right 1
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repaired.rpt
check_placement
write_db $build_dir/5_route_global.odb
puts "route: wrote $build_dir/5_route_global.odb"

# Setup slack with global-route parasitics
estimate_parasitics -global_routing
set slack [expr { [sta::worst_slack_scene [sta::find_scene slow] max] * 1e12 }]
set hold [expr { [sta::worst_slack_scene [sta::find_scene fast] min] * 1e12 }]
set_case_analysis 0 [get_ports {scan_en test_mode}]
set functional [expr { [sta::worst_slack_scene [sta::find_scene slow] max] * 1e12 }]
unset_case_analysis [get_ports {scan_en test_mode}]
set line [format "slow setup WNS %.1f ps (functional %.1f ps), fast hold WNS %.1f ps" $slack $functional $hold]
puts "route: $line"
set report [open $report_dir/route_timing.txt w]
puts $report $line
close $report

# Count the nets that cross a cut on each horizontal layer, against its tracks
proc cut_usage { name x y0 y1 } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set lines {}
  foreach layer_name {M2 M4 M6} {
    set layer [$tech findLayer $layer_name]
    set nets 0
    foreach net [$block getNets] {
      if { [$net getSigType] in {POWER GROUND} } {
        continue
      }
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        if { [$guide getLayer] eq $layer && [$box xMin] < $x && [$box xMax] > $x \
              && [$box yMin] < $y1 && [$box yMax] > $y0 } {
          incr nets
          break
        }
      }
    }
    set tracks 0
    set grid [$block findTrackGrid $layer]
    for { set index 0 } { $index < [$grid getNumGridPatternsY] } { incr index } {
      lassign [$grid getGridPatternY $index] origin count step
      for { set track 0 } { $track < $count } { incr track } {
        set y [expr { $origin + $track * $step }]
        if { $y > $y0 && $y < $y1 } {
          incr tracks
        }
      }
    }
    lappend lines [format "%-6s %-3s tracks %5d  derated %5d  nets %5d" $name $layer_name $tracks \
      [expr { int($tracks * 0.75) }] $nets]
  }
  return $lines
}

set block [ord::get_db_block]
set upper [[$block findInst u_dst_lo] getBBox]
set lower [[$block findInst u_src_lo] getBBox]
set west [[$block findInst u_src_hi] getBBox]
set cut_x [expr { ([$west xMax] + [$lower xMin]) / 2 }]
set core [ord::get_db_core]
set report [open $report_dir/cut_usage.txt w]
foreach line [concat [cut_usage spine $cut_x [$lower yMax] [$upper yMin]] \
    [cut_usage band $cut_x [$core yMin] [$lower yMin]]] {
  puts "route: $line"
  puts $report $line
}
close $report
