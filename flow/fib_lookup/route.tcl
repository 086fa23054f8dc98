# Block routing

source [file dirname [info script]]/settings.tcl
source $flow_dir/../common/clock_report.tcl
set_thread_count $::env(THREADS)

read_db $::env(INPUT)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

if { $::env(ROUTE_STEP) eq "global" } {
  read_block_liberty
  set ::clock_tree_built 1
  read_block_sdc
  set_block_parasitics
  set_dont_use $dont_use_cells

  # Route M2 to M7 for signals and M4 to M7 for the clock, M8 and M9 being supply only
  source $flow_dir/route_layers.tcl

  # Double spacing on every non-leaf clock net but the port branches
  # The tree builder gives its own root nets a rule, but not the nets of the split leaves,
  # the balancing, the memory taps and the trunk. Leaves stay on the default rule, since the
  # tree stage keeps them within 30 um. The port branches (clk_port_*) keep the default rule
  # too: they lie along the west edge, where the port nets already crowd the channel beside
  # the next-hop memory, and with the rule the last full route of block run 28 did not end
  # its overflow in 50 iterations until the router dropped the rule from them itself
  # (GRT-0273 on clk_port_res_root_clk, clk_port_req_36_clk and clk_port_req_root_clk).
  create_ndr -name clock_spacing -spacing {M4:M7 *2}
  set clock_rule [[ord::get_db_block] findNonDefaultRule clock_spacing]
  set ruled 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL" } {
      continue
    }
    if { [string match clk_port_* [$net getName]] } {
      continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if { [$iterm isInputSignal] && ![string match BUF* $master] && ![string match ICG* $master] } {
        set leaf 1
      }
    }
    if { !$leaf } {
      $net setNonDefaultRule $clock_rule
      incr ruled
    }
  }
  puts "route: double spacing on $ruled non-leaf clock nets"
  set congestion [expr { $::env(ALLOW_CONGESTION) ? "-allow_congestion" : "" }]

  # Route every net again after a repair's changes are legalized
  # On routed parasitics the repair commands legalize their changes and reroute them
  # incrementally themselves, and that incremental route takes the overflow setting of the
  # last global_route. Block run 28 stopped there with GRT-0232 inside repair_design, which
  # had changed nothing, after a first route that had cleared its overflow in 16 extra
  # iterations (run 26 stopped likewise with GRT-0116). The repairs therefore run with
  # overflow allowed, every net is routed again after each of them (about two minutes),
  # and the last full route, whose guides detailed routing takes, must end without overflow.
  proc reroute { report } {
    puts "route: global route of every net after repair"
    global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $report
    estimate_parasitics -global_routing
  }
  puts "route: global route"
  global_route -congestion_iterations 30 -congestion_report_file $report_dir/congestion.rpt -verbose {*}$congestion
  estimate_parasitics -global_routing
  puts "route: at global route, before repair"
  report_corner_slacks
  grt::set_allow_congestion 1

  # Design repair on the routed parasitics, then legalize and reroute the changes
  # Long nets to the partitions' edge pins, routed round their obstructions, broke the slew
  # limit by up to 500 ps at global route with placement's repair alone (614 pins, block
  # run 16).
  set_placement_padding -global -left 1 -right 1
  if { $::env(GRT_REPAIR_DESIGN) } {
    set start [clock seconds]
    repair_design
    puts "route: design repair took [expr { [clock seconds] - $start }] s"
    detailed_placement -max_displacement {1000 200}
    reroute $report_dir/congestion_design.rpt
  }

  # Timing repair on the routed parasitics
  # Setup is repaired with the test controls held low, as the functional mode holds them:
  # the flow's own mode times the shift paths at the functional clock, and their misses
  # (the scan enable's tree, -318 ps) would take the repair's effort. Sign-off times them at
  # the shift clock. Hold is repaired in the flow's mode, shift paths included. Repair runs
  # outside an incremental routing session, which stopped with GRT-0228 part way through,
  # and the changes are legalized and rerouted after it.
  if { $::env(GRT_REPAIR_TIMING) } {
    set start [clock seconds]
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    repair_timing -setup -repair_tns 100
    unset_dont_use *_ASAP7_75t_SL
    repair_timing -setup -repair_tns 100
    set_dont_use $dont_use_cells
    unset_case_analysis [get_ports {scan_en test_mode}]
    if { [catch { repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -allow_setup_violations } message] } {
      puts "hold repair stopped: $message"
    }
    puts "route: timing repair took [expr { [clock seconds] - $start }] s"
    detailed_placement -max_displacement {1000 200}
    reroute $report_dir/congestion_timing.rpt

    # Repair slew once more after hold repair
    # Hold buffers on the memory read words into the read station broke the slew limit on
    # 144 pins at sign-off, by up to 419 ps (block run 19).
    if { $::env(GRT_REPAIR_DESIGN) } {
      repair_design -slew_margin 10 -cap_margin 10
      detailed_placement -max_displacement {1000 200}
    }
  }

  # Route every net again from scratch, now with no overflow allowed
  puts "route: global route again, every net"
  global_route -congestion_iterations 50 -congestion_report_file $report_dir/congestion_final.rpt -verbose {*}$congestion
  estimate_parasitics -global_routing
  check_placement -verbose

  # Antennas. The kit has no antenna rules, so both find nothing unless that changes.
  repair_antennas
  check_antennas
  write_db $::env(OUTPUT)
  puts "route: wrote $::env(OUTPUT)"

  # Report
  puts "route: at global route, after repair"
  report_corner_slacks
  report_clock_arrivals clk {req_* res_* reg_* rst_n}
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.txt
  report_cell_usage -verbose -file $report_dir/cells.txt
  source $flow_dir/report_timing.tcl
} else {
  error "route: ROUTE_STEP $::env(ROUTE_STEP): detailed routing is route_detail.tcl"
}
