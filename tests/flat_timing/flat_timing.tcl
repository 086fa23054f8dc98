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
set memories {fakeram_256x64 fakeram7_256x256 fakeram7_2048x39 fakeram7_256x34}

# Share of a level's drivers that may stay without parasitics, such as nets whose pins abut
set annotation_tolerance 0.001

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

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

# Partition instance of a pin path, or block
proc level_of {name} {
  if {[regexp {^(u_(?:dst|src)_(?:hi|lo))/} $name -> instance]} {
    return $instance
  }
  return block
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

# Parasitics of the block, then of each partition
# The block must come first. read_spef -path files a partition's port nets under the
# block net above the port, and a block SPEF read later would replace those networks.
quiet "block SPEF" {read_spef $::env(BLOCK_SPEF)}
foreach instance $instances {
  quiet "partition SPEF at $instance" {read_spef -path $instance $::env(PARTITION_SPEF)}
}
set wires "block $::env(BLOCK_PARASITICS), partitions SPEF $::env(PARTITION_SPEF)"
puts "flat_timing: parasitics: $wires"

# Count drivers by level
set levels [concat $instances block]
foreach level $levels {
  foreach count {drivers unloaded unannotated partial} {
    set $count\($level) 0
  }
  set missed($level) {}
}
foreach pin [concat [get_pins -of_objects $leaves -filter "direction == output"] [all_inputs]] {
  incr drivers([level_of [get_full_name $pin]])
}

# Sort the drivers that the SPEF files left out
# A driver with no load has no wire to annotate, such as a tree's dummy load or an unused input.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set output [sta::redirect_string_end]
set section ""
foreach line [split $output "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
    set section [expr {$partly eq "" ? "unannotated" : "partial"}]
    continue
  }
  if {![regexp {^ (\S+)$} $line -> driver]} {
    continue
  }
  set level [level_of $driver]
  set pin [sta::find_pin $driver]
  if {$section eq "unannotated" && [llength [get_fanout -from $pin -flat -pin_levels 1]] <= 1} {
    incr unloaded($level)
    continue
  }
  incr $section\($level)
  lappend missed($level) $driver
}

# Check every level against the tolerance
set summary_lines {}
foreach level $levels {
  set allowed [expr {int($annotation_tolerance * $drivers($level))}]
  set annotated [expr {$drivers($level) - $unloaded($level) - $unannotated($level) - $partial($level)}]
  lappend summary_lines [format "annotation %s drivers %d annotated %d unloaded %d unannotated %d partial %d allowed %d" \
    $level $drivers($level) $annotated $unloaded($level) $unannotated($level) $partial($level) $allowed]
  puts "flat_timing: [lindex $summary_lines end]"
  if {$unannotated($level) + $partial($level) > $allowed} {
    stop "$level: $unannotated($level) loaded drivers without parasitics and $partial($level) whose parasitics miss\
      some loads, more than $allowed, first: [lrange $missed($level) 0 2]"
  }
}

# Block constraints
set ::SIGNOFF_MODE $mode
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
foreach sdc $::env(SDC_FILES) {
  quiet "read_sdc $sdc" {read_sdc $sdc}
}

# Carry the partition's memory derate into the flat run
# The block constraints derate only the table memories, and the node and result
# memories sit inside the partitions with one typical view, as the table memories do.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Clock each partition from its own pin until the block has a tree
# A generated copy of clk starts at the cells behind each partition's clock pin, with
# zero latency and transition there as an ideal clock would deliver, and is propagated
# through the partition's own tree. Without it the block's unbuffered clock net would
# drive every partition tree.
if {!$::clock_tree_built} {
  # Copy the uncertainty of clk, which OpenSTA reports only through write_sdc
  set constraints_copy $report_dir/constraints_${corner}_${mode}.sdc
  write_sdc -no_timestamp $constraints_copy
  set file [open $constraints_copy]
  set text [read $file]
  close $file
  foreach side {setup hold} {
    if {![regexp -line "^set_clock_uncertainty -$side (\\S+) clk\$" $text -> uncertainty($side)]} {
      stop "no $side uncertainty on clk in the constraints"
    }
  }

  # Start a clock at the cells behind each partition's clock pin
  foreach instance $instances {
    set roots {}
    foreach pin [get_pins -of_objects [get_nets $instance/clk]] {
      if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
        lappend roots $pin
      }
    }
    foreach pin $roots {
      if {![sta::is_clock $pin]} {
        stop "clk does not reach [get_full_name $pin]"
      }
    }
    create_generated_clock -name clk_$instance -source [get_ports clk] -divide_by 1 $roots
    set_propagated_clock [get_clocks clk_$instance]
    set_assigned_transition 0 $roots
    set_clock_uncertainty -setup $uncertainty(setup) [get_clocks clk_$instance]
    set_clock_uncertainty -hold $uncertainty(hold) [get_clocks clk_$instance]
  }

  # Put the block's registers at the partitions' mean arrival
  # The block's tree is to be balanced to the partitions' own insertion delay, so the
  # ideal latency of clk stands in for it. Memories are left out of the mean, as in
  # the partition's constraints.
  set times {}
  dict for {clock pins} [::clock_arrival::latencies $memories] {
    if {[string match clk_u_* $clock]} {
      dict for {pin corners} $pins {
        lappend times {*}[dict values $corners]
      }
    }
  }
  set block_latency [sta::time_sta_ui [mean $times]]
  set_clock_latency $block_latency [get_clocks clk]
  set clocking [format "ideal clock at the block with %.1f ps latency, partitions propagated from their pins" $block_latency]
} else {
  set clocking "clock propagated from the clk port"
}
puts "flat_timing: $clocking"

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
puts $summary "parasitics $wires"
puts $summary "clocking $clocking"
puts $summary "unconstrained $unconstrained"
foreach line $summary_lines {
  puts $summary $line
}

# Pins of each port group
foreach instance $instances {
  foreach {group ports} $groups {
    set pins {}
    foreach port $ports {
      set pins [concat $pins [get_pins -quiet $instance/$port]]
    }
    if {![llength $pins]} {
      stop "$instance has no pins in group $group"
    }
    set group_pins($instance,$group) $pins
  }
}

# Clock arrival at a register clock pin in ps, midway between its early and late paths
# An ideal clock arrives at its latency. A pin that no clock or two clocks reach stops the run.
proc arrival_of {pin} {
  global arrival_cache block_latency
  if {[info exists arrival_cache($pin)]} {
    return $arrival_cache($pin)
  }
  set clocks [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {[dict size $clocks] != 1} {
    stop "[get_full_name $pin] is reached by [dict size $clocks] clocks"
  }
  set name [lindex [dict keys $clocks] 0]
  if {[[sta::find_clock $name] is_propagated]} {
    set time [sta::time_sta_ui [lindex [dict values [dict get $clocks $name]] 0]]
  } else {
    set time $block_latency
  }
  set arrival_cache($pin) [list $name $time]
  return $arrival_cache($pin)
}

# Clock pins of the registers and memories at the far ends of a path set
# A clock gate's enable ends a path too, but its clock pin is no sink of the tree.
proc register_clock_pins {pins} {
  set clock_pins {}
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    if {![get_property $pin is_register_clock]} {
      set found {}
      foreach other [get_pins -of_objects [$pin instance]] {
        if {[get_property $other is_register_clock]} {
          lappend found $other
        }
      }
      set pin $found
    }
    foreach clock_pin $pin {
      if {[::clock_arrival::active_edge [lindex [$clock_pin vertices] 0]] ne ""} {
        dict set clock_pins [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  return [dict values $clock_pins]
}

# Clock at the port registers of each partition and at the registers across each port
sta::worst_slack_cmd max
sta::worst_slack_cmd min
foreach instance $instances {
  set inside {}
  set across {}
  set skews {}
  foreach {group ports} $groups {
    foreach port_pin $group_pins($instance,$group) {
      set launch [register_clock_pins [get_fanin -to $port_pin -startpoints_only -flat]]
      set capture [register_clock_pins [get_fanout -from $port_pin -endpoints_only -flat]]
      foreach pin [concat $launch $capture] {
        lassign [arrival_of $pin] name time
        if {[level_of [get_full_name $pin]] eq $instance} {
          dict set inside [get_full_name $pin] $time
        } else {
          dict set across [get_full_name $pin] $time
        }
      }
      foreach from $launch {
        foreach to $capture {
          lappend skews [expr {[lindex [arrival_of $to] 1] - [lindex [arrival_of $from] 1]}]
        }
      }
    }
  }
  if {![dict size $inside] || ![dict size $across] || ![llength $skews]} {
    stop "$instance: no port registers with a register across the port"
  }
  set line [format "clock %s ports %d %.1f %.1f %.1f across %d %.1f %.1f %.1f skew %.1f %.1f" $instance \
    [dict size $inside] [tcl::mathfunc::min {*}[dict values $inside]] [mean [dict values $inside]] \
    [tcl::mathfunc::max {*}[dict values $inside]] \
    [dict size $across] [tcl::mathfunc::min {*}[dict values $across]] [mean [dict values $across]] \
    [tcl::mathfunc::max {*}[dict values $across]] \
    [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews]]
  puts "flat_timing: $line"
  puts $summary $line
}

# Data delay outside and inside a partition on the worst setup path through pins, in ps
# The launch register's clock-to-output counts on its own side, and the wire across the
# partition edge counts outside, as in the budget.
proc delay_split {instance pins} {
  global block_latency
  sta::redirect_string_begin
  report_checks -through $pins -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack -format json
  set text [sta::redirect_string_end]
  set second [string first "\"type\"" $text [expr {[string first "\"type\"" $text] + 1}]]
  if {$second > 0} {
    set text [string range $text 0 $second]
  }
  set number {[-+0-9.e]+}
  set point "\"pin\": \"(\[^\"\]+)\",\[^\}\]*?\"arrival\": ($number)"
  if {![regexp {"source_clock": "([^"]+)",.*"source_clock_path": \[(.*)\],\s*"source_path": \[(.*)\],\s*"target_clock"} \
      $text -> clock clock_part data_part]} {
    stop "$instance: no path to split at the partition edge"
  }

  # An ideal clock's path carries the unbuffered net's delay, which the timer replaces by the latency
  if {[[sta::find_clock $clock] is_propagated]} {
    set launch [sta::time_sta_ui [lindex [regexp -all -inline $point $clock_part] end]]
  } else {
    set launch $block_latency
  }
  set times {}
  set inside {}
  foreach {match pin time} [regexp -all -inline $point $data_part] {
    lappend times [expr {[sta::time_sta_ui $time] - $launch}]
    lappend inside [expr {[level_of $pin] eq $instance}]
  }

  # Cut where the path enters the partition, or where it leaves it
  if {[lindex $inside 0]} {
    set cut [expr {[lsearch -exact $inside 0] - 1}]
    set inner [lindex $times $cut]
    set outer [expr {[lindex $times end] - $inner}]
  } else {
    set cut [lsearch -exact $inside 1]
    set outer [lindex $times $cut]
    set inner [expr {[lindex $times end] - $outer}]
  }
  return [list $outer $inner]
}

# Worst slack of the port groups of each partition
set missing 0
foreach instance $instances {
  foreach {group ports} $groups {
    set pins $group_pins($instance,$group)
    set setup [worst_through $pins max]
    set hold [worst_through $pins min]
    if {$setup eq "" || $hold eq ""} {
      puts "flat_timing: $instance $group has no constrained path"
      incr missing
      continue
    }
    lassign [delay_split $instance $pins] outer inner
    puts $summary [format "group %-8s %-10s setup %9.1f hold %9.1f outside %6.1f inside %6.1f" \
      $instance $group $setup $hold $outer $inner]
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
