# Trie segment final database, netlist and parasitics

set_thread_count $::env(THREADS)
source $::env(FLOW_COMMON)/corners.tcl
source $::env(FLOW_COMMON)/clock_report.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
source $::env(FLOW_COMMON)/read_sdc.tcl

# Fill every row gap and tie the new cells to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the layout before extraction, which drops the router's patches
write_db $::env(OUTPUT)
write_def $::env(FINAL_DEF)
write_verilog $::env(FINAL_NETLIST)

# Extract with the platform's rules. The kit has one rule set, so both corners read the same SPEF.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FINAL_SPEF)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(FINAL_SPEF)
}

# Report
set reports $::env(REPORTS)
puts "final, extracted"
report_corner_slacks
report_clock_arrivals clk $::env(DATA_PORTS)
report_clock_skew -setup
report_clock_skew -hold
report_design_area
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} \
    -format full_clock_expanded > $reports/final_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
    > $reports/final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_cell_usage -verbose -file $reports/final_cells.txt
