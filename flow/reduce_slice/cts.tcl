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
# nearest in x. A partition's pin stays off the tree until it is built, since the builder would
# otherwise lengthen the tap's register paths to the partition's own insertion delay.
set north_from [expr {($partition_bottom + $partition_top) / 2}]
set tap_loads [dict create]
foreach iterm $sinks {
    set inst [$iterm getInst]
    set box [$iterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set index [lsearch $partitions $inst]
    if {$index >= 0} {
        $iterm disconnect
        continue
    }
    if {$y > $north_from} {
        set index 4
    } else {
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

# The test clock gets a tree of its own, and so does each larger bank's gated clock, which the
# builder leaves unbuffered unless it is listed. A gate of a few registers drives them itself.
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

# the loads of a tap net but a partition's pin
proc tap_loads {tap} {
    set partition_master [[ord::get_db] findMaster $::partition_macro]
    set loads {}
    foreach iterm [[[ord::get_db_block] findNet $tap] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne $partition_master} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc report_taps {label} {
    set pins {}
    dict for {tap tap_pins} [tap_register_pins] {
        puts [format "cts: %s, %s: %d registers at %.1f ps" $label $tap [llength $tap_pins] [mean_arrival $tap_pins]]
        lappend pins {*}$tap_pins
    }
    set mean [mean_arrival $pins]
    puts [format "cts: %s, the top's %d registers at %.1f ps" $label [llength $pins] $mean]
    return $mean
}

# A chain of buffers between a tap and some loads, named name_0, name_1 and on from the tap,
# is lengthened or shortened while that brings the measured arrival closer to a target. Equal
# buffers land within half a buffer of it, so the last buffer then takes the master, or one more
# buffer is added, that lands nearest.
proc balance_chain {name net loads target measure} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set chain {}
    while {[set inst [$block findInst ${name}_[llength $chain]]] ne "NULL"} {
        lappend chain $inst
    }
    if {[llength $chain]} {
        set net [[[lindex $chain end] findITerm Y] getNet]
        set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
    }
    estimate_parasitics -placement
    set arrival [{*}$measure]

    while {[llength $chain] && $arrival > $target} {
        set last [lindex $chain end]
        set input [[$last findITerm A] getNet]
        set master [$last getMaster]
        set location [$last getLocation]
        remove_clock_buffer $last
        estimate_parasitics -placement
        set shorter [{*}$measure]
        if {abs($shorter - $target) >= abs($arrival - $target)} {
            set last [insert_clock_buffer $input $loads $master ${name}_[expr {[llength $chain] - 1}]]
            $last setLocation {*}$location
            $last setPlacementStatus PLACED
            lset chain end $last
            set net [[$last findITerm Y] getNet]
            break
        }
        set chain [lrange $chain 0 end-1]
        set net $input
        set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
        set arrival $shorter
    }

    set master [$db findMaster BUFx8_ASAP7_75t_L]
    while {[llength $chain] < 8 && $arrival < $target} {
        set buffer [insert_clock_buffer $net $loads $master ${name}_[llength $chain]]
        estimate_parasitics -placement
        set longer [{*}$measure]
        if {abs($longer - $target) >= abs($arrival - $target)} {
            remove_clock_buffer $buffer
            break
        }
        lappend chain $buffer
        set net [[$buffer findITerm Y] getNet]
        set arrival $longer
    }

    set best [expr {abs($arrival - $target)}]
    set masters {}
    foreach size {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx12f} {
        foreach flavor {L R} {
            lappend masters [$db findMaster ${size}_ASAP7_75t_$flavor]
        }
    }
    # without a chain, a trunk tap that drives no partition takes the master that lands nearest
    set last ""
    if {[llength $chain]} {
        set last [lindex $chain end]
    } elseif {[string match clock_trunk_* [[set driver [clock_driver $net]] getName]]} {
        set last $driver
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set last ""
            }
        }
    }
    if {$last ne ""} {
        set chosen [$last getMaster]
        foreach master $masters {
            $last swapMaster $master
            estimate_parasitics -placement
            set gap [expr {abs([{*}$measure] - $target)}]
            if {$gap < $best} {
                set best $gap
                set chosen $master
            }
        }
        $last swapMaster $chosen
    }
    set added ""
    foreach master $masters {
        set buffer [insert_clock_buffer $net $loads $master ${name}_[llength $chain]]
        estimate_parasitics -placement
        set gap [expr {abs([{*}$measure] - $target)}]
        remove_clock_buffer $buffer
        if {$gap < $best} {
            set best $gap
            set added $master
        }
    }
    if {$added ne ""} {
        lappend chain [insert_clock_buffer $net $loads $added ${name}_[llength $chain]]
    }
    estimate_parasitics -placement
    list [llength $chain] [{*}$measure]
}

# each partition's pin on the tap below it
foreach inst $partitions tap [lrange $taps 0 3] {
    [$inst findITerm clk] connect $tap
}

# A partition's registers are taken at the mean of their late arrivals from its own final layout,
# which has extracted wires. The top's tree is estimated as extraction would read it where the
# layout tool can, since the layers' default values read its paths 6% slower than extraction and
# would leave the partitions late by that share of their own insertion delay.
if {[info exists ::env(ESTIMATE_HOOK)] && $::env(ESTIMATE_HOOK) ne ""} {
    source $::env(ESTIMATE_HOOK)
}
set clock_in [open $partition_dir/views/reduce_partition_SS.clock]
if {![regexp {^registers (\d+) late ([0-9.]+) middle ([0-9.]+)} [read $clock_in] -> partition_registers partition_late]} {
    error "no mean register arrival in the partition's clock file"
}
close $clock_in
proc partition_arrival {pin} {
    expr {[get_property $pin arrival_max_rise] + $::partition_late}
}

# Every tap's ungated registers and every partition's registers are brought to one instant, the
# latest of the taps' means and the mean of the partitions' arrivals straight from their taps,
# delayed by a margin so that each partition takes a buffer that can be sized to land. Buffers in
# series go between each tap and its tree, and between the tap and the partition's pin.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc ungated {pins} {
    set block [ord::get_db_block]
    lmap pin $pins {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {[is_gated [[$inst findITerm CLK] getNet]]} continue
        set pin
    }
}
set tap_pins [dict map {tap pins} [tap_register_pins] {ungated $pins}]
set target -Inf
dict for {tap pins} $tap_pins {
    set target [expr {max($target, [mean_arrival $pins])}]
}
set floor 0.0
foreach inst $partitions {
    set floor [expr {$floor + [partition_arrival [get_pins [$inst getName]/clk]] / [llength $partitions]}]
}
set target [expr {max($target, $floor + $partition_delay_margin)}]
dict for {tap pins} $tap_pins {
    set start [mean_arrival $pins]
    set name tap_delay_[string map {clock_trunk_ {} _net {}} $tap]
    lassign [balance_chain $name [$block findNet $tap] [tap_loads $tap] $target [list mean_arrival $pins]] count arrival
    puts [format "cts: %s, %d registers from %.1f to %.1f ps by %d buffers, against %.1f ps" \
        $tap [llength $pins] $start $arrival $count $target]
}
report_taps "taps balanced"

# bank and memory gates fed towards the balanced registers, which they then join
# leaf buffers below the trunk, the test clock's left out
set leaf_buffers [dict filter [leaf_buffers] script {name driver} {
    string match clock_trunk_* [tap_of [input_net $driver]]
}]
puts "cts: [dict size $leaf_buffers] leaf buffers"

attach_clock_gates $clock_gates $leaf_buffers $target
report_taps "gates fed"

# the registers whose clock passes a net
proc behind {net pins} {
    set block [ord::get_db_block]
    lmap pin $pins {
        set above [[[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm CLK] getNet]
        while {$above ne "NULL" && $above ne $net && ![string match clock_trunk_* [$above getName]]} {
            set driver [clock_driver $above]
            set above [expr {$driver eq "NULL" ? "NULL" : [input_net $driver]}]
        }
        if {$above ne $net} continue
        set pin
    }
}

# The banks' feeds load the taps' nets and land within a tolerance, so the registers behind each
# tap's chain, banks fed below its end included, are brought back.
dict for {tap pins} [tap_register_pins] {
    set name tap_delay_[string map {clock_trunk_ {} _net {}} $tap]
    set end [$block findNet $tap]
    for {set index 0} {[set buffer [$block findInst ${name}_$index]] ne "NULL"} {incr index} {
        set end [[$buffer findITerm Y] getNet]
    }
    set pins [behind $end $pins]
    set start [mean_arrival $pins]
    lassign [balance_chain $name [$block findNet $tap] [tap_loads $tap] $target [list mean_arrival $pins]] count arrival
    puts [format "cts: %s, %d registers from %.1f to %.1f ps by %d buffers, against %.1f ps" \
        $tap [llength $pins] $start $arrival $count $target]
}
report_taps "taps balanced again"

# Each gate was fed while later feeds still loaded the nets above it, and the taps have moved
# since, so a gate that lands off the target by more than the tolerance has its delay buffers
# set again, or takes some where it lands early.
set gate_delays 0
set all_gates [lmap inst [$block getInsts] {if {[is_clock_gate $inst]} {set inst} else continue}]
foreach inst $all_gates {
    if {[set clock_net [[$inst findITerm CLK] getNet]] eq "NULL"} {
        continue
    }
    set sinks [clock_sinks [[$inst findITerm GCLK] getNet]]
    set start [mean_arrival $sinks]
    if {![llength $sinks] || abs($start - $target) <= $bank_feed_tolerance} {
        continue
    }
    set driver [clock_driver $clock_net]
    if {$driver ne "NULL" && [regexp {^(bank_delay_\d+)_\d+$} [$driver getName] -> name]} {
    } elseif {$start < $target} {
        set name gate_delay_[incr gate_delays]
    } else {
        continue
    }
    lassign [balance_chain $name $clock_net [list [$inst findITerm CLK]] $target [list mean_arrival $sinks]] count arrival
    puts [format "cts: %s, %d sinks from %.1f to %.1f ps by %d buffers of %s, against %.1f ps" \
        [$inst getName] [llength $sinks] $start $arrival $count $name $target]
}
set target [report_taps "gates set again"]

foreach inst $partitions {
    set iterm [$inst findITerm clk]
    set pin [get_pins [$inst getName]/clk]
    set start [partition_arrival $pin]
    set name partition_delay_[lsearch $partitions $inst]
    set net [$iterm getNet]
    lassign [balance_chain $name $net [list $iterm] $target [list partition_arrival $pin]] count arrival
    puts [format "cts: %s, %d registers from %.1f to %.1f ps by %d buffers, against %.1f ps" \
        [$inst getName] $partition_registers $start $arrival $count $target]
}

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
