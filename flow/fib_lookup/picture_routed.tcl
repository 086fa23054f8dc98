# Routed block picture for the run records

set build_dir $::env(FIB_LOOKUP_BUILD)
set picture_dir $::env(PICTURE_DIR)
file mkdir $picture_dir

read_db $build_dir/final.odb
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# Signal and clock wiring over the partitions and memories, without the supply mesh and fill
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible true
save_image -area $area -width 900 $picture_dir/fib_lookup_routed.png
puts "picture: wrote $picture_dir/fib_lookup_routed.png"
exit
