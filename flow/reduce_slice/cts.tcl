set clock_gates [detach_clock_gates $clock_net $clock_gate_master]

# partitions west to east, their clock pins and the channels between them
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_macro} {
        lappend partitions [list [lindex [$inst getLocation] 0] $inst]
    }
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
set partition_box [[lindex $partitions 0] getBBox]
set partition_bottom [microns [$partition_box yMin]]
set partition_top [microns [$partition_box yMax]]
set partition_pins {}
foreach inst $partitions {
    set box [[$inst findITerm clk] getBBox]
    lappend partition_pins [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set channels {}
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
    lappend channels [microns [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2}]]
}

# The trunk runs in the south strip's rows just below the partitions' keep-out, from a root
# beside the clock pin east to the middle channel, and splits there into a west and an east
# half, each of which feeds the pins of two partitions, and a branch up the middle channel
# to the north strip. Every tap is three buffers below the root.
set south_y [expr {$partition_bottom - $halo_y - 2.0}]
set north_y [expr {$partition_top + $halo_y + 2.0}]
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_L]
set root_master [$db findMaster BUFx16f_ASAP7_75t_L]
proc trunk_buffer {name master input x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master clock_trunk_$name]
    # the net takes its own name, since Verilog keeps one namespace for cells and wires
    set net [odb::dbNet_create $block clock_trunk_${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus PLACED
    return $net
}
set sinks [lmap iterm [$clock_net getITerms] {set iterm}]
set root [trunk_buffer root $root_master $clock_net [expr {[microns [$core xMin]] + 2.0}] $south_y]
set middle [trunk_buffer middle $trunk_master $root [lindex $channels 1] $south_y]
set west [trunk_buffer west $trunk_master $middle [lindex $channels 0] $south_y]
set east [trunk_buffer east $trunk_master $middle [lindex $channels 2] $south_y]
set riser [trunk_buffer riser $trunk_master $middle [lindex $channels 1] $south_y]
set taps {}
foreach pin_x $partition_pins half [list $west $west $east $east] index {0 1 2 3} {
    lappend taps [trunk_buffer south$index $trunk_master $half $pin_x $south_y]
}
lappend taps [trunk_buffer north $trunk_master $riser [lindex $channels 1] $north_y]

# Sinks above the middle of the partitions hang on the north tap, the others on the south tap
# nearest in x; a partition's own pin on the tap below it.
set north_from [expr {($partition_bottom + $partition_top) / 2}]
set tap_loads [dict create]
foreach iterm $sinks {
    set inst [$iterm getInst]
    set box [$iterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set index [lsearch $partitions $inst]
    if {$index < 0 && $y > $north_from} {
        set index 4
    } elseif {$index < 0} {
        set index 0
        foreach pin_x $partition_pins candidate {0 1 2 3} {
            if {abs($pin_x - $x) < abs([lindex $partition_pins $index] - $x)} {
                set index $candidate
            }
        }
    }
    $iterm disconnect
    $iterm connect [lindex $taps $index]
    dict incr tap_loads [[lindex $taps $index] getName]
}
dict for {name count} $tap_loads {
    puts "cts: $name takes $count clock pins"
}

# The tree below each tap is balanced against the partition's insertion delay from its view,
# and the trees against each other. The test clock gets a tree of its own, and so does each
# larger bank's gated clock, which the builder leaves unbuffered unless it is listed. A gate of
# a few registers drives them itself.
set tree_nets [lmap net $taps {$net getName}]
lappend tree_nets [[[$block findBTerm tck] getNet] getName]
set bank_trees 0
set bank_gates 0
foreach inst [$block getInsts] {
    if {[is_clock_gate $inst] && ![is_memory_gate $inst]} {
        set gated [[$inst findITerm GCLK] getNet]
        if {[llength [$gated getITerms]] - 1 > $bank_tree_sinks} {
            lappend tree_nets [$gated getName]
            incr bank_trees
        }
        incr bank_gates
    }
}
puts "cts: $bank_trees of $bank_gates bank clock gates get trees of their own"
clock_tree_synthesis -clk_nets $tree_nets \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -root_buf BUFx12f_ASAP7_75t_L -max_skew 20 -max_slew 60

# the trunk tap above a clock net
proc tap_of {net} {
    while {![string match clock_trunk_* [$net getName]]} {
        set driver [clock_driver $net]
        if {$driver eq "NULL" || [set net [input_net $driver]] eq "NULL"} {
            return ""
        }
    }
    $net getName
}

# The tree below each tap is built to its own latency, and a partition's pin is placed so that
# its latest register arrives with the registers around it. Buffers in series bring the north
# tap's registers and each partition's registers, taken at the middle of its view's earliest and
# latest tree paths, to the mean arrival of the registers on the south taps.
proc tap_register_pins {} {
    set block [ord::get_db_block]
    set pins {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} {
            continue
        }
        set tap [tap_of [[$inst findITerm CLK] getNet]]
        if {$tap ne ""} {
            dict lappend pins $tap $pin
        }
    }
    return $pins
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set tap_pins [tap_register_pins]
set south_pins {}
dict for {tap pins} $tap_pins {
    if {$tap ne "clock_trunk_north_net"} {
        lappend south_pins {*}$pins
    }
}
set target [mean_arrival $south_pins]

set north_pins [dict get $tap_pins clock_trunk_north_net]
set north_net [$block findNet clock_trunk_north_net]
set north_loads [lmap iterm [$north_net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
set start [mean_arrival $north_pins]
lassign [delay_towards $north_net $north_loads $target [list mean_arrival $north_pins] tap_delay_north] count arrival
puts [format "cts: north tap, %d registers from %.1f to %.1f ps by %d buffers, against %.1f ps on the south taps" \
    [llength $north_pins] $start $arrival $count $target]

set view [open [string map {CORNER SS} [lindex $corner_libs 0]]]
set view_text [read $view]
close $view
foreach type {min max} {
    set pattern [string map [list TYPE $type] {timing_type : TYPE_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([^,"]+)}]
    if {![regexp $pattern $view_text -> tree_$type]} {
        error "no ${type}_clock_tree_path in the partition's view"
    }
}
set tree_middle [expr {($tree_min + $tree_max) / 2}]
proc partition_arrival {pin} {
    expr {[get_property $pin arrival_max_rise] + $::tree_middle}
}
foreach inst $partitions {
    set iterm [$inst findITerm clk]
    set pin [get_pins [$inst getName]/clk]
    set start [partition_arrival $pin]
    lassign [delay_towards [$iterm getNet] [list $iterm] $target [list partition_arrival $pin] \
        partition_delay_[lsearch $partitions $inst]] count arrival
    puts [format "cts: %s registers from %.1f to %.1f ps by %d buffers, against %.1f ps" \
        [$inst getName] $start $arrival $count $target]
}

# leaf buffers below the trunk, the test clock's left out
set leaf_buffers [dict filter [leaf_buffers] script {name driver} {
    string match clock_trunk_* [tap_of [input_net $driver]]
}]
puts "cts: [dict size $leaf_buffers] leaf buffers"

attach_clock_gates $clock_gates $leaf_buffers

# A chain that passes between trunk taps needs a lockup latch at each crossing, and one that
# runs through a channel or along the line between the north and south taps would cross back
# and forth. Within each chain the flops are therefore grouped by tap, in the order of the
# placement inside each group, with the tap of the first flop first and that of the last flop
# last, so that both ends stay at the scan pins.
set chains_in [open $build_dir/place/reduce_slice.chains]
set chains {}
foreach line [split [string trimright [read $chains_in]] \n] {
    if {[regexp {^chain } $line]} {
        lappend chains [list $line {}]
    } else {
        set flop [$block findInst [string map {\\ {}} [string trim $line]]]
        set entry [lindex $chains end]
        lset chains end 1 [linsert [lindex $entry 1] end [list $flop [tap_of [[$flop findITerm CLK] getNet]]]]
    }
}
close $chains_in

proc scan_output {flop} {
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create [ord::get_db_block] "scan_[$flop getName]"]
    }
    $output getNet
}

# the latch sits beside the flop that launches into it and takes that flop's clock, so that the
# data wire crosses between the taps instead of a clock wire
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
file mkdir $build_dir/cts
set chains_out [open $build_dir/cts/reduce_slice.chains w]
set lockups 0
set moved 0
foreach chain $chains {
    lassign $chain header members
    regexp {^chain (\d+)} $header -> port
    set first [lindex $members 0 1]
    set last [lindex $members end 1]
    set order [list $first]
    foreach member $members {
        set tap [lindex $member 1]
        if {$tap ni $order && $tap ne $last} {
            lappend order $tap
        }
    }
    if {$last ni $order} {
        lappend order $last
    }
    set grouped {}
    foreach tap $order {
        foreach member $members {
            if {[lindex $member 1] eq $tap} {
                lappend grouped $member
            }
        }
    }

    # A chain that starts and ends on the same tap keeps that tap's flops up to its first
    # change of tap at the front, and the rest at the end, so that the last flop still drives
    # the scan output.
    if {$first eq $last} {
        set head {}
        set tail {}
        set others {}
        set leading 1
        foreach member $members {
            if {[lindex $member 1] ne $first} {
                set leading 0
            } elseif {$leading} {
                lappend head $member
            } else {
                lappend tail $member
            }
        }
        foreach member [lrange $grouped 0 end] {
            if {[lindex $member 1] ne $first} {
                lappend others $member
            }
        }
        set grouped [concat $head $others $tail]
    }
    puts $chains_out $header
    set predecessor {}
    set before ""
    foreach member $members {
        dict set predecessor [[lindex $member 0] getName] $before
        set before [[lindex $member 0] getName]
    }
    set previous ""
    foreach member $grouped {
        lassign $member flop tap
        set scan_input [$flop findITerm SI]
        if {$previous ne ""} {
            lassign $previous launch launch_tap
            if {$tap ne $launch_tap} {
                set name "scan_lockup_${port}_$lockups"
                set latch [odb::dbInst_create $block $lockup_master $name]
                [$latch findITerm D] connect [scan_output $launch]
                [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
                # the net takes its own name, since Verilog keeps one namespace for cells and wires
                set latch_net [odb::dbNet_create $block ${name}_q]
                [$latch findITerm Q] connect $latch_net
                $scan_input disconnect
                $scan_input connect $latch_net
                $latch setLocation {*}[$launch getLocation]
                $latch setPlacementStatus PLACED
                puts $chains_out "  lockup $name"
                incr lockups
            } elseif {[dict get $predecessor [$flop getName]] ne [$launch getName]} {
                $scan_input disconnect
                $scan_input connect [scan_output $launch]
                incr moved
            }
        }
        puts $chains_out "  [$flop getName]"
        set previous $member
    }
}
close $chains_out

# buffers that the placement's repair put on scan wires and that now drive nothing
set removed [remove_idle_buffers]
puts "cts: [llength $chains] chains grouped by tap, $moved flops take a new predecessor, $lockups lockup latches, $removed buffers without a load removed"
