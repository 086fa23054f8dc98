# Trie segment constraints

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
  error "trie_segment.sdc: unknown mode $mode"
}
puts "constraints: trie_segment, mode $mode"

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

# The node and result memories have one typical Liberty view, used at every corner,
# so their own delays carry 10% each way in place of a corner spread.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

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

# Lookup inputs and write bus
# Every port is registered next to its pin. Each end of a hop keeps 40% of the
# period (376 ps) inside its partition, and 20% (188 ps) is left to the wire between.
# The inside share must also carry the hold buffers that the zero minimum delay puts
# on each input (about 200 ps at SS).
# The one rebudget (specification, Timing, partition budget before and after the
# rebudget) gives the write bus 35 ps more outside the partition: its block side had
# the least setup slack in flat timing (52.4 ps in the hi instances).
set lookup_inputs [get_ports {in_valid in_token in_key[*] in_node_valid in_node[*] in_match_valid in_match[*]}]
set write_inputs [get_ports {upd_valid upd_write upd_mem[*] upd_addr[*] upd_wdata[*]}]
set lookup_budget [expr {$mode eq "shift" ? 5000 : 565}]
set write_budget [expr {$mode eq "shift" ? 5000 : 600}]
set_input_delay {*}$outside -max $lookup_budget $lookup_inputs
set_input_delay {*}$outside -max $write_budget $write_inputs
set_input_delay {*}$outside -min 0 $lookup_inputs
set_input_delay {*}$outside -min 0 $write_inputs

# Lookup outputs and read-back
# The rebudget holds both groups after the clock edge: flat hold at FF missed by up to
# 13.2 ps on the read-back words and 1.6 ps on the lookup outputs, so each minimum
# output delay is the hold miss plus 20 ps, rounded to the nearest 5 ps (33.2 to 35 ps
# and 21.6 to 20 ps), negated. Hold does not depend on the period, so the shift mode
# keeps the same minimum.
set lookup_outputs [get_ports {out_valid out_token out_node_valid out_node[*] out_match_valid out_match[*]}]
set readback_outputs [get_ports {upd_rvalid upd_rdata[*]}]
set output_budget [expr {$mode eq "shift" ? 5000 : 565}]
set_output_delay {*}$outside -max $output_budget $lookup_outputs
set_output_delay {*}$outside -max $output_budget $readback_outputs
set_output_delay {*}$outside -min -20 $lookup_outputs
set_output_delay {*}$outside -min -35 $readback_outputs

# Reset
set half_period [expr {$mode eq "shift" ? 5000 : 471}]
set_input_delay {*}$outside -max $half_period [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
