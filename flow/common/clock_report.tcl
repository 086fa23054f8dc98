# Clock arrival report

# Print the spread of clock arrivals over all registers, over the port registers and at the
# macros, at every corner. The latencies come from the same measurement that the constraints
# use for their port budgets, so the mean printed here is the one that the budgets count from.
proc report_clock_arrivals {clock data_ports} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} {
        puts "clock $clock: no propagated arrivals"
        return
    }

    # Register of each port, next to its pin
    set port_registers {}
    foreach port [get_ports $data_ports] {
        if {[get_property $port direction] eq "input"} {
            set side endpoint
            set paths [find_timing_paths -from $port -path_delay max -group_path_count 100 \
                -endpoint_path_count 1 -unique_paths_to_endpoint]
        } else {
            set side startpoint
            set paths [find_timing_paths -to $port -path_delay max -group_path_count 100 \
                -endpoint_path_count 1 -unique_paths_to_endpoint]
        }
        foreach path $paths {
            set pin [get_property $path $side]
            if {[get_property $pin is_port]} continue
            dict set port_registers [get_full_name [$pin instance]] 1
        }
    }

    # Arrivals by corner
    set all {}
    set ports {}
    dict for {pin corners} $pins {
        set inst [get_full_name [$pin instance]]
        dict for {corner time} $corners {
            dict lappend all $corner $time
            if {[dict exists $port_registers $inst]} {
                dict lappend ports $corner $time
            }
        }
    }
    set macros {}
    set macro_masters [::clock_arrival::macros]
    foreach inst [get_cells *] {
        if {[get_property $inst ref_name] ni $macro_masters} continue
        foreach pin [get_pins -of_objects $inst] {
            if {![get_property $pin is_register_clock]} continue
            set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
            if {![dict exists $arrivals $name]} continue
            dict for {corner time} [dict get $arrivals $name] {
                dict lappend macros $corner $time
            }
        }
    }

    # Print in ps
    dict for {corner times} $all {
        set mean [dict get $means $corner]
        set line [format "clock %s at %s: %d registers, mean %.1f ps, %.1f to %.1f ps" $name $corner \
            [llength $times] [expr {$mean * 1e12}] [expr {[tcl::mathfunc::min {*}$times] * 1e12}] \
            [expr {[tcl::mathfunc::max {*}$times] * 1e12}]]
        if {[dict exists $ports $corner]} {
            set port_times [dict get $ports $corner]
            set off 0.0
            foreach time $port_times {
                set off [expr {max($off, abs($time - $mean))}]
            }
            append line [format ", %d port registers %.1f to %.1f ps (at most %.1f ps from the mean)" \
                [llength $port_times] [expr {[tcl::mathfunc::min {*}$port_times] * 1e12}] \
                [expr {[tcl::mathfunc::max {*}$port_times] * 1e12}] [expr {$off * 1e12}]]
        }
        if {[dict exists $macros $corner]} {
            set macro_times [dict get $macros $corner]
            append line [format ", %d macros %.1f to %.1f ps" [llength $macro_times] \
                [expr {[tcl::mathfunc::min {*}$macro_times] * 1e12}] [expr {[tcl::mathfunc::max {*}$macro_times] * 1e12}]]
        }
        puts $line
    }
}

# Print worst slacks and totals at both corners
proc report_corner_slacks {} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts [format "%s: worst setup slack %.1f ps, worst hold slack %.1f ps" $corner \
            [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
    }
    report_tns -max
    report_tns -min
}
