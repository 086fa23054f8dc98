# Block detailed routing

source [file dirname [info script]]/settings.tcl
set_thread_count $::env(THREADS)

read_db $::env(INPUT)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
if { ![grt::have_routes] } {
  error "route: $::env(INPUT) has no global routes"
}

# Route, then record every marker that the router leaves
# The database is written with its markers, so that fill, extraction, GDS and sign-off can
# run on a first pass, and sign-off's drc check judges the layout. An open net stops here.
puts "route: detailed route"
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
detailed_route -output_drc $report_dir/drc.rpt -drc_report_iter_step 5 -verbose 1
set markers [drt::detailed_route_num_drvs]
puts "route: $markers violations after detailed route"
set summary [open $report_dir/summary.txt w]
puts $summary "violations $markers"
close $summary
check_antennas
if { ![design_is_routed] } {
  error "route: nets are left unrouted"
}
write_db $::env(OUTPUT)
puts "route: wrote $::env(OUTPUT)"
if { $markers > 0 } {
  puts "route: WARNING $markers violations left, see $report_dir/drc.rpt"
}
