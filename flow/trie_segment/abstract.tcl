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

# Write the timing model, and the LEF and constraints once
write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) -cell_name $::env(DESIGN) $::env(TIMING_MODEL)
if {[info exists ::env(ABSTRACT_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}
if {[info exists ::env(VIEW_SDC)]} {
    write_sdc -no_timestamp $::env(VIEW_SDC)
}
