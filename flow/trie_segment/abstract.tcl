# Trie segment abstract views

# Load one corner only. With both loaded, the fast model takes the slow
# clock-to-output delays and hides hold misses at the block.
set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(INPUT)

# Constraints. Make sets SKIP_DRIVING_CELLS, because the model would count a driving cell into every arc.
# A routed database has its tree, so the clock is propagated and the port delays count from it.
if {[info exists ::env(SPEF)]} {
    set ::clock_tree_built 1
}
source $::env(FLOW_COMMON)/read_sdc.tcl

# Drop the output loads before anything is timed
# The model adds a load table of its own, and with the constraints' 5 fF left on, its
# arcs counted that load twice (13.4 ps on upd_rdata[0] at FF). A load set after timing
# is only taken once the parasitics are read again, so it goes here.
set_load 0 [all_outputs]

# Parasitics: extracted for a routed database, else estimated from placement
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    estimate_parasitics -placement
}
report_worst_slack -max
report_worst_slack -min

# The partition's own insertion: the mean clock arrival at its registers from the clock pin,
# driven ideally as the model is, with the extracted parasitics. The block's tree is balanced
# to its register mean less this figure, so the block reads it from the views.
if {[info exists ::env(SPEF)]} {
    set insertion [open $::env(TIMING_MODEL).insertion w]
    puts $insertion [format "%.1f" [mean_clock_arrival clk]]
    close $insertion
    puts [format "abstract: insertion %.1f ps at corner %s" [mean_clock_arrival clk] $::env(CORNER)]
}

# Write the timing model
write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) -cell_name $::env(DESIGN) $::env(TIMING_MODEL)

# Move the clocked outputs to their early arrival at the hold corners
# write_timing_model gives every clocked output its late arrival, which the block then
# also uses for hold (9 to 10 ps late on the read-back words at FF). The typical and fast
# views take the early arrival instead. The slow view, where setup binds, keeps the late one.
if { $::env(CORNER) ne "slow" } {
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set_timing_derate -early 1.0 -cell_delay [get_lib_cells */fakeram_256x64]
  set_timing_derate -late 1.0 -cell_delay [get_lib_cells */fakeram_256x64]
  set offsets [open $::env(TIMING_MODEL).early w]
  foreach port [get_ports -filter "direction == output"] {
    foreach edge {rise fall} {
      set arrivals {}
      foreach delay {max min} {
        set path [lindex [find_timing_paths -${edge}_to $port -path_delay $delay] 0]
        if { $path ne "" } {
          lappend arrivals [$path data_arrival_time]
        }
      }
      if { [llength $arrivals] == 2 } {
        puts $offsets [format "%s %s %s" [get_full_name $port] $edge \
          [sta::format_time [expr { [lindex $arrivals 0] - [lindex $arrivals 1] }] 3]]
      }
    }
  }
  close $offsets
  exec python3 $::env(FLOW_COMMON)/model_early_arcs.py $::env(TIMING_MODEL) $::env(TIMING_MODEL).early >@ stdout
}
if {[info exists ::env(ABSTRACT_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}
if {[info exists ::env(VIEW_SDC)]} {
    write_sdc -no_timestamp $::env(VIEW_SDC)
}
