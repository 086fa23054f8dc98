# Forwarding lookup block constraints

# Pick the mode
# Sign-off names the mode in SIGNOFF_MODE. The flow leaves it unset and gets the
# functional clock with scan_en and test_mode free, so that gated registers and
# shift paths are timed and hold-repaired during implementation.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "fib_lookup.sdc: unknown mode $mode"
}
puts "constraints: fib_lookup, mode $mode"

# Clock clk
set period [expr {$mode eq "shift" ? 10000.0 : 941.0}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The table memories have one typical Liberty view, used at every corner, so their
# own delays carry 10% each way in place of a corner spread. The trie segments
# have a view for each corner and take the common derate.
set table_memories [get_lib_cells {*/fakeram7_256x256 */fakeram7_2048x39 */fakeram7_256x34}]
set_timing_derate -early 0.90 -cell_delay $table_memories
set_timing_derate -late 1.10 -cell_delay $table_memories

# Hold the test controls
# Functional mode holds both low. The shift mode leaves both free: each reaches the
# test enable of every clock gate (scan_en | test_mode), and OpenSTA passes no clock
# edge through a clock gate whose test enable is a constant 1, which would leave every
# gated register untimed. With both free, the shift mode times every chain link and
# every data path at the 10 ns shift clock.
if {$mode eq "func"} {
  # The specification requires scan_en low in functional mode, so flops take D.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode also requires test_mode low, so every clock gate follows its enable.
  set_case_analysis 0 [get_ports test_mode]
}

# Drive inputs and load outputs
# Timing views are written with SKIP_DRIVING_CELLS=1, because write_timing_model
# counts the clock port's driving cell into every arc of the model.
if {!([info exists ::env(SKIP_DRIVING_CELLS)] && $::env(SKIP_DRIVING_CELLS))} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Count budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Request from the header parser
set request [get_ports {req_valid req_tag[*] req_dst[*] req_src[*]}]
set_input_delay {*}$outside -max [expr {$mode eq "shift" ? 5000 : 425}] $request
set_input_delay {*}$outside -min 0 $request

# Result to the action stage
set result [get_ports {res_valid res_tag[*] res_record[*]}]
set_output_delay {*}$outside -max [expr {$mode eq "shift" ? 5000 : 380}] $result
set_output_delay {*}$outside -min 0 $result

# Register port
# The host sits across the die, so its wires take 510 ps of the period each way.
set register_budget [expr {$mode eq "shift" ? 5000 : 510}]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$outside -max $register_budget $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$outside -max $register_budget $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs

# Reset
set half_period [expr {$mode eq "shift" ? 5000 : 471}]
set_input_delay {*}$outside -max $half_period [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
