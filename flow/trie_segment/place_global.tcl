# Trie segment global placement

set_thread_count $::env(THREADS)
source $::env(FLOW_COMMON)/corners.tcl
read_db $::env(INPUT)

# Constraints, checked for names that match nothing and for unconstrained endpoints
source $::env(FLOW_COMMON)/read_sdc.tcl
tee -variable setup_messages {check_setup -verbose -unconstrained_endpoints -no_clock}
if {[regexp {unconstrained endpoints|unclocked} $setup_messages]} {
    error "the constraints leave endpoints unconstrained or unclocked"
}

# Parasitic estimates on the partition's routing layers
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE)
set_dont_use $::env(SLVT_CELLS)

# Place with timing weights
global_placement -timing_driven -density $::env(PLACE_DENSITY) \
    -pad_left $::env(CELL_PAD) -pad_right $::env(CELL_PAD)

# Report
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
write_db $::env(OUTPUT)
