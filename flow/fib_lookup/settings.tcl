# Block flow settings

set flow_dir [file normalize [file dirname [info script]]]
set repo_dir [file normalize $flow_dir/../..]
if { [info exists ::env(FIB_LOOKUP_BUILD)] } {
  set build_dir [file normalize $::env(FIB_LOOKUP_BUILD)]
} else {
  set build_dir $repo_dir/build/flow/fib_lookup
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

set_thread_count 4

# Partition abstract, or the planning one until the partition flow has written its views
set views_dir $repo_dir/build/flow/trie_segment/views
if { [file exists $views_dir/trie_segment.lef] } {
  set partition_lef $views_dir/trie_segment.lef
  set partition_slow [lindex [glob -nocomplain $views_dir/trie_segment*slow*.lib $views_dir/trie_segment*SS*.lib] 0]
  set partition_fast [lindex [glob -nocomplain $views_dir/trie_segment*fast*.lib $views_dir/trie_segment*FF*.lib] 0]
  if { $partition_slow eq "" || $partition_fast eq "" } {
    error "partition views: $views_dir has a LEF but no slow and fast Liberty"
  }
  puts "settings: partition abstract from $views_dir"
} else {
  set partition_lef $build_dir/planning/trie_segment.lef
  set partition_slow $build_dir/planning/trie_segment.lib
  set partition_fast $partition_slow
  puts "settings: WARNING partition views missing, using the planning abstract"
}

# Memories
set memory_masters {fakeram7_256x256 fakeram7_2048x39 fakeram7_256x34}

# Libraries by corner
set vt_list {LVT RVT SLVT}
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt $vt_list {
  set tag [string map {VT ""} $vt]
  lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master $memory_masters {
  lappend lef_files $platform_dir/lef/$master.lef
}
lappend lef_files $partition_lef

foreach corner {slow fast} code {SS FF} {
  set files {}
  foreach vt $vt_list {
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
  }
  foreach master $memory_masters {
    lappend files $lib_dir/$master.lib
  }
  lappend files [set partition_$corner]
  set lib_files($corner) $files
}

# Cells that repair and placement must not use
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* *_ASAP7_75t_SL}

# Routing layers
set min_routing_layer M2
set max_routing_layer M7
set guard_routing_layer M8
set min_clock_layer M4

proc read_block_lefs {} {
  global lef_files
  foreach lef $lef_files {
    read_lef $lef
  }
}

proc read_block_liberty {} {
  global lib_files
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib $lib_files($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

proc set_block_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl

  # Clock wires on M5, whose resistance is well below the platform's clock estimate
  set_wire_rc -clock -layer M5
}

# The constraints run in their flow mode, with scan_en and test_mode left free
proc read_block_sdc {} {
  global repo_dir
  foreach sdc [list $repo_dir/constraints/fib_lookup.sdc $repo_dir/constraints/fib_lookup_scan.sdc] {
    if { ![file exists $sdc] } {
      error "constraints: $sdc not found"
    }
    puts "settings: constraints from $sdc"
    read_sdc $sdc
  }
}
