# Trie segment global route

set_thread_count $::env(THREADS)
source $::env(FLOW_COMMON)/corners.tcl
source $::env(FLOW_COMMON)/clock_report.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
source $::env(FLOW_COMMON)/read_sdc.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_dont_use $::env(SLVT_CELLS)

# Route signals and the clock on the partition's own layers
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock $layers
set_global_routing_layer_adjustment $layers $::env(ROUTING_ADJUSTMENT)
set reports $::env(REPORTS)
global_route -congestion_iterations 30 -congestion_report_file $reports/route_congestion.rpt -verbose

# Check antennas. The kit has no antenna rules, so this finds nothing unless that changes.
repair_antennas
check_antennas

# Judge timing on the global routes
estimate_parasitics -global_routing
puts "at global route, before repair"
report_corner_slacks

# Repair what the routes broke, then legalize and route the changes
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
# Allow the same share of hold buffers as after the tree
repair_timing -hold -hold_margin $::env(POST_CTS_HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) \
    -max_buffer_percent 40
detailed_placement -max_displacement {500 200}
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
estimate_parasitics -global_routing

# Report
puts "at global route, after repair"
report_corner_slacks
report_clock_arrivals clk $::env(DATA_PORTS)
report_design_area
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} \
    -format full_clock_expanded > $reports/route_global_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
    > $reports/route_global_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_global_electrical.txt
write_db $::env(OUTPUT)
