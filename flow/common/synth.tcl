# Synthesis

yosys -import

set top $::env(DESIGN)

# Read cells and macros as black boxes
foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -lib $lib
}

# Elaborate the RTL. Modules that the files and the library folder leave undefined
# resolve to the views read above, so a hardened partition comes in through its Liberty.
set options {}
foreach define $::env(RTL_DEFINES) {
    lappend options -D $define
}
if {$::env(RTL_LIBDIR) ne ""} {
    lappend options --libdir $::env(RTL_LIBDIR) --libext .sv
}
read_slang --top $top --threads $::env(THREADS) {*}$options {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Generic synthesis, flat below the top
synth -top $top -flatten -noabc
opt_clean -purge

# Map flops to the cells that have scan twins
set cell_libs {}
foreach lib $::env(SYNTH_LIBS) {
    lappend cell_libs -liberty $lib
}
set dont_use {}
foreach pattern $::env(DONT_USE) {
    lappend dont_use -dont_use $pattern
}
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
set macro_libs {}
foreach lib $::env(MACRO_LIBS) {
    lappend macro_libs -liberty $lib
}
tee -o $::env(SYNTH_REPORT) stat {*}$cell_libs {*}$macro_libs
write_verilog -noattr -noexpr -nohex -nodec $::env(SYNTH_NETLIST)
