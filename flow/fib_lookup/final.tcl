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
# global_connect skips dont_touch cells (ODB-0383), and the fourth ECO round adds its clock
# leaf as one, so the flag is lifted around it.
set block [ord::get_db_block]
filler_placement $::env(FILL_CELLS)
set held {}
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] } {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
check_placement -verbose

# Stop on a cell whose supply pins are left unconnected
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      lappend floating [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if { [llength $floating] } {
  error "final: [llength $floating] supply pins unconnected, first [lrange $floating 0 4]"
}
puts "final: every supply pin is connected, [llength $held] dont_touch cells among them"

# Widen the cut pitch of the grid's V6 via arrays
# The floorplan's stacked M2 to M7 connection has no -cut_pitch, so its V6 arrays put their
# 32 nm cuts 34 nm apart, and the deck wants 45 nm (V6.S.1-2-3, 24,084 markers at sign-off in
# block run 19). Each such via keeps its pad sizes and takes as many cuts as fit at 46 nm
# spacing, centred, so no shape grows and the routed wiring stays clean.
set min_spacing 46
set fixed_vias 0
foreach via [$block getVias] {
  if { ![$via hasParams] } {
    continue
  }
  set params [$via getViaParams]
  if { [[$params getCutLayer] getName] ne "V6" || [$params getXCutSpacing] >= $min_spacing } {
    continue
  }
  set cut [$params getXCutSize]
  set columns [$params getNumCutCols]
  set width [expr { $columns * $cut + ($columns - 1) * [$params getXCutSpacing] }]
  set new_columns [expr { max(1, ($width + $min_spacing) / ($cut + $min_spacing)) }]
  set new_width [expr { $new_columns * $cut + ($new_columns - 1) * $min_spacing }]
  set grow [expr { ($width - $new_width) / 2 }]
  $params setNumCutCols $new_columns
  $params setXCutSpacing $min_spacing
  $params setXBottomEnclosure [expr { [$params getXBottomEnclosure] + $grow }]
  $params setXTopEnclosure [expr { [$params getXTopEnclosure] + $grow }]
  $via setViaParams $params
  puts "final: [$via getName] now has $new_columns cuts at $min_spacing nm spacing, $columns before"
  incr fixed_vias
}
puts "final: $fixed_vias grid via arrays widened"

# Give a net that shares its name with an instance a name of its own
# The clock tree stage names each buffer it adds and its output net alike, and a Verilog
# module has one namespace for both, so Yosys refused the netlist. Renaming keeps the wiring.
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
