# Block synthesis

yosys -import

set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}
set cell_libs {}
foreach lib $::env(SYNTH_LIBS) {
  lappend cell_libs -liberty $lib
}

# Read cells and memories as black boxes
foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -lib $lib
}

# Elaborate the RTL, keeping the partition a black box
# read_slang flattens the hierarchy as it elaborates, so a later blackbox pass
# finds no partition module. Name it to the frontend instead.
read_slang --top fib_lookup --threads $::env(THREADS) --blackboxed-module trie_segment \
  {*}$::env(RTL_FILES) --libdir $::env(RTL_LIBDIR) --libext .sv
hierarchy -check -top fib_lookup

# Generic synthesis, naming cells after the wires they drive
# Tcl owns the name rename, so the Yosys command is called through yosys.
synth -top fib_lookup -flatten -noabc
yosys rename -wire
opt_clean -purge

# Map flops to the cells that have scan twins
dfflegalize -cell {$_DFF_P_} 01
dfflibmap {*}$cell_libs {*}$dont_use
opt

# Map logic for the clock period
abc {*}$cell_libs {*}$dont_use -D $::env(CLOCK_PERIOD_PS)
setundef -zero
splitnets
opt_clean -purge

# Tie constants and buffer feedthroughs
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
opt_clean -purge
check -assert

# Write netlist and statistics
tee -o $::env(SYNTH_REPORT) stat {*}$cell_libs
write_verilog -noattr -noexpr -nohex -nodec $::env(SYNTH_NETLIST)

# Strip the parameters that the black box import copies onto each partition
# instance from the partition's local parameters, since OpenSTA reads none.
set handle [open $::env(SYNTH_NETLIST)]
set netlist [read $handle]
close $handle
set count [regsub -all {trie_segment #\([^;]*?\) (u_\w+) \(} $netlist {trie_segment \1 (} netlist]
puts "synth: stripped parameters from $count partition instances"
set handle [open $::env(SYNTH_NETLIST) w]
puts -nonewline $handle $netlist
close $handle
