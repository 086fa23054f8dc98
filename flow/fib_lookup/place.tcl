# Block placement

source [file dirname [info script]]/settings.tcl

read_db $build_dir/3_scan.odb
read_block_liberty
read_block_sdc
set_block_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set report_dir $build_dir/reports
file mkdir $report_dir

# Release the port registers, which the floorplan fixed below their pins, to legalization
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock] } {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "place: released $released port registers"
estimate_parasitics -placement

# Repair slew, capacitance and fanout
puts "place: repair design"
repair_design
repair_tie_fanout -separation 5 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 5 TIEHIx1_ASAP7_75t_L/H

# Legalize, then repair setup over both corners and hold at the fast one
puts "place: detailed placement"
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

# Timing repair alone may swap to SLVT, whose share is reported at the end
puts "place: repair timing"
unset_dont_use *_ASAP7_75t_SL
repair_timing -setup -skip_pin_swap -repair_tns 100
repair_timing -hold -hold_margin 10 -allow_setup_violations
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
write_db $build_dir/4_place_detail.odb
puts "place: wrote $build_dir/4_place_detail.odb"

# Report timing by corner, with the pointer chase apart
puts "place: reports"
source $flow_dir/report_timing.tcl
