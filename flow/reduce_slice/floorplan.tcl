set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../common.tcl
source $script_dir/settings.tcl

set macro_lefs [list $partition_dir/views/$partition_macro.lef]
foreach macro $memory_macros {
    lappend macro_lefs $lef_dir/$macro.lef
}
read_physical $macro_lefs
read_timing SS $macro_libs
read_verilog $::env(NETLIST)
link_design reduce_slice

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
lassign [site_size] site_width row_height

# partitions and memories, found by their instance names
set partitions {}
set memories {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {[[$inst getMaster] getName] eq $partition_macro && [regexp {^u_partition(\d)$} $name -> index]} {
        dict set partitions $index $inst
    } elseif {[regexp {u_result_fifo(\d)[./]} $name -> index]} {
        dict set memories result_fifo$index $inst
    } elseif {[regexp {u_group_table_(a|b)[./]} $name -> table]} {
        dict set memories group_table_$table $inst
    } elseif {[regexp {u_tag_metadata[./]} $name]} {
        dict set memories tag_metadata $inst
    }
}
if {[dict size $partitions] != 4 || [dict size $memories] != 7} {
    error "expected 4 partitions and 7 memories, found [dict size $partitions] and [dict size $memories]"
}
set partition_master [[dict get $partitions 0] getMaster]
set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]

# width from the row of partitions, with channels as wide as the limit allows on the placement grid
set partition_step [snap_down [expr {$partition_width + $slice_channel_limit}] $partition_grid_x]
set channel [expr {$partition_step - $partition_width}]
set end_margin $channel
set die_width [expr {2 * $core_margin + 2 * $end_margin + 4 * $partition_width + 3 * $channel}]
set die_height [expr {$die_width / 2}]
set core_height [expr {$die_height - 2 * $core_margin}]
set strips_height [expr {$core_height - $partition_height}]

# The south strip is as tall as its memories standing upright, so that their M4 pins run along
# the rows; the north strip takes the rest.
set memory_height 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set unit [lindex [split [$inst getName] ./] 0]
    if {[$master isBlock] && [$master getName] ne $partition_macro && $unit ni $north_units} {
        set memory_height [expr {max($memory_height, [microns [$master getHeight]])}]
    }
}
set south_height [snap_up [expr {$memory_height + 2 * $halo_y}] $partition_grid_y]
set partition_y [expr {$core_margin + $south_height}]
set north_height [expr {$core_height - $south_height - $partition_height}]
puts [format "outline: die %.2f x %.2f um, partitions %.2f x %.2f um, channels %.2f um, south strip %.2f um, north strip %.2f um" \
    $die_width $die_height $partition_width $partition_height $channel $south_height $north_height]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Each block moves by less than a track from its planned origin, so that its signal pins lie on
# the routing tracks, where the router finds access to them: M5 pins on the M5 tracks in x, M4
# pins on the M4 tracks in y. A block on the core's edge moves inwards instead, as the result
# FIFOs go up 24 nm. The rows and the grid are made after this, around the block where it stands,
# so its keep-out stays whole.
proc track_pattern {layer axis} {
    set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    if {$axis eq "x"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    list $origin $step
}

proc shift_onto {center pattern low high low_limit high_limit {phase 0}} {
    lassign $pattern origin step
    set shift [expr {-(($center - $origin - $phase) % $step)}]
    if {$shift < -$step / 2 || $low + $shift < $low_limit} {
        incr shift $step
    }
    if {$high + $shift > $high_limit} {
        incr shift -$step
    }
    return $shift
}

proc place_macro_at {inst x y orient} {
    global halo_x halo_y
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]

    set x_tracks [track_pattern M5 x]
    set pin_x ""
    set pin_y ""
    set phase_x 0
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
        set box [$iterm getBBox]
        if {$layer eq "M5" && $pin_x eq ""} {
            set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        } elseif {$layer eq "M4" && $pin_y eq ""} {
            set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
            # A memory's M4 pin ends 24 nm short of its supply rails, so the M5 tracks are kept
            # half a pitch off the pin, and the router enters it from outside the memory.
            if {[$box getDX] == [$box getDY]} {
                set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
                set phase_x [expr {[lindex $x_tracks 1] / 2}]
            }
        }
    }
    set box [$inst getBBox]
    set core [[ord::get_db_block] getCoreArea]
    set dx 0
    set dy 0
    if {$pin_x ne ""} {
        set dx [shift_onto $pin_x $x_tracks [$box xMin] [$box xMax] [$core xMin] [$core xMax] $phase_x]
    }
    if {$pin_y ne ""} {
        set dy [shift_onto $pin_y [track_pattern M4 y] [$box yMin] [$box yMax] [$core yMin] [$core yMax]]
    }
    $inst setLocation [expr {[dbu $x] + $dx}] [expr {[dbu $y] + $dy}]
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst [dbu $halo_x] [dbu $halo_y] [dbu $halo_x] [dbu $halo_y]
    puts "floorplan: [$inst getName] moved by $dx, $dy nm onto the tracks"
}

# partitions west to east
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$die_width - $core_margin}]
set core_uy [expr {$die_height - $core_margin}]
set partition_x {}
for {set index 0} {$index < 4} {incr index} {
    set x [expr {$core_lx + $end_margin + $index * $partition_step}]
    lappend partition_x $x
    place_macro_at [dict get $partitions $index] $x $partition_y R0
}

# Result FIFO p stands below the east end of partition p with its pins to the west, under the
# partition's result pins, and clear of the clock tap below the partition's clock pin.
foreach index {0 1 2 3} {
    set inst [dict get $memories result_fifo$index]
    set width [microns [[$inst getMaster] getWidth]]
    set x [snap_down [expr {[lindex $partition_x $index] + $partition_width - $memory_inset - $width}] $site_width]
    place_macro_at $inst $x $core_ly R0
}

# tag metadata below the west end of the second partition, pins to the west across the first channel
set inst [dict get $memories tag_metadata]
set x [snap_up [expr {[lindex $partition_x 1] + $memory_inset}] $site_width]
place_macro_at $inst $x $core_ly R0

# group tables back to back near the west end of the north strip, pins away from each other
set inst [dict get $memories group_table_a]
set width [microns [[$inst getMaster] getWidth]]
set height [microns [[$inst getMaster] getHeight]]
set y [snap_down [expr {$core_uy - $height}] $row_height]
set x [snap_up [expr {$core_lx + $table_inset}] $site_width]
place_macro_at $inst $x $y R0
place_macro_at [dict get $memories group_table_b] [snap_up [expr {$x + $width + 2 * $halo_x}] $site_width] $y MY

# rows, taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $halo_x -halo_width_y $halo_y

place_memory_clock_gates $clock_gate_master 12

source $script_dir/pdn.tcl

# crossbar data straight above the partition pin that takes it
set m7_pitch 0.064
set m7_offset 0.016
proc on_m7_track {x} {
    global m7_pitch m7_offset
    expr {round(($x - $m7_offset) / $m7_pitch) * $m7_pitch + $m7_offset}
}
foreach index {0 1 2 3} {
    set inst [dict get $partitions $index]
    set origin_x [microns [lindex [$inst getLocation] 0]]
    foreach mterm [$partition_master getMTerms] {
        if {![regexp {^(rsp[01]_data)\[(\d+)\]$} [$mterm getName] -> bus bit]} {
            continue
        }
        set pin_box [$mterm getBBox]
        set x [on_m7_track [expr {$origin_x + [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]}]]
        place_pin -pin_name "$bus\[[expr {64 * $index + $bit}]\]" -layer M7 \
            -location [list $x $die_height] -pin_size {0.032 0.512} -force_to_die_boundary
    }
}

# the clock and reset at the southwest corner, where the spine lands
place_pin -pin_name clk -layer M7 -location [list [on_m7_track [expr {$core_lx + 0.5}]] 0] \
    -pin_size {0.032 0.512} -force_to_die_boundary
place_pin -pin_name rst_n -layer M7 -location [list [on_m7_track [expr {$core_lx + 1.5}]] 0] \
    -pin_size {0.032 0.512} -force_to_die_boundary

# the other pins by interface
proc port_names {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    lsort -dictionary $names
}
proc channel_region {edge index} {
    global partition_x partition_width channel
    set lx [expr {[lindex $partition_x $index] + $partition_width}]
    return $edge:$lx-[expr {$lx + $channel}]
}
set_io_pin_constraint -region [channel_region top 0] -pin_names [port_names rrq0_*]
set_io_pin_constraint -region [channel_region top 1] \
    -pin_names [concat [port_names rsp*_valid] [port_names rsp*_tag*] [port_names rsp*_member*] [port_names rsp*_credit]]
set_io_pin_constraint -region [channel_region top 2] -pin_names [port_names rrq1_*]
foreach index {0 1 2 3} {
    set middle [expr {[lindex $partition_x $index] + $partition_width / 2}]
    set bits {}
    for {set bit [expr {64 * $index}]} {$bit < 64 * $index + 64} {incr bit} {
        lappend bits "res_data\[$bit\]"
    }
    set_io_pin_constraint -region bottom:[expr {$middle - $result_pin_span / 2}]-[expr {$middle + $result_pin_span / 2}] \
        -group -order -pin_names $bits
}
set_io_pin_constraint -region [channel_region bottom 0] -pin_names [concat [port_names res_info*] res_valid res_credit]
set_io_pin_constraint -region bottom:[expr {$core_lx + 3}]-[expr {[lindex $partition_x 0] + $partition_width / 2 - $result_pin_span / 2}] \
    -pin_names [port_names req_*]
set_io_pin_constraint -region left:$core_ly-[expr {$partition_y + $partition_height}] \
    -pin_names [concat tck tms tdi tdo trst_n scan_en test_mode [port_names scan_in*] [port_names scan_out*]]
place_pins -hor_layers M6 -ver_layers M7 -min_distance 2 -min_distance_in_tracks -corner_avoidance $core_margin

# floorplan figures
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
puts [format "floorplan: die %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
    $die_width $die_height $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts "partition origins (x): $partition_x at y $partition_y"

file mkdir $build_dir/floorplan
write_db $build_dir/floorplan/reduce_slice.odb
write_def $build_dir/floorplan/reduce_slice.def
