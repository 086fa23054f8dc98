# Trie segment clock tree

set_thread_count $::env(THREADS)
source $::env(FLOW_COMMON)/corners.tcl
source $::env(FLOW_COMMON)/clock_report.tcl
read_db $::env(INPUT)
source $::env(FLOW_COMMON)/read_sdc.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE)
set_dont_use $::env(SLVT_CELLS)

# Estimate clock wires on M5. The platform's estimate (51 ohm/um) is nearly three times
# M5's resistance, and the builder would size the tree for wires it never gets.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# Build one tree from the clock pin
clock_tree_synthesis -root_buf $::env(CLOCK_ROOT_BUFFER) -buf_list $::env(CLOCK_BUFFERS) \
    -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Legalize the tree buffers
set displacement {500 200}
detailed_placement -max_displacement $displacement
estimate_parasitics -placement

# Read the constraints again, so that port delays count from the built tree
set ::clock_tree_built 1
source $::env(FLOW_COMMON)/read_sdc.tcl
estimate_parasitics -placement
puts "after the tree, before repair"
report_corner_slacks
report_clock_arrivals clk $::env(DATA_PORTS)

# Repair setup with LVT and RVT, then with SLVT on what still fails
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
unset_dont_use $::env(SLVT_CELLS)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
set_dont_use $::env(SLVT_CELLS)
detailed_placement -max_displacement $displacement
estimate_parasitics -placement

# Repair hold with a margin for flat timing at the block and for routing. Twice the
# default share of buffers is allowed, because at this margin nearly every scan link
# needs one and the default cap (RSZ-0060) stops repair short.
repair_timing -hold -hold_margin $::env(POST_CTS_HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) \
    -max_buffer_percent 40
detailed_placement -max_displacement $displacement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Report
set reports $::env(REPORTS)
puts "after the tree and repair"
report_corner_slacks
report_clock_arrivals clk $::env(DATA_PORTS)
report_clock_skew -setup
report_clock_skew -hold
report_design_area
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} \
    -format full_clock_expanded > $reports/cts_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
    > $reports/cts_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
report_cell_usage -verbose -file $reports/cts_cells.txt
write_db $::env(OUTPUT)
