# Block power grid

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails and M7 straps
define_pdn_grid -name block -voltage_domains CORE -pins M9
add_pdn_stripe -grid block -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7

# Split an axis into plain and widened strap regions
proc strap_regions { low high wide_ranges } {
  set regions {}
  set position $low
  foreach range [lsort -real -index 0 $wide_ranges] {
    lassign $range start end
    if { $start > $position } {
      lappend regions [list $position $start 0]
    }
    lappend regions [list [expr { max($start, $position) }] $end 1]
    set position $end
  }
  if { $position < $high } {
    lappend regions [list $position $high 0]
  }
  return $regions
}

# The kit caps M8 and M9 at 2 um, so a widened region also takes a finer pitch
proc add_mesh_straps { layer origin regions plain wide } {
  foreach region $regions {
    lassign $region start end is_wide
    lassign [expr { $is_wide ? $wide : $plain }] pitch width
    set count [expr { int(($end - $start) / $pitch) }]
    if { $count < 1 } {
      continue
    }
    add_pdn_stripe -grid block -layer $layer -width $width -spacing [expr { $pitch / 2 - $width }] \
      -pitch $pitch -offset [expr { $start - $origin + $pitch / 4 }] -number_of_straps $count
  }
}

# Widen M8 over the partitions' memory rows, which face away from the spine
set core [ord::get_db_core]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set memory_row 45.0
set wide_rows {}
foreach name {u_dst_hi u_src_hi} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set y0 [ord::dbu_to_microns [$box yMin]]
  set y1 [ord::dbu_to_microns [$box yMax]]
  if { [[[ord::get_db_block] findInst $name] getOrient] eq "MX" } {
    lappend wide_rows [list $y0 [expr { $y0 + $memory_row }]]
  } else {
    lappend wide_rows [list [expr { $y1 - $memory_row }] $y1]
  }
}
add_mesh_straps M8 $core_y0 [strap_regions $core_y0 $core_y1 $wide_rows] {10.8 1.6} {7.2 2.0}

# Widen M9 over the east memory column
set east_x0 [expr { $row_x - 2.0 }]
add_mesh_straps M9 $core_x0 [strap_regions $core_x0 $core_x1 [list [list $east_x0 $core_x1]]] {21.6 1.6} {14.4 2.0}

# Connect the block grid
add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M7}
add_pdn_connect -grid block -layers {M7 M8}
add_pdn_connect -grid block -layers {M8 M9} -cut_pitch 0.114

# Partitions join the M7 straps at their M6 supply pins
# Give V6 a wider cut pitch, since the default array breaks the cut spacing rule.
define_pdn_grid -name partitions -macro -cells trie_segment -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# Memories have M4 supply rails and need their own M5 and M6 straps
define_pdn_grid -name memories -macro -cells $memory_masters -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid memories -layer M6 -width 0.288 -spacing 1.872 -pitch 4.32 -offset 0.5
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch 0.078

pdngen
