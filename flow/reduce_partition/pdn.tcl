add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5, which are also the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing [expr {$strap_pitch / 2 - $strap_width}] \
    -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# the macros' M4 rails join the M5 straps that cross them
define_pdn_grid -name rob -macro -cells $rob_macro -voltage_domains CORE \
    -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid rob -layers {M4 M5}

pdngen
