set rob_macro fakeregfile_128x64
set macro_libs [list $lib_dir/$rob_macro.lib]
set corner_libs $macro_libs

# floorplan
set utilization 0.54
# pin access needs a channel of about 15 um; the wider one makes the partition 72 um wide, so that
# the 2:1 top is tall enough for its north strip
set rob_channel 17.28
set halo_x 1.08
set halo_y 1.08
set north_band 4.32
set core_margin 1.08
set macro_grid_y 2.16
set mouth_height 4.32
set read_pin_span 12.0
set result_pin_span 40.0

# rows and taps
set tap_distance 25

# power grid
set strap_width 0.12
set strap_pitch 2.16
set strap_offset 1.08

# placement
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}
set min_layer M2
set max_layer M5
set place_density 0.60
set place_options {}
set cell_padding 1
set layer_adjustment 0.25
set tie_separation 0.5

# test modes: the ports that shift frees, and the self-test select, at 1 in operation
set test_ports {scan_en}
set select_pins {u_reorder_buffer.bist_select_q*/QN}

# clock tree and global route
# The select stays at 1 in these repairs; the ECO frees it, as the capture mode does.
set free_select 0
# a gate's feed may move up to two nets above its own, and no gate takes a buffer ahead of it
set bank_feed_levels 3
set bank_feed_buffer 0
set bank_feed_slew 55.0
set hold_port_buffers 0
set legalize_tree 0
# scan_en reaches the scan enables without a port buffer
set port_register_pins {D SI SE}

# repair on extracted wires
set eco_setup_margin 5
