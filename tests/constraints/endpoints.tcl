# Timed register and memory data pins

# Read the slow cells, the memories and the netlists
set nldm $::env(NLDM)
foreach lib $::env(CELL_LIBS) {
  read_liberty $lib
}
foreach memory {fakeram_256x64 fakeram7_256x256 fakeram7_2048x39 fakeram7_256x34} {
  read_liberty $nldm/$memory.lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TOP)

# Read the constraints of one mode
set mode $::env(MODE)
set ::SIGNOFF_MODE $mode
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}

# Count the data pins with a setup path and with a hold path
# A pin that no clock reaches, or whose capture clock is blocked, has an infinite slack.
# A pin held at a constant has no path to time, and is counted apart. In the quick
# netlists only the block's ties to the hi partitions make such pins. In a netlist with
# scan flops, a mode that holds scan_en holds every flop's scan enable too.
set data_pins [all_registers -data_pins]
if {[llength $data_pins] == 0} {
  puts "endpoints: ERROR no register or memory data pin in $::env(TOP)"
  exit 1
}
set partitions $::env(PARTITIONS)
array set total {}
array set timed {}
array set constant {}
set untimed {}
foreach pin $data_pins {
  set name [get_full_name $pin]
  set level $::env(TOP)
  foreach instance $partitions {
    if {[string match "$instance/*" $name]} {
      set level partitions
    }
  }
  incr total($level)
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    incr constant($level)
    continue
  }
  foreach side {max min} check {setup hold} {
    set slack [get_property $pin slack_$side]
    if {$slack eq "INF" || $slack eq "-INF" || ![string is double -strict $slack]} {
      lappend untimed "$check $name"
    } else {
      incr timed($level,$check)
    }
  }
}

# Report each level, then the first pins without a path
set missing [llength $untimed]
foreach level [lsort [array names total]] {
  foreach check {setup hold} {
    if {![info exists timed($level,$check)]} {
      set timed($level,$check) 0
    }
  }
  if {![info exists constant($level)]} {
    set constant($level) 0
  }
  puts [format "endpoints: %s mode %s %s data pins %d, setup path %d, hold path %d, constant %d" \
    $::env(TOP) $mode $level $total($level) $timed($level,setup) $timed($level,hold) $constant($level)]
}
foreach line [lrange $untimed 0 [expr {[info exists ::env(LIST)] ? $::env(LIST) : 9}]] {
  puts "endpoints: no $line"
}
if {$missing > 0} {
  puts "endpoints: UNTIMED $missing checks in mode $mode of $::env(TOP)"
  exit 2
}
puts "endpoints: TIMED every data pin for setup and hold in mode $mode of $::env(TOP)"
exit 0
