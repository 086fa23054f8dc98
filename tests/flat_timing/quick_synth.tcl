# Quick netlists for flat timing

yosys -import

set top $::env(TOP)
set cell_libs {}
foreach lib $::env(CELL_LIBS) {
  lappend cell_libs -liberty $lib
}
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*} {
  lappend dont_use -dont_use $pattern
}

# Read cells and memories as black boxes
foreach lib [concat $::env(CELL_LIBS) $::env(MEMORY_LIBS)] {
  read_liberty -lib $lib
}

# Elaborate, keeping the partition a black box in the block
set blackboxes {}
if {$top eq "fib_lookup"} {
  set blackboxes {--blackboxed-module trie_segment}
}
read_slang --top $top --threads 1 {*}$blackboxes {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Generic synthesis
synth -top $top -flatten -noabc
opt_clean -purge

# Map flops to DFFHQNx1
dfflegalize -cell {$_DFF_P_} 01
dfflibmap {*}$cell_libs {*}$dont_use
opt

# Map logic at the slow corner
abc {*}$cell_libs {*}$dont_use -D 941
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
opt_clean -purge
check -assert

tee -o $::env(REPORT) stat {*}$cell_libs
write_verilog -noattr -noexpr -nohex -nodec $::env(NETLIST)
