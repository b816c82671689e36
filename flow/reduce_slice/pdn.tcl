add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M5 straps in the strips and channels, a dense M8 and M9 mesh over the whole die
# The M8 straps are narrower than M6 may be wide, since each M5 to M8 via stack leaves an M6
# pad as tall as the M8 strap.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing [expr {$m5_pitch / 2 - $m5_width}] \
    -pitch $m5_pitch -offset [expr {$m5_pitch / 4}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
    -pitch $m8_pitch -offset [expr {$m8_pitch / 4}] -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
    -pitch $m9_pitch -offset [expr {$m9_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch [list $cut_pitch $cut_pitch]
add_pdn_connect -grid core -layers {M8 M9}

# partitions take their M5 supply pins from the M8 straps above them
define_pdn_grid -name partitions -macro -cells $partition_macro -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch [list $cut_pitch $cut_pitch]

# The memories stand upright, so their M4 rails meet the M5 straps that cross them. The grid
# stops half a keep-out short of the memories.
define_pdn_grid -name memories -macro -cells $memory_macros -voltage_domains CORE \
    -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
