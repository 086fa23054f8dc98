# Flat timing of one corner and mode

set corner $::env(CORNER)
set mode $::env(MODE)
set report_dir $::env(REPORT_DIR)
set instances {u_dst_hi u_dst_lo u_src_hi u_src_lo}
set groups {
  lookup_in  {in_valid in_token in_key[*] in_node_valid in_node[*] in_match_valid in_match[*]}
  write_bus  {upd_valid upd_write upd_mem[*] upd_addr[*] upd_wdata[*]}
  read_back  {upd_rvalid upd_rdata[*]}
  lookup_out {out_valid out_token out_node_valid out_node[*] out_match_valid out_match[*]}
}

proc stop {message} {
  global corner mode
  puts "flat_timing: ERROR $corner $mode: $message"
  exit 1
}

# Run a command and stop on any warning it reports
proc quiet {label command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} result]
  set output [sta::redirect_string_end]
  if {$output ne ""} {
    puts -nonewline $output
  }
  if {$failed} {
    stop "$label: $result"
  }
  set warnings [regexp -all -line -inline {^(?:Warning|Error).*$} $output]
  if {[llength $warnings]} {
    stop "$label: [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
  return $result
}

# Cell and memory views of this corner
# The kit's cell views report output pins as timing group sources, which is harmless.
suppress_msg 1212
puts "flat_timing: $corner $mode, reading Liberty"
foreach lib [concat $::env(CELL_LIBS) $::env(MEMORY_LIBS)] {
  read_liberty $lib
}

# Netlists of both levels
puts "flat_timing: linking $::env(BLOCK_NETLIST) with $::env(PARTITION_NETLIST)"
quiet "partition netlist" {read_verilog $::env(PARTITION_NETLIST)}
quiet "block netlist" {read_verilog $::env(BLOCK_NETLIST)}
quiet link {link_design fib_lookup}

# Check the four partitions are linked, not black boxes
foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] != 1} {
    stop "no instance $instance"
  }
  if {[get_property $cell ref_name] ne "trie_segment"} {
    stop "$instance is a [get_property $cell ref_name], not a trie_segment"
  }
  if {![get_property $cell is_hierarchical]} {
    stop "$instance was linked as a black box"
  }
}
set leaves [get_cells -hierarchical -quiet -filter "is_hierarchical == 0" *]
set unbound 0
foreach cell $leaves {
  if {[get_property $cell liberty_cell] eq ""} {
    incr unbound
  }
}
if {$unbound} {
  stop "$unbound leaf cells have no Liberty view"
}
puts "flat_timing: [llength $leaves] leaf cells linked"

# Parasitics by level
set annotated {}
if {$::env(BLOCK_SPEF) ne ""} {
  quiet "block SPEF" {read_spef $::env(BLOCK_SPEF)}
  lappend annotated block
}
if {$::env(PARTITION_SPEF) ne ""} {
  foreach instance $instances {
    quiet "partition SPEF at $instance" {read_spef -path $instance $::env(PARTITION_SPEF)}
  }
  lappend annotated partition
}

# Count the drivers that the SPEF files left out, by level
if {[llength $annotated]} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set output [sta::redirect_string_end]
  set left(block) 0
  set left(partition) 0
  foreach line [split $output "\n"] {
    if {![regexp {^\s+(\S+)} $line -> driver]} {
      continue
    }
    if {[regexp {^u_(dst|src)_(hi|lo)/} $driver]} {
      incr left(partition)
    } else {
      incr left(block)
    }
  }
}
if {[llength $annotated] == 2} {
  set wires "SPEF at both levels, $left(block) block and $left(partition) partition drivers unannotated"
} elseif {[llength $annotated] == 1} {
  set wires "SPEF in the $annotated level only, $left($annotated) of its drivers unannotated, pin loads elsewhere"
} else {
  set wires "no parasitics, pin loads only (wire-load free estimate)"
}
puts "flat_timing: $wires"

# Block constraints
set ::SIGNOFF_MODE $mode
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
foreach sdc $::env(SDC_FILES) {
  quiet "read_sdc $sdc" {read_sdc $sdc}
}
set clock [expr {$::clock_tree_built ? "propagated clock" : "ideal clock"}]
puts "flat_timing: $clock"

# Carry the partition's memory derate into the flat run
# The block constraints derate only the table memories, and the node and result
# memories sit inside the partitions with one typical view, as the table memories do.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Release the test controls in shift mode
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which would
# leave every gated register untimed. Leaving both controls free times a superset
# of the shift paths.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  puts "flat_timing: scan_en and test_mode released from case analysis"
}

# Count endpoints that no constraint reaches
sta::redirect_string_begin
check_setup -unconstrained_endpoints
set output [sta::redirect_string_end]
set unconstrained 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} $output -> unconstrained
puts "flat_timing: $unconstrained unconstrained endpoints"

# Worst slack through a set of pins, in ps, or an empty string if no path
proc worst_through {pins side} {
  set through {}
  if {[llength $pins]} {
    set through [list -through $pins]
  }
  set ends [find_timing_paths {*}$through -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return ""
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

set summary [open $report_dir/summary_${corner}_${mode}.txt w]
puts $summary "run $corner $mode"
puts $summary "parasitics $wires, $clock"
puts $summary "unconstrained $unconstrained"

# Port groups of each partition
set missing 0
foreach instance $instances {
  foreach {group ports} $groups {
    set pins {}
    foreach port $ports {
      set pins [concat $pins [get_pins -quiet $instance/$port]]
    }
    if {![llength $pins]} {
      stop "$instance has no pins in group $group"
    }
    set setup [worst_through $pins max]
    set hold [worst_through $pins min]
    if {$setup eq "" || $hold eq ""} {
      puts "flat_timing: $instance $group has no constrained path"
      incr missing
      continue
    }
    puts $summary [format "group %-8s %-10s setup %9.1f hold %9.1f" $instance $group $setup $hold]
  }
}
if {$missing} {
  close $summary
  stop "$missing port groups without a constrained path"
}

# Whole block
set setup [worst_through {} max]
set hold [worst_through {} min]
if {$setup eq "" || $hold eq ""} {
  close $summary
  stop "no constrained path in the block"
}
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts $summary [format "overall setup %9.1f hold %9.1f tns %11.1f" $setup $hold $tns]
close $summary

# Worst paths for reading
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $report_dir/setup_${corner}_${mode}.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $report_dir/hold_${corner}_${mode}.rpt
puts "flat_timing: $corner $mode done"
exit 0
