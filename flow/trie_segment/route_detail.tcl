# Trie segment detailed route

set_thread_count $::env(THREADS)
read_db $::env(INPUT)
if {![grt::have_routes]} {
    error "the database has no global routes"
}

# Route on the partition's own layers
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock $layers
set reports $::env(REPORTS)
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 10 -verbose 1
check_antennas
if {![design_is_routed]} {
    error "nets are left unrouted"
}
write_db $::env(OUTPUT)
