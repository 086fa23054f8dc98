# Block global placement

source [file dirname [info script]]/settings.tcl

read_db $build_dir/2_floorplan.odb
read_block_liberty
read_block_sdc
set_block_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Buffer the ports and place for timing around the fixed port registers
puts "place: global placement"
buffer_ports
global_placement -timing_driven -density 0.55 -pad_left 1 -pad_right 1
write_db $build_dir/3_place_global.odb
puts "place: wrote $build_dir/3_place_global.odb"
