# Block netlist and placement parasitics

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(BLOCK_DB)
write_verilog $::env(NETLIST)
puts "flat_timing: wrote $::env(NETLIST)"

# Estimate the wires as the block flow does, with clock wires on M5
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $::env(SPEF)
puts "flat_timing: wrote placement parasitics to $::env(SPEF)"
exit 0
