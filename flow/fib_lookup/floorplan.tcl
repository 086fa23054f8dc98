# Block floorplan

source [file dirname [info script]]/settings.tcl

read_block_lefs
read_block_liberty
read_verilog $build_dir/1_synth.v
link_design fib_lookup

set block [ord::get_db_block]

proc um { value } {
  return [ord::dbu_to_microns $value]
}

proc snap { value step } {
  return [expr { round(ceil($value / $step - 1e-6) * $step * 1000.0) / 1000.0 }]
}

proc master_size { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master eq "NULL" } {
    error "floorplan: no master $name"
  }
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

proc instances_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Find the partitions and memories
set partitions {u_dst_hi u_dst_lo u_src_hi u_src_lo}
if { [lsort [instances_of trie_segment]] ne [lsort $partitions] } {
  error "floorplan: partition instances are [instances_of trie_segment]"
}
set row_memories [instances_of fakeram7_256x256]
set block_memories [instances_of fakeram7_2048x39]
set map_memories [instances_of fakeram7_256x34]
if { [llength $row_memories] != 2 || [llength $block_memories] != 2 || [llength $map_memories] != 1 } {
  error "floorplan: expected 2 + 2 + 1 memories, found $row_memories $block_memories $map_memories"
}
puts "floorplan: block pointers $row_memories, unique blocks $block_memories, next-hop map $map_memories"

lassign [master_size trie_segment] partition_width partition_height
lassign [master_size fakeram7_256x256] row_width row_height
lassign [master_size fakeram7_2048x39] unique_width unique_height
lassign [master_size fakeram7_256x34] map_width map_height
puts "floorplan: partition $partition_width x $partition_height um"

# Sizes and margins, on the site (0.054 um) and row (0.27 um) grid
set site_width 0.054
set row_pitch 0.27
set core_margin 1.08
set pin_column 10.8
# Gaps narrower than the 2 um row halo on both sides get no rows.
set column_gap 2.16
set spine 10.8
set band_height [snap [expr { $map_height + 3.5 }] $row_pitch]
set east_gap 2.16
set channel 18.9
set unique_gap 3.78

# Derive the outline from the partition grid and the east column
set grid_x0 [snap [expr { $core_margin + $pin_column }] $site_width]
set grid_x1 [snap [expr { $grid_x0 + 2 * $partition_width + $column_gap }] $site_width]
set row_x [snap [expr { $grid_x1 + $east_gap }] $site_width]
set unique_x0 [snap [expr { $row_x + $row_width + $channel }] $site_width]
set unique_x1 [snap [expr { $unique_x0 + $unique_width + $unique_gap }] $site_width]
set core_x1 [snap [expr { $unique_x1 + $unique_width }] $site_width]
set die_width [expr { $core_x1 + $core_margin }]

set grid_y0 [snap [expr { $core_margin + $band_height }] $row_pitch]
set upper_y0 [snap [expr { $grid_y0 + $partition_height + $spine }] $row_pitch]
set core_y1 [snap [expr { $upper_y0 + $partition_height }] $row_pitch]
set die_height [expr { $core_y1 + $core_margin }]

puts [format "floorplan: die %.3f x %.3f um, aspect %.3f" $die_width $die_height [expr { $die_width / $die_height }]]
puts [format "floorplan: band %.3f um, spine %.3f um, column gap %.3f um" \
  [expr { $grid_y0 - $core_margin }] [expr { $upper_y0 - $grid_y0 - $partition_height }] $column_gap]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_x1 $core_y1] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Place the partition grid, destination above the spine at R0 and source below at MX
set lower_x1 [expr { $grid_x0 + $partition_width + $column_gap }]
place_macro -macro_name u_dst_hi -location [list $grid_x0 $upper_y0] -orientation R0
place_macro -macro_name u_dst_lo -location [list $lower_x1 $upper_y0] -orientation R0
place_macro -macro_name u_src_hi -location [list $grid_x0 $grid_y0] -orientation MX
place_macro -macro_name u_src_lo -location [list $lower_x1 $grid_y0] -orientation MX

# Block M1 to M6 over each partition outline, leaving only the pin strip on the spine side
# The abstract blocks only the partition's core, which leaves about 1 um at three edges open.
set tech [ord::get_db_tech]
set pin_strip [ord::microns_to_dbu 0.5]
foreach name $partitions {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set y0 [$box yMin]
  set y1 [$box yMax]
  if { [$inst getOrient] eq "MX" } {
    set y1 [expr { $y1 - $pin_strip }]
  } else {
    set y0 [expr { $y0 + $pin_strip }]
  }
  foreach layer {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] $y0 [$box xMax] $y1
  }
}

# Stack the block pointer memories at the top of the east column, pins east
# Their read ports meet near the unique block memories' address pins.
# Leave one M4 pitch below the core edge, since place_macro rounds up to a pin track.
set row_upper_y [expr { $core_y1 - $row_height - 0.048 }]
set row_lower_y [snap [expr { $row_upper_y - $row_height - $row_pitch * 4 }] $row_pitch]
place_macro -macro_name [lindex $row_memories 0] -location [list $row_x $row_lower_y] -orientation R180
place_macro -macro_name [lindex $row_memories 1] -location [list $row_x $row_upper_y] -orientation MY

# Place the unique block memories east of the channel, pins west
place_macro -macro_name [lindex $block_memories 0] -location [list $unique_x0 $core_margin] -orientation R0
place_macro -macro_name [lindex $block_memories 1] -location [list $unique_x1 $core_margin] -orientation R0

# Place the next-hop map at the west end of the band, pins facing the pin column
place_macro -macro_name [lindex $map_memories 0] -location [list $grid_x0 $core_margin] -orientation R0

# Keep the placer's logic out of the spine, which is left to the hop and pin wiring
# A soft blockage still admits repair buffers and legalization.
set spine_box [list [ord::microns_to_dbu $grid_x0] [ord::microns_to_dbu [expr { $grid_y0 + $partition_height }]] \
  [ord::microns_to_dbu $grid_x1] [ord::microns_to_dbu $upper_y0]]
set spine_blockage [odb::dbBlockage_create $block {*}$spine_box]
$spine_blockage setSoft

foreach inst [concat $partitions $row_memories $block_memories $map_memories] {
  set box [[$block findInst $inst] getBBox]
  puts [format "floorplan: %-40s %-5s (%.3f %.3f) (%.3f %.3f)" $inst [[$block findInst $inst] getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  [$block findInst $inst] setPlacementStatus FIRM
}

# Record the signal layers, M8 and M9 being for the supply mesh only
$block setMinRoutingLayer [[$tech findLayer $min_routing_layer] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer $max_routing_layer] getRoutingLevel]
$block setMinLayerForClock [[$tech findLayer $min_clock_layer] getRoutingLevel]
$block setMaxLayerForClock [[$tech findLayer $max_routing_layer] getRoutingLevel]

# Pins, taps and grid
source $flow_dir/place_pins.tcl
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2
source $flow_dir/pdn.tcl

write_db $build_dir/2_1_floorplan.odb
puts "floorplan: wrote $build_dir/2_1_floorplan.odb"
