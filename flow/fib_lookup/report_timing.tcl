# Block timing reports

proc cells_of { master } {
  return [get_cells -hierarchical -filter "ref_name == $master"]
}

# Summarize both corners, the timer's values being in seconds
set summary [open $report_dir/timing_summary.txt w]
foreach corner {slow fast} {
  set setup [sta::worst_slack_scene [sta::find_scene $corner] max]
  set hold [sta::worst_slack_scene [sta::find_scene $corner] min]
  set tns [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]
  set line [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" \
    $corner [expr { $setup * 1e12 }] [expr { $tns * 1e12 }] [expr { $hold * 1e12 }]]
  puts "timing: $line"
  puts $summary $line
}

# Count cells and threshold flavours
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER} } {
    continue
  }
  incr cells
  if { [string match *_ASAP7_75t_SL [$master getName]] } {
    incr slvt
  }
}
set line [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr { 100.0 * $slvt / max($cells, 1) }]]
puts "timing: $line"
puts $summary $line
close $summary

# Worst setup paths at the slow corner and hold at the fast one
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $report_dir/setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $report_dir/hold_fast.rpt

# Pointer chase from the block pointers to the unique block address
set row_outputs [get_pins -of_objects [cells_of fakeram7_256x256] -filter "direction == output"]
set block_addresses [get_pins -of_objects [cells_of fakeram7_2048x39] -filter "name =~ addr_in*"]
report_checks -path_delay max -scenes slow -through $row_outputs -to $block_addresses \
  -group_path_count 3 -fields {slew cap fanout} -digits 1 > $report_dir/pointer_chase_slow.rpt

# Hold the test controls low as in functional mode, for the paths the RTL owns
set_case_analysis 0 [get_ports {scan_en test_mode}]
set line [format "func  setup WNS %8.1f ps" [expr { [sta::worst_slack_scene [sta::find_scene slow] max] * 1e12 }]]
puts "timing: $line"
set summary [open $report_dir/timing_summary.txt a]
puts $summary $line
close $summary
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $report_dir/setup_slow_func.rpt
puts "timing: reports in $report_dir"
