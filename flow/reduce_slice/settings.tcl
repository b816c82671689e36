set partition_macro reduce_partition
set memory_macros {fakeregfile_128x64 fakeregfile_64x64 fakeram_32x46}
set macro_libs [list $partition_dir/views/${partition_macro}_SS.lib]
set corner_libs [list $partition_dir/views/${partition_macro}_CORNER.lib]
foreach macro $memory_macros {
    lappend macro_libs $lib_dir/$macro.lib
    lappend corner_libs $lib_dir/$macro.lib
}

# floorplan
set core_margin $slice_margin
set halo_x 1.08
set halo_y 1.08
set partition_grid_x 0.432
set partition_grid_y 2.16
set north_units {u_tag_tracker u_read_issue0 u_read_issue1 u_group_table u_response_credit0 u_response_credit1}
set result_pin_span 40.0
set memory_inset 2.16
set table_inset 14.0

# rows and taps
set tap_distance 25

# power grid
set rail_width 0.018
set grid_halo 0.54
set cut_pitch 0.08
set m5_width 0.12
set m5_pitch 4.32
set m8_width 0.6
set m8_pitch 2.4
set m9_width 0.48
set m9_pitch 1.04

# bumps
set bump_pitch 50.0
set bump_size 16.0

# placement
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}
set min_layer M2
set max_layer M7
set place_density 0.60
set place_options -routability_driven
set cell_padding 1
set tie_separation 0.5
set layer_adjustment 0.25

# test modes: the ports that shift frees, and the self-test select, at 1 in operation
set test_ports {scan_en test_mode}
set select_pins {bus_select*/QN}

# clock tree and global route
# The select is left free in every repair, so that the paths from the self-test registers
# through the memory collars, which capture and self-test time and operation does not, are
# repaired too.
set free_select 1
# the repairs take out a port buffer that they find idle, as at trst_n, unless it is held
set hold_port_buffers 1
# The top's banks hold up to 256 registers behind their gates, whose own trees need their gates
# fed well above the leaves, up to the trunk tap. Where that wire is too long for the clock slew
# limit, or the bank still lands more than 20 ps from the mean, a buffer beside the higher net's
# driver takes the wire, and buffers in series bring the bank to the mean.
set bank_feed_levels 8
# a gate of up to 16 registers drives them without a tree, and takes no buffer ahead of it, since
# the 96 such gates would load the upper nets of the tree
set bank_tree_sinks 16
set bank_feed_buffer 1
set bank_feed_tolerance 5.0
# a gate of a few registers that lands early by more than the tolerance takes delay buffers
set small_bank_delay 1
# the partitions' registers land this much past their earliest, so that a sized buffer ahead of
# each pin sets its arrival
set partition_delay_margin 20.0
# The tree itself leaves upper nets near 60 ps at the slow corner. 65 ps there is about 56 ps at
# the typical corner, where the limit of 60 ps is judged.
set bank_feed_slew 65.0
set bank_feed_buffer_master BUFx12f_ASAP7_75t_L
set legalize_tree 1
set port_register_pins {D SI}

# Repair on extracted wires keeps 75 ps of setup in hand. The layout tool takes the early arrival
# of a port budget's reference pin where sign-off's timer takes the late one, so output ports,
# the scan outputs of the partitions above all, read up to 38 ps worse here than at sign-off.
set eco_setup_margin 75
