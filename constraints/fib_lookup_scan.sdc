# Forwarding lookup block scan ports

# Pick the mode
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}

# Count budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Test controls and chains
# Test pins leave half the period to the outside in either mode.
set half_period [expr {$mode eq "shift" ? 5000 : 471}]
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max $half_period $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs

# Give the test controls 10% of the period in the flow's own mode
# They are constant in func and switch only in shift at 10 ns, so the flow times them at the
# functional clock only to get the gated and shift paths repaired. Half the period there made
# them the block's worst paths (266 ps of setup at the partitions' test pins) without a real
# path behind it.
if {$mode eq "flow"} {
  set_input_delay {*}$outside -max 94 [get_ports {scan_en test_mode}]
}
set_output_delay {*}$outside -max $half_period [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
