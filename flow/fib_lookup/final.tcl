# Block final database, netlists and parasitics

source [file dirname [info script]]/settings.tcl
source $flow_dir/../common/clock_report.tcl
set_thread_count $::env(THREADS)

read_db $::env(INPUT)
read_block_liberty
set ::clock_tree_built 1
read_block_sdc
set output_dir $::env(OUTPUT_DIR)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# Fill every row gap and tie the new cells to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Give a net that shares its name with an instance a name of its own
# The clock tree stage names each buffer it adds and its output net alike, and a Verilog
# module has one namespace for both, so Yosys refused the netlist. Renaming keeps the wiring.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] ne "NULL" } {
    set new_name ${name}_net
    if { [$block findNet $new_name] ne "NULL" } {
      error "final: cannot rename net $name, $new_name exists"
    }
    $net rename $new_name
    incr renamed
  }
}
puts "final: renamed $renamed nets that shared an instance's name"

# Write the layout before extraction, which drops the router's patches
write_db $output_dir/final.odb
write_def $output_dir/final.def
write_verilog $output_dir/final.v
write_verilog -remove_cells {TAPCELL* FILLER*} $output_dir/final_logic.v
puts "final: wrote $output_dir/final.odb, final.def, final.v and final_logic.v"

# Extract with the platform's rules. The kit has one rule set, so both corners read the same SPEF.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $output_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $output_dir/final.spef
}

# Report
puts "final: extracted"
report_corner_slacks
report_clock_arrivals clk {req_* res_* reg_* rst_n}
tee -file $report_dir/clock.txt { report_clock_skew -setup }
tee -file $report_dir/clock.txt -append { report_clock_skew -hold }
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.txt
report_cell_usage -verbose -file $report_dir/cells.txt
source $flow_dir/report_timing.tcl
