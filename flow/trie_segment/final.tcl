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

# Trim the M4 pads of partly covered supply vias
# Where an M5 strap covers only part of a memory supply pin, the grid's via takes the whole
# overlap as its M4 pad, 96 nm tall like the pin. The memories stream out empty, so the pad
# stands alone in the GDS and breaks M4.W.3 (no M4 height of an even multiple of 24 nm).
# Each such pad shrinks to its cut row, as on the grid's other V4 vias, because a taller pad
# would put supply metal on the memory's M4 obstruction.
set block [ord::get_db_block]
set m4_width [[[ord::get_db_tech] findLayer M4] getWidth]
set trimmed_vias 0
foreach via [$block getVias] {
    if { ![$via hasParams] } {
        continue
    }
    set params [$via getViaParams]
    if { [[$params getBottomLayer] getName] ne "M4" } {
        continue
    }
    set rows [$params getNumCutRows]
    set cut_height [expr { $rows * [$params getYCutSize] + ($rows - 1) * [$params getYCutSpacing] }]
    set pad_height [expr { $cut_height + 2 * [$params getYBottomEnclosure] }]
    if { $pad_height % (2 * $m4_width) != 0 } {
        continue
    }
    $params setYBottomEnclosure 0
    $params setYBottomOffset 0
    $via setViaParams $params
    puts "final: [$via getName] M4 pad now [ord::dbu_to_microns $cut_height] um tall,\
        [ord::dbu_to_microns $pad_height] um before"
    incr trimmed_vias
}
puts "final: $trimmed_vias M4 to M5 via definitions trimmed"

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
