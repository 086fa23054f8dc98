# Slow and fast corners

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast

# Read cells first, so that their units (ps, fF) govern the SDC
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}

# The memories ship one typical view for both corners. OpenSTA skips a library name
# that it has read once, so the fast corner reads a renamed copy.
foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner slow $lib
    set source [open $lib]
    set text [read $source]
    close $source
    regsub {library\s*\(\s*(\w+)\s*\)} $text {library(\1_fast)} text
    set copy [file tempfile copy_path /tmp/fast_[file tail $lib]]
    puts $copy $text
    close $copy
    read_liberty -corner fast $copy_path
    file delete $copy_path
}
