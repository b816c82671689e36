set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../common.tcl
source $script_dir/settings.tcl

read_physical [list $lef_dir/$rob_macro.lef]
read_timing SS $macro_libs
read_verilog $::env(NETLIST)
link_design reduce_partition

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
lassign [site_size] site_width row_height

# reorder buffer macros, found by their collar instance
set rob_insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {u_rob_member(\d+)[./]} [$inst getName] -> member]} {
        dict set rob_insts $member $inst
    }
}
if {[dict size $rob_insts] != 8} {
    error "expected 8 reorder buffer macros, found [dict size $rob_insts]"
}
set rob_master [[dict get $rob_insts 0] getMaster]
set macro_width [expr {[$rob_master getWidth] / double($dbu)}]
set macro_height [expr {[$rob_master getHeight] / double($dbu)}]

# area to place, with every flop at the size of its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# core area from the utilization, taps counted in every row at the tap pitch
set tap_master_db [$db findMaster $tap_master]
set tap_area [expr {[$tap_master_db getWidth] * [$tap_master_db getHeight] / double($dbu) / $dbu}]
proc core_area_at {core_width} {
    global cell_area macro_area utilization row_height tap_distance tap_area
    set core_area [expr {($cell_area + $macro_area) / $utilization}]
    for {set pass 0} {$pass < 3} {incr pass} {
        set taps [expr {$core_area / $core_width / $row_height * (2 + $core_width / $tap_distance)}]
        set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization}]
    }
    return $core_area
}

# core width: two pairs of macros whose pin edges face each other at least, and wide enough that the
# 2:1 slice around four partitions leaves its north and south strips the height they need
set pair_width [expr {2 * $macro_width + $rob_channel}]
set core_width [snap_up [expr {2 * $pair_width + 2 * $halo_x}] $site_width]
while 1 {
    set die_width [expr {$core_width + 2 * $core_margin}]
    set die_height [expr {[core_area_at $core_width] / $core_width + 2 * $core_margin}]
    set slice_width [expr {4 * $die_width + 5 * $slice_channel_limit + 2 * $slice_margin}]
    if {$slice_width / 2 - 2 * $slice_margin - $die_height >= $slice_strips} {
        break
    }
    set core_width [expr {$core_width + $site_width}]
}
set core_area [core_area_at $core_width]
set core_height [snap_up [expr {$core_area / $core_width}] $row_height]
set taps [expr {($core_area - ($cell_area + $macro_area) / $utilization) * $utilization / $tap_area}]
puts [format "outline: cells %.0f um2, macros %.0f um2, taps %.0f um2, core %.2f x %.2f um" \
    $cell_area $macro_area [expr {$taps * $tap_area}] $core_width $core_height]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# macros and their keep-outs: members 0 to 3 around the west channel, 4 to 7 around the east one,
# upper row first; the pairs stand against the core's west and east edges, the width between them
# is a column for the read commands that enter in the middle of the north edge
set core_lx $core_margin
set core_uy [expr {$core_margin + $core_height}]
set upper_y [snap_down [expr {$core_uy - $north_band - $macro_height}] $macro_grid_y]
set lower_y [snap_down [expr {$upper_y - 2 * $halo_y - $macro_height}] $macro_grid_y]
set channel_x {}
foreach pair {0 1} {
    set west_x [expr {$pair == 0 ? $core_lx : [snap_down [expr {$core_lx + $core_width - $pair_width}] $site_width]}]
    set east_x [snap_up [expr {$west_x + $macro_width + $rob_channel}] $site_width]
    lappend channel_x [expr {$west_x + $macro_width}] $east_x
    foreach {row y} [list 0 $upper_y 1 $lower_y] {
        set member [expr {4 * $pair + 2 * $row}]
        foreach {offset x orient} [list 0 $west_x MY 1 $east_x R0] {
            set inst [dict get $rob_insts [expr {$member + $offset}]]
            $inst setOrient $orient
            $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $inst setPlacementStatus FIRM
            odb::dbBox_create $inst [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}] \
                [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}]
        }
    }
}

# the read data of all eight macros turns towards the lanes below the lower row, so no cell is placed there first
set mouth [odb::dbBlockage_create $block [expr {round($core_lx * $dbu)}] \
    [expr {round(($lower_y - $halo_y - $mouth_height) * $dbu)}] \
    [expr {round(($core_margin + $core_width) * $dbu)}] [expr {round(($lower_y - $halo_y) * $dbu)}]]
$mouth setSoft

# rows, taps and end caps; rows are cut around each macro by its keep-out
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $halo_x -halo_width_y $halo_y

place_memory_clock_gates $clock_gate_master 16

source $script_dir/pdn.tcl

# pins by interface
proc port_names {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    lsort -dictionary $names
}

set middle_x [expr {$die_width / 2}]
set read_lx [expr {$middle_x - $read_pin_span / 2}]
set read_ux [expr {$middle_x + $read_pin_span / 2}]
set result_lx [expr {$middle_x - $result_pin_span / 2}]
set result_ux [expr {$middle_x + $result_pin_span / 2}]
set_io_pin_constraint -region top:0-$read_lx -group -order \
    -pin_names [concat [port_names rsp0_data*] [port_names rob_write0_*]]
set_io_pin_constraint -region top:$read_ux-$die_width -group -order \
    -pin_names [concat [port_names rsp1_data*] [port_names rob_write1_*]]
set_io_pin_constraint -region top:$read_lx-$read_ux -pin_names [port_names read_*]
set_io_pin_constraint -region bottom:$result_lx-$result_ux \
    -pin_names [concat [port_names result_*] [port_names reset]]
set_io_pin_constraint -region bottom:0-$result_lx -pin_names [port_names bist_*]
set_io_pin_constraint -region left:$core_margin-[expr {$lower_y - $halo_y}] -pin_names [port_names scan_*]

# The clock enters in the middle of the south edge, on an M5 track between two signal tracks.
# Its pin is as wide as the track, since the M5 width table allows 24 or 120 nm only.
set clock_x [expr {$middle_x - fmod($middle_x, 0.048) + 0.012}]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0] -pin_size {0.024 0.48} -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks -corner_avoidance $core_margin

# floorplan figures
set tap_count 0
set tap_total 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        incr tap_count
        set tap_total [expr {$tap_total + $tap_area}]
    }
}
set core_area [expr {$core_width * $core_height}]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, %d taps, utilization %.1f%%" \
    $die_width $die_height $core_width $core_height $tap_count \
    [expr {100 * ($cell_area + $macro_area + $tap_total) / $core_area}]]
puts "reorder buffer channels (x of the pin edges): $channel_x"

file mkdir $build_dir/floorplan
write_db $build_dir/floorplan/reduce_partition.odb
write_def $build_dir/floorplan/reduce_partition.def
