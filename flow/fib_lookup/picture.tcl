# Block layout pictures

set build_dir $::env(FIB_LOOKUP_BUILD)
set picture_dir $::env(PICTURE_DIR)
file mkdir $picture_dir

read_db $build_dir/5_route_global.odb
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# Show cells and macros without the supply mesh
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Names" visible true
save_image -area $area -width 800 $picture_dir/fib_lookup_placed.png
puts "picture: wrote $picture_dir/fib_lookup_placed.png"

# Route again in this session, since the heat map reads the router's own grid
source [file dirname [info script]]/settings.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -congestion_iterations 30 -allow_congestion

# Overlay the congestion
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing rebuild
save_image -area $area -width 480 $picture_dir/fib_lookup_congestion.png
puts "picture: wrote $picture_dir/fib_lookup_congestion.png"
exit
