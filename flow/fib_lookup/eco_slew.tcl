# Block ECO wide wires for slew

# Sourced by eco.tcl in the second round, after the extracted parasitics are read and
# before any repair.

# Give the long slew violators a strong driver and a double-width wire
# Run 30 left two read-back words over the limit (450.7 ps at SS). Each runs 88 um from a
# hold buffer in the spine to the read station below u_src_lo, but its route goes round the
# partition's east edge on M2, M4 and M5, about 280 um, because M7 over the partition is full.
# The repairs time a changed net on placement estimates, which see the straight 88 um and
# find nothing to repair, and a BUFx16f alone still leaves 354 ps. Each such net gets the
# largest buffer of its driver's threshold and a rule of double width and spacing, so that
# the reroute halves the wire's resistance.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set slew_pins {}
foreach line [split $slew_report \n] {
  if { [regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> pin limit slew slack] } {
    lappend slew_pins [list $pin $limit $slew]
  }
}
puts "eco slew: [llength $slew_pins] pins over the slew limit on the extracted parasitics"

create_ndr -name eco_wide -width {M2:M7 *2} -spacing {M2:M7 *2}
set wide_rule [[ord::get_db_block] findNonDefaultRule eco_wide]
set widened 0
foreach entry $slew_pins {
  lassign $entry pin_name limit slew
  set pin [get_pins $pin_name]
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || [$net getNonDefaultRule] ne "NULL" } {
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if { [regexp {^BUFx[0-9a-z]+_ASAP7_75t_(R|L|SL)$} $master -> flavor] } {
    $inst swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$flavor]
  }
  $net setNonDefaultRule $wide_rule
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr widened
  puts [format "eco slew: %s %.1f ps, net %s driven by %s %s, now %s with double width" $pin_name $slew \
    [$net getName] [$inst getName] $master [[$inst getMaster] getName]]
}
puts "eco slew: $widened nets widened"
