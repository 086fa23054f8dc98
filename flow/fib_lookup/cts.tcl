# Block clock tree

source [file dirname [info script]]/settings.tcl
source $flow_dir/../common/clock_report.tcl
set_thread_count $::env(THREADS)

read_db $::env(INPUT)
read_block_liberty
read_block_sdc
set_block_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
estimate_parasitics -placement

set block [ord::get_db_block]
set clock_net [$block findNet clk]
set root_buffer BUFx12_ASAP7_75t_L
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set delay_buffer BUFx4_ASAP7_75t_L
# The partition's own insertion at each corner, which its views record
set partition_latency [dict create]
foreach corner {slow fast} {
  set file [file rootname $partition_lef]_$corner.lib.insertion
  if { ![file exists $file] } {
    error "cts: $file is missing: the tree needs the partition's insertion from its routed views"
  }
  set source [open $file]
  dict set partition_latency $corner [string trim [read $source]]
  close $source
}
puts "cts: partition insertion $partition_latency (ps)"
set stage_delay 24.0
set memory_advance 50.0

proc um { value } {
  return [ord::dbu_to_microns $value]
}

proc pin_xy { iterm } {
  lassign [$iterm getAvgXY] found x y
  return [list [um $x] [um $y]]
}

# Drive the pins from a new buffer at x y (um) on the net they share
proc buffer_pins { name master x y iterms } {
  set block [ord::get_db_block]
  set net [[lindex $iterms 0] getNet]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setOrient R0
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  # The net must not share the buffer's name, or a SPEF reader takes its nodes for pins
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  return $inst
}

# Mean clock arrival at the block's registers, in ps
proc register_arrival { corner } {
  lassign [::clock_arrival::measure clk] name pins means
  return [expr { [dict get $means $corner] * 1e12 }]
}

# Clock arrival at one instance pin, in ps
# After an edit, measure the registers first: that brings the timing graph up to date.
proc iterm_arrival { iterm corner } {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr { [dict get $times clk $corner] * 1e12 }]
}

# Clock arrival at each macro pin, in ps
proc pin_arrivals { corner iterms } {
  return [lmap iterm $iterms { iterm_arrival $iterm $corner }]
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# Whether a clock net lies behind a clock gate
proc is_gated { net } {
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return 0
    }
    set inst [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      return 1
    }
    set input [$inst findITerm A]
    if { $input eq "NULL" } {
      return 0
    }
    set net [$input getNet]
  }
}

# Register arrivals in ps at one corner, grouped by the pin where each group joins the
# ungated tree: a clock gate's clock pin, or the input of a leaf buffer
proc clock_groups { corner } {
  lassign [::clock_arrival::measure clk] name pins means
  set groups {}
  dict for {pin corners} $pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set entry ""
    while { $entry eq "" } {
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" } {
        break
      }
      set inst [$driver getInst]
      if { [string match ICG* [[$inst getMaster] getName]] } {
        set entry [$inst findITerm CLK]
        break
      }
      set upstream [[$inst findITerm A] getNet]
      if { ![info exists gated($upstream)] } {
        set gated($upstream) [is_gated $upstream]
      }
      if { $gated($upstream) } {
        set net $upstream
      } else {
        set entry [$inst findITerm A]
      }
    }
    if { $entry ne "" } {
      dict lappend groups $entry [expr { [dict get $corners $corner] * 1e12 }]
    }
  }
  return $groups
}

# Take the partitions and memories off the clock net
# The builder would put them on one macro tree of their own, clocked apart from the
# registers, so the partitions get a trunk and the memories branches of their own.
set partition_pins {}
set memory_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if { ![$master isBlock] } {
    continue
  }
  if { [$master getName] eq "trie_segment" } {
    lappend partition_pins $iterm
  } else {
    lappend memory_pins $iterm
  }
  $iterm disconnect
}
if { [llength $partition_pins] != 4 || [llength $memory_pins] != 5 } {
  error "cts: expected 4 partition and 5 memory clock pins, found [llength $partition_pins] and [llength $memory_pins]"
}
puts "cts: [llength [$clock_net getITerms]] register and clock gate pins left on clk"

# Build the register tree
# Clock gates go on a tree of their own, balanced against their branches' latency. Its
# clusters stay small, since the default spans the die. Dummy loads stop the builder here
# with CTS-0118.
clock_tree_synthesis -root_buf $root_buffer -buf_list $tree_buffers -sink_clustering_enable -balance_levels \
  -macro_clustering_max_diameter 100 -macro_clustering_size 20 -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]
set register_entry [$clock_net getITerms]
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {1000 200}
estimate_parasitics -placement

# Split long leaf nets
# The global router keeps only non-leaf clock nets on the clock layers, so a leaf net runs
# on M2 and M3. Leaves spread over 110 um along the read station reached 168 ps of slew at
# TT, against 60 ps (block run 19). A leaf that spans more than 40 um with its driver (half
# perimeter), or has more than 24 sinks, is cut into groups of at most 30 um and 24 sinks,
# each behind a buffer of its own, and the balancing below evens out the added stage. The
# driver counts, because a compact group 80 um from its driver kept 117 ps of slew at SS.
proc span { points } {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  return [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
}

proc sink_groups { sinks limit { most 1000 } } {
  set points [lmap iterm $sinks { pin_xy $iterm }]
  if { [llength $sinks] < 2 || ([span $points] <= $limit && [llength $sinks] <= $most) } {
    return [list $sinks]
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1 }]
  set order [lsort -real -indices [lmap point $points { lindex $point $axis }]]
  set half [expr { [llength $order] / 2 }]
  set low [lmap index [lrange $order 0 [expr { $half - 1 }]] { lindex $sinks $index }]
  set high [lmap index [lrange $order $half end] { lindex $sinks $index }]
  return [concat [sink_groups $low $limit $most] [sink_groups $high $limit $most]]
}

set split_nets 0
set split_buffers 0
foreach net [$block getNets] {
  if { ![string match clknet_* [$net getName]] } {
    continue
  }
  set sinks {}
  set leaf 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    lappend sinks $iterm
    set master [[$iterm getInst] getMaster]
    if { ![string match BUF* [$master getName]] && ![string match ICG* [$master getName]] } {
      set leaf 1
    }
  }
  set driver [$net getFirstOutput]
  set points [lmap iterm $sinks { pin_xy $iterm }]
  if { $driver ne "NULL" } {
    lappend points [pin_xy $driver]
  }
  if { !$leaf || [llength $sinks] < 2 || ([span $points] <= 40.0 && [llength $sinks] <= 24) } {
    continue
  }
  foreach group [sink_groups $sinks 30.0 24] {
    set points [lmap iterm $group { pin_xy $iterm }]
    buffer_pins clk_split_$split_buffers BUFx8_ASAP7_75t_L [mean [lmap point $points { lindex $point 0 }]] \
      [mean [lmap point $points { lindex $point 1 }]] $group
    incr split_buffers
  }
  incr split_nets
}
puts "cts: split $split_nets long leaf nets with $split_buffers buffers"
detailed_placement -max_displacement {1000 200}
estimate_parasitics -placement

# Balance the gated branches and leaves
# The builder leaves branches behind a gate up to 150 ps apart. Every group that joins the
# tree early gets delay buffers at its entry, up to the 90th percentile of the register
# arrivals, and a few late leaves remain.
set groups [clock_groups slow]
set weighted {}
dict for {entry times} $groups {
  lappend weighted {*}[lrepeat [llength $times] [mean $times]]
}
set weighted [lsort -real $weighted]
set target [lindex $weighted [expr { int(0.9 * [llength $weighted]) }]]
puts [format "cts: %d branch groups, registers %.1f to %.1f ps at slow, balanced to %.1f ps" \
  [dict size $groups] [lindex $weighted 0] [lindex $weighted end] $target]
set index 0
for { set pass 0 } { $pass < 3 } { incr pass } {
  set added 0
  dict for {entry times} $groups {
    set stages [expr { int(round(($target - [mean $times]) / $stage_delay)) }]
    lassign [pin_xy $entry] x y
    for { set stage 0 } { $stage < $stages } { incr stage } {
      buffer_pins clk_balance_$index $delay_buffer $x [expr { $y + 0.27 * $stage }] [list $entry]
      incr index
      incr added
    }
  }
  detailed_placement -max_displacement {1000 200}
  estimate_parasitics -placement
  set groups [clock_groups slow]
  set all [concat {*}[dict values $groups]]
  puts [format "cts: balance pass %d added %d buffers, registers %.1f to %.1f ps, mean %.1f ps" $pass $added \
    [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [mean $all]]
  if { !$added } {
    break
  }
}

# Hang the memories on the register tree
# Each memory clock pin gets a buffer of its own, placed at the nearest pin of a register
# tree net that arrives early enough, so that the tree net carries one more input and no
# long wire. Delay buffers ahead of it then bring the memory to 50 ps before the registers
# around it. The lead is the memories' hold time, so that their many inputs need few hold
# buffers. A tap that comes out late is undone and the next earlier one is tried.
proc tree_nets { root } {
  set nets {}
  set pending [list $root]
  while { [llength $pending] } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]] } {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if { $output ne "NULL" } {
        lappend pending $output
      }
    }
  }
  return $nets
}

proc local_register_arrival { x y corner } {
  lassign [::clock_arrival::measure clk] name pins means
  set points {}
  dict for {pin corners} $pins {
    lassign [pin_xy [sta::sta_to_db_pin $pin]] px py
    lappend points [list [expr { abs($px - $x) + abs($py - $y) }] [dict get $corners $corner]]
  }
  set nearest [lrange [lsort -real -index 0 $points] 0 31]
  return [expr { [mean [lmap point $nearest { lindex $point 1 }]] * 1e12 }]
}

# Nearest pin of a net to x y: distance, then its x and y
proc nearest_point { net x y } {
  set best [list 1e9 $x $y]
  foreach iterm [$net getITerms] {
    lassign [pin_xy $iterm] px py
    set distance [expr { abs($px - $x) + abs($py - $y) }]
    if { $distance < [lindex $best 0] } {
      set best [list $distance $px $py]
    }
  }
  return $best
}

set candidates {}
register_arrival slow
foreach net [lrange [tree_nets $clock_net] 1 end] {
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    continue
  }
  if { ![catch { iterm_arrival $driver slow } arrival] } {
    lappend candidates [list $net $arrival]
  }
}
puts "cts: [llength $candidates] register tree nets to hang the memories on"
set index 0
set delays 0
foreach iterm $memory_pins {
  set memory [[$iterm getInst] getName]
  $iterm connect $clock_net
  lassign [pin_xy $iterm] x y
  set target [expr { [local_register_arrival $x $y slow] - $memory_advance }]
  set buffer [buffer_pins clk_memory_$index BUFx8_ASAP7_75t_L $x $y [list $iterm]]
  set margin [expr { 2.0 * $stage_delay }]
  set tried {}
  while { 1 } {
    set best ""
    set best_score 1e9
    foreach candidate $candidates {
      lassign $candidate net arrival
      if { [lsearch -exact $tried $net] >= 0 } {
        continue
      }
      lassign [nearest_point $net $x $y] distance
      set early [expr { $target - $margin - 0.3 * $distance - $arrival }]
      set score [expr { $distance + 0.5 * $early }]
      if { $early >= 0 && $score < $best_score } {
        set best $candidate
        set best_score $score
      }
    }
    if { $best eq "" } {
      error "cts: no register tree net arrives early enough for $memory"
    }
    lassign $best net arrival
    lassign [nearest_point $net $x $y] distance tap_x tap_y
    $buffer setLocation [ord::microns_to_dbu $tap_x] [ord::microns_to_dbu $tap_y]
    set entry [$buffer findITerm A]
    $entry disconnect
    $entry connect $net
    estimate_parasitics -placement
    register_arrival slow
    set late [expr { [iterm_arrival $iterm slow] - $target }]
    if { $late <= $stage_delay / 2 } {
      break
    }
    lappend tried $net
    set margin [expr { $margin + $late }]
  }

  # Delay up to the target
  for { set pass 0 } { $pass < 12 } { incr pass } {
    if { [iterm_arrival $iterm slow] > $target - $stage_delay / 2 } {
      break
    }
    set delay [buffer_pins clk_memory_delay_$delays $delay_buffer $tap_x [expr { $tap_y + 0.27 * ($pass + 1) }] \
      [list $entry]]
    set entry [$delay findITerm A]
    incr delays
    estimate_parasitics -placement
    register_arrival slow
  }
  puts [format "cts: %s on %s (%.1f um from its pin), %.1f ps against %.1f ps" $memory [$net getName] \
    $distance [iterm_arrival $iterm slow] $target]
  incr index
}
puts "cts: memories hung on the register tree with $delays delay buffers"
# Give the port registers branches of their own
# Port budgets count from the mean register arrival, and sign-off holds every register on
# a port path within 47 ps of it at SS, TT and FF. The ungated port registers sat on leaves
# that were 20 ps late at SS and 40 ps late at FF, because their branches carry more wire
# than the gated ones that make up the mean. Each interface's ungated port registers are
# grouped into leaves of at most 20 um and 16 sinks, each behind a BUFx8, and the leaves
# into groups of six behind a BUFx8, under one BUFx12 for the interface. A clock gate whose
# registers are all port registers is a branch of its own.
proc port_registers { patterns } {
  set registers {}
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    if { [get_property $port direction] eq "input" } {
      set side endpoint
      set paths [find_timing_paths -from $port -path_delay max -group_path_count 1000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    } else {
      set side startpoint
      set paths [find_timing_paths -to $port -path_delay max -group_path_count 1000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    }
    foreach path $paths {
      set pin [get_property $path $side]
      if { [get_property $pin is_port] } {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      set clock [$inst findITerm CLK]
      if { $clock ne "NULL" && ![dict exists $registers $clock] } {
        dict set registers $clock [string range $name 0 2]
      }
    }
  }
  return $registers
}

proc both_arrivals { iterm } {
  register_arrival slow
  return [list [iterm_arrival $iterm slow] [iterm_arrival $iterm fast]]
}

proc remove_empty_buffers { net } {
  set block [ord::get_db_block]
  while { $net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]] } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      break
    }
    set upstream [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# Clock input of a leaf buffer or clock gate
proc clock_input { inst } {
  set input [$inst findITerm A]
  if { $input eq "NULL" } {
    set input [$inst findITerm CLK]
  }
  return $input
}

# Clock gate above a gated net
proc gate_of { net } {
  while { 1 } {
    set inst [[$net getFirstOutput] getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}

set port_clock_pins [port_registers {req_* res_* reg_*}]
set groups {}
set left {}
set gates {}
dict for {iterm interface} $port_clock_pins {
  if { [is_gated [$iterm getNet]] } {
    dict lappend gates [gate_of [$iterm getNet]] $iterm
    continue
  }
  dict lappend groups $interface $iterm
  dict set left [$iterm getNet] 1
}
lassign [::clock_arrival::measure clk] name pins means
set mean_slow [expr { [dict get $means slow] * 1e12 }]
set mean_fast [expr { [dict get $means fast] * 1e12 }]
puts [format "cts: %d port registers, %d ungated, register mean %.1f ps at slow and %.1f ps at fast" \
  [dict size $port_clock_pins] [llength [concat {*}[dict values $groups]]] $mean_slow $mean_fast]

# Leaves, and a branch of two stages above them for each interface
proc drive_pins { name master x y iterms } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setOrient R0
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  foreach iterm $iterms {
    if { [$iterm getNet] ne "NULL" } {
      $iterm disconnect
    }
    $iterm connect $output
  }
  [$inst findITerm Y] connect $output
  return $inst
}

proc centre { iterms } {
  set points [lmap iterm $iterms { pin_xy $iterm }]
  return [list [mean [lmap point $points { lindex $point 0 }]] [mean [lmap point $points { lindex $point 1 }]]]
}

set port_leaves {}
set port_branches {}
set index 0
dict for {interface iterms} $groups {
  set inputs {}
  foreach group [sink_groups $iterms 20.0 16] {
    lassign [centre $group] x y
    set leaf [drive_pins clk_port_$index BUFx8_ASAP7_75t_L $x $y $group]
    lappend port_leaves $leaf $x $y $group
    lappend inputs [$leaf findITerm A]
    incr index
  }
  set middles {}
  foreach group [sink_groups $inputs 40.0 6] {
    lassign [centre $group] x y
    lappend middles [[drive_pins clk_port_${interface}_$index BUFx8_ASAP7_75t_L $x $y $group] findITerm A]
    incr index
  }
  lassign [centre $middles] x y
  set root [drive_pins clk_port_${interface}_root BUFx12_ASAP7_75t_L $x $y $middles]
  lappend port_branches $root $x $y $iterms
  puts "cts: $interface port branch of [llength $inputs] leaves under [llength $middles] buffers"
}
foreach net [dict keys $left] {
  remove_empty_buffers $net
}

# A clock gate whose registers are all port registers is tapped like a leaf
dict for {gate iterms} $gates {
  set behind 0
  lassign [::clock_arrival::measure clk] name pins means
  dict for {pin corners} $pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if { [is_gated $net] && [gate_of $net] eq $gate } {
      incr behind
    }
  }
  if { $behind != [llength $iterms] } {
    puts "cts: [$gate getName] clocks [expr { $behind - [llength $iterms] }] other registers, left in place"
    continue
  }
  set entry [$gate findITerm CLK]
  register_arrival slow
  set leaf_estimate([$gate getName]) [lmap corner {slow fast} {
    expr { [mean [lmap iterm $iterms { iterm_arrival $iterm $corner }]] - [iterm_arrival $entry $corner] } }]
  set net [$entry getNet]
  $entry disconnect
  remove_empty_buffers $net
  lassign [pin_xy $entry] x y
  lappend port_branches $gate $x $y $iterms
  puts "cts: [$gate getName] and its [llength $iterms] port registers tapped as a branch"
}

# Taps
# Each branch taps the tree net, and takes the number of BUFx4 stages at the tap, that put
# its registers closest to the mean at SS and FF at once. Its arrivals are then measured,
# its stage estimate corrected, and the choice made again, up to four times. A tree net
# takes one branch, and delay chains and nets with one sink take none, because a tap that
# loads a tree net delays every other branch on it: two taps on a BUFx4 of the balancing
# left it driving 33 fF at 119 ps of slew, and the write bus gate behind it 150 ps late
# (block run 26), when each leaf still had a tap of its own.
set taps {}
register_arrival slow
foreach net [lrange [tree_nets $clock_net] 1 end] {
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || [string match clk_port_* [[$driver getInst] getName]] \
      || [[[$driver getInst] getMaster] getName] eq $delay_buffer || [llength [$net getITerms]] < 3 } {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      set leaf 1
    }
  }
  if { !$leaf && ![catch { list [iterm_arrival $driver slow] [iterm_arrival $driver fast] } times] } {
    lappend taps [list $net {*}$times]
  }
}
set stage_slow $stage_delay
set stage_fast [expr { $stage_delay * $mean_fast / $mean_slow }]
set port_delays 0
array set tap_use {}

proc choose_tap { taps x y estimate } {
  global mean_slow mean_fast stage_slow stage_fast tap_use
  lassign $estimate leaf_slow leaf_fast
  set best ""
  set best_error 1e9
  foreach tap $taps {
    lassign $tap net slow fast
    if { [info exists tap_use($net)] } {
      continue
    }
    lassign [nearest_point $net $x $y] distance
    if { $distance > 120.0 } {
      continue
    }
    for { set stages 1 } { $stages <= 24 } { incr stages } {
      set error [expr { max(abs($slow + $leaf_slow + $stages * $stage_slow - $mean_slow), \
        abs($fast + $leaf_fast + $stages * $stage_fast - $mean_fast)) + 0.05 * $distance }]
      if { $error < $best_error } {
        set best [list $net $stages $slow $fast]
        set best_error $error
      }
    }
  }
  return $best
}

proc connect_tap { buffer net stages x y } {
  global delay_buffer port_delays
  set entry [clock_input $buffer]
  $entry connect $net
  lassign [nearest_point $net $x $y] distance tap_x tap_y
  for { set stage 0 } { $stage < $stages } { incr stage } {
    set delay [buffer_pins clk_port_delay_$port_delays $delay_buffer $tap_x [expr { $tap_y + 0.27 * ($stage + 1) }] \
      [list $entry]]
    set entry [$delay findITerm A]
    incr port_delays
  }
}

proc disconnect_tap { buffer } {
  set entry [clock_input $buffer]
  set net [$entry getNet]
  $entry disconnect
  while { [llength [$net getITerms]] == 1 } {
    set inst [[$net getFirstOutput] getInst]
    if { ![string match clk_port_delay_* [$inst getName]] } {
      break
    }
    set above [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $above
  }
}

proc leaf_offsets { group } {
  global mean_slow mean_fast
  register_arrival slow
  set slow [mean [lmap iterm $group { iterm_arrival $iterm slow }]]
  set fast [mean [lmap iterm $group { iterm_arrival $iterm fast }]]
  return [list [expr { $slow - $mean_slow }] [expr { $fast - $mean_fast }] $slow $fast]
}

foreach {buffer x y group} $port_branches {
  set estimate {60.0 36.0}
  if { [info exists leaf_estimate([$buffer getName])] } {
    set estimate $leaf_estimate([$buffer getName])
  }
  set kept ""
  for { set try 0 } { $try < 4 } { incr try } {
    set choice [choose_tap $taps $x $y $estimate]
    if { $choice eq "" } {
      error "cts: no tree net within 120 um of port leaf [$buffer getName]"
    }
    lassign $choice net stages tap_slow tap_fast
    connect_tap $buffer $net $stages $x $y
    estimate_parasitics -placement
    lassign [leaf_offsets $group] off_slow off_fast slow fast
    set error [expr { max(abs($off_slow), abs($off_fast)) }]
    if { $kept eq "" || $error < [lindex $kept 0] } {
      set kept [list $error $net $stages]
    }
    if { $error <= 10.0 } {
      break
    }
    set estimate [list [expr { $slow - $tap_slow - $stages * $stage_slow }] \
      [expr { $fast - $tap_fast - $stages * $stage_fast }]]
    disconnect_tap $buffer
  }
  if { $error > 10.0 } {
    lassign $kept error net stages
    connect_tap $buffer $net $stages $x $y
    estimate_parasitics -placement
  }
  incr tap_use($net)
  puts [format "cts: %s on %s with %d stages, %.1f ps from the mean" [$buffer getName] [$net getName] $stages $error]
}

# Correct each branch, then each leaf, by a stage where both corners agree
# A later tap delays what hangs below the same tree net, and a leaf far from its branch's
# centre comes out apart from the others.
proc correct_stages { entries label } {
  global mean_slow mean_fast stage_slow stage_fast delay_buffer port_delays
  for { set pass 0 } { $pass < 3 } { incr pass } {
    lassign [::clock_arrival::measure clk] name pins means
    set mean_slow [expr { [dict get $means slow] * 1e12 }]
    set mean_fast [expr { [dict get $means fast] * 1e12 }]
    set changed 0
    foreach {buffer x y group} $entries {
      lassign [leaf_offsets $group] slow fast
      set entry [clock_input $buffer]
      set upstream [$entry getNet]
      set driver [[$upstream getFirstOutput] getInst]
      if { $slow < -$stage_slow / 2 && $fast < -$stage_fast / 2 } {
        lassign [pin_xy $entry] bx by
        buffer_pins clk_port_delay_$port_delays $delay_buffer $bx [expr { $by + 0.27 }] [list $entry]
        incr port_delays
        incr changed
      } elseif { $slow > $stage_slow / 2 && $fast > $stage_fast / 2 && [string match clk_port_delay_* [$driver getName]] \
          && [llength [$upstream getITerms]] == 2 } {
        set above [[$driver findITerm A] getNet]
        if { [string match clk_port_delay_* [[[$above getFirstOutput] getInst] getName]] } {
          $entry disconnect
          $entry connect $above
          odb::dbInst_destroy $driver
          odb::dbNet_destroy $upstream
          incr changed
        }
      }
    }
    estimate_parasitics -placement
    puts "cts: $label correction $pass moved $changed"
    if { !$changed } {
      break
    }
  }
}
correct_stages $port_branches "port branch"
correct_stages $port_leaves "port leaf"

detailed_placement -max_displacement {1000 200}
estimate_parasitics -placement
lassign [::clock_arrival::measure clk] name pins means
set mean_slow [expr { [dict get $means slow] * 1e12 }]
set mean_fast [expr { [dict get $means fast] * 1e12 }]
set worst_slow 0.0
set worst_fast 0.0
dict for {iterm interface} $port_clock_pins {
  lassign [both_arrivals $iterm] slow fast
  set worst_slow [expr { max($worst_slow, abs($slow - $mean_slow)) }]
  set worst_fast [expr { max($worst_fast, abs($fast - $mean_fast)) }]
}
set port_delays [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] clk_port_delay_*]]
puts [format "cts: %d port leaves with %d delay buffers, port registers within %.1f ps of the mean at slow and %.1f ps at fast" \
  [expr { [llength $port_leaves] / 4 }] $port_delays $worst_slow $worst_fast]

set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [expr { [um [$port_box xMax]] + 2.0 }]
set root_y [um [expr { ([$port_box yMin] + [$port_box yMax]) / 2 }]]

# Trunk to the partitions
# The four clock pins face the spine. One buffer between each pair and one at the
# spine's middle keep the two branches equal, and a repeater halves the run from the port.
set spine_y [mean [lmap iterm $partition_pins { lindex [pin_xy $iterm] 1 }]]
set west_pins {}
set east_pins {}
foreach iterm $partition_pins {
  $iterm connect $clock_net
  if { [string match *_hi [[$iterm getInst] getName]] } {
    lappend west_pins $iterm
  } else {
    lappend east_pins $iterm
  }
}
set west_x [mean [lmap iterm $west_pins { lindex [pin_xy $iterm] 0 }]]
set east_x [mean [lmap iterm $east_pins { lindex [pin_xy $iterm] 0 }]]
set center_x [expr { ($west_x + $east_x) / 2 }]
set west [buffer_pins clk_trunk_west BUFx8_ASAP7_75t_L $west_x $spine_y $west_pins]
set east [buffer_pins clk_trunk_east BUFx8_ASAP7_75t_L $east_x $spine_y $east_pins]
set center [buffer_pins clk_trunk_center $root_buffer $center_x $spine_y \
  [list [$west findITerm A] [$east findITerm A]]]
set repeater [buffer_pins clk_trunk_repeater $root_buffer [expr { $west_x + 4.0 }] $spine_y \
  [list [$center findITerm A]]]
set trunk_entry [list [$repeater findITerm A]]

# One root buffer at the port drives the register tree and the trunk
set root [buffer_pins clk_trunk_root $root_buffer $root_x $root_y [concat $register_entry $trunk_entry]]

# Legalize the tree and trunk
detailed_placement -max_displacement {1000 200}
estimate_parasitics -placement

# Balance the trunk against the register tree
# The partitions' flops must see the registers' clock, so the trunk's target is the
# register mean less their own insertion. Delay goes at the root of whichever side is
# early, until the two are within half a delay stage.
set branches [list partitions [list trunk_entry $partition_pins [dict get $partition_latency slow]]]
set stages 0
for { set pass 0 } { 1 } { incr pass } {
  set register [register_arrival slow]
  set line [format "cts: slow, registers %.1f ps" $register]
  set late 0
  set early {}
  dict for {branch fields} $branches {
    lassign $fields entry_name pins offset
    set gap [expr { [mean [pin_arrivals slow $pins]] + $offset - $register }]
    append line [format ", %s %.1f ps" [string map {_ " "} $branch] $gap]
    set late [expr { max($late, $gap) }]
    if { $gap < -$stage_delay / 2 } {
      lappend early $entry_name [expr { int(round(-$gap / $stage_delay)) }]
    }
  }
  puts $line
  if { $late > $stage_delay / 2 } {
    set early [list register_entry [expr { int(round($late / $stage_delay)) }]]
  } elseif { ![llength $early] } {
    break
  }
  if { $pass >= 8 } {
    error "cts: the register tree and its branches do not balance"
  }
  foreach {entry_name count} $early {
    for { set stage 0 } { $stage < $count } { incr stage } {
      set y [expr { $root_y + 0.27 * ($stages % 20 + 1) }]
      set delay [buffer_pins clk_delay_$stages $delay_buffer $root_x $y [set $entry_name]]
      set $entry_name [list [$delay findITerm A]]
      incr stages
    }
  }
  estimate_parasitics -placement
}
detailed_placement -max_displacement {1000 200}
global_connect
estimate_parasitics -placement

# Keep timing repair off the clock buffers
# Setup repair otherwise swaps them to SLVT, which took 43 ps from the register tree and
# none from the trunk. The clock gates stay free, because repair must be able to buffer
# their enables.
set nets [list $clock_net]
set fixed 0
while { [llength $nets] } {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { ![$iterm isInputSignal] || [info exists visited($inst)] \
          || !([string match BUF* $master] || [string match ICG* $master]) } {
        continue
      }
      set visited($inst) 1
      if { [string match BUF* $master] } {
        $inst setDoNotTouch 1
        incr fixed
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend next [$output getNet]
        }
      }
    }
  }
  set nets $next
}
puts "cts: $fixed clock buffers kept from repair"

# Read the constraints again, so that port delays count from the built tree
set ::clock_tree_built 1
read_block_sdc
estimate_parasitics -placement
puts "cts: after the tree, before repair"
report_corner_slacks

# Repair setup with LVT and RVT, then with SLVT on what still fails
repair_timing -setup -repair_tns 100
unset_dont_use *_ASAP7_75t_SL
repair_timing -setup -repair_tns 100
set_dont_use $dont_use_cells
detailed_placement -max_displacement {1000 200}
estimate_parasitics -placement

# Repair hold at both corners with a margin for flat timing and routing
# Twice the default share of buffers is allowed, as in the partition. Setup violations are
# allowed too, since without them one failing setup path anywhere stopped hold repair after
# 21 buffers with 4,546 endpoints still inside the margin.
# Repair stops at its buffer cap (RSZ-0060) while the tree's skew is this large. The stage
# then goes on with the hold misses that are left, which the reports below list.
if { [catch { repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -allow_setup_violations \
    -max_buffer_percent 40 } message] } {
  puts "hold repair stopped: $message"
}
detailed_placement -max_displacement {1000 200}
# optimize_mirroring is left out, because it takes nets of equal length in memory order
# and so mirrored the stacked delay buffers differently from one run to the next.
check_placement -verbose
estimate_parasitics -placement
write_db $::env(OUTPUT)
puts "cts: wrote $::env(OUTPUT)"

# Clock figures
set clock_report [open $report_dir/clock.txt w]
foreach corner {slow fast} {
  set register [register_arrival $corner]
  set arrivals [pin_arrivals $corner $partition_pins]
  set inside [dict get $partition_latency $corner]
  set lines [list \
    [format "%s: registers mean %.1f ps, partition pins %s ps, gap %.1f ps with %.1f ps inside" $corner \
      $register [join [lmap value $arrivals { format %.1f $value }] " "] \
      [expr { [mean $arrivals] + $inside - $register }] $inside] \
    [format "%s: memories %s ps" $corner [join [lmap value [pin_arrivals $corner $memory_pins] { format %.1f $value }] " "]]]
  foreach line $lines {
    puts "cts: $line"
    puts $clock_report $line
  }
}
close $clock_report
tee -file $report_dir/clock.txt -append { report_clock_arrivals clk {req_* res_* reg_* rst_n} }
tee -file $report_dir/clock.txt -append { report_clock_skew -setup }
tee -file $report_dir/clock.txt -append { report_clock_skew -hold }

# Timing, electrical and cell reports
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.txt
report_cell_usage -verbose -file $report_dir/cells.txt
source $flow_dir/report_timing.tcl
