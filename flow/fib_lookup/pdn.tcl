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

# M8 and M9 mesh
# Both carry power only, so they take the kit's widest strap at the finest pitch that keeps
# the wide-metal spacing. With 1.6 um straps 10.8 and 21.6 um apart, widened over the memory
# rows only, the block read 2.58% (VDD) and 2.87% (VSS) at the partitions' centres.
add_pdn_stripe -grid block -layer M8 -width 2.0 -spacing 1.6 -pitch 7.2 -offset 1.8
add_pdn_stripe -grid block -layer M9 -width 2.0 -spacing 1.6 -pitch 7.2 -offset 1.8

# Connect the block grid
add_pdn_connect -grid block -layers {M1 M2}
# Give the stacks' V6 the wider cut pitch, as at the partitions
add_pdn_connect -grid block -layers {M2 M7} -cut_pitch 0.078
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
