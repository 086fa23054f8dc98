# Trie segment placement repair

set_thread_count $::env(THREADS)
source $::env(FLOW_COMMON)/corners.tcl
read_db $::env(INPUT)
source $::env(FLOW_COMMON)/read_sdc.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE)
set_dont_use $::env(SLVT_CELLS)
estimate_parasitics -placement

# Buffer the test controls at their pins
# Every other input already meets a register or a buffer. These two fan out to logic and
# switch in scan test, so each gets a buffer beside its pin, which legalization moves into a row.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach port {scan_en test_mode} {
    set box [[$block findBTerm $port] getBBox]
    set location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $port -location $location -buffer_name ${port}_port
}

# Repair slew, capacitance and fanout, then legalize. Repair drops buffers on nets
# that cross the memories, up to 42 um from the nearest row, so legalization gets a
# reach of 200 rows instead of the default 100.
set displacement {500 200}
repair_design
detailed_placement -max_displacement $displacement
estimate_parasitics -placement
puts "worst setup slack after repair_design"
report_worst_slack -max

# Repair setup at both corners with LVT and RVT
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100

# Allow SLVT only on the paths that still fail
unset_dont_use $::env(SLVT_CELLS)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
set_dont_use $::env(SLVT_CELLS)
detailed_placement -max_displacement $displacement
estimate_parasitics -placement

# Repair hold with a margin, keeping setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement -max_displacement $displacement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Report
set reports $::env(REPORTS)
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%s: worst setup slack %.1f ps, worst hold slack %.1f ps" $corner \
        [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
}
report_tns -max
report_tns -min
report_design_area
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} \
    -format full_clock_expanded > $reports/place_setup_paths.txt
report_checks -path_delay max -scenes slow -from [all_registers -clock_pins] -group_path_count 10 \
    -format full_clock_expanded > $reports/place_internal_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 > $reports/place_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_cell_usage -verbose -file $reports/place_cells.txt
write_db $::env(OUTPUT)
