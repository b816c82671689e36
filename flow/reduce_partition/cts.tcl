set clock_gates [detach_clock_gates $clock_net $clock_gate_master]

# The skew bound keeps the port registers near the mean arrival and leaves room for routing.
# A clock pin slew of 60 ps at the slow corner keeps the typical one well under its 60 ps limit.
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -root_buf BUFx16f_ASAP7_75t_L -max_skew 40 -max_slew 60

# nets from the clock port down to a register's clock pin
proc clock_path {net} {
    set path [list $net]
    while {[llength [$net getBTerms]] == 0} {
        set driver [clock_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set net [input_net $driver]
        if {$net eq "NULL"} {
            break
        }
        set path [linsert $path 0 $net]
    }
    return $path
}

set leaf_buffers [leaf_buffers]
puts "cts: [dict size $leaf_buffers] leaf buffers"

attach_clock_gates $clock_gates $leaf_buffers

# The branches of the tree are the subtrees below the first net that feeds more than one
# tree cell.
set first_leaf [lindex [dict values $leaf_buffers] 0]
set root_path [clock_path [input_net $first_leaf]]
set split_depth 0
foreach net $root_path {
    set tree_loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] findITerm CLK] eq "NULL"} {
            incr tree_loads
        }
    }
    if {$tree_loads > 1} {
        break
    }
    incr split_depth
}

proc branch_of {inst} {
    global split_depth
    set path [clock_path [[$inst findITerm CLK] getNet]]
    set index [expr {min($split_depth + 1, [llength $path] - 1)}]
    [lindex $path $index] getName
}

# The chains are stitched again along the branches, so that a chain leaves a branch at most
# once. Branches go from south to north, and each is walked in bands of ten rows, east and
# west in turn.
set scan_flops {}
set branch_y {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]} {
        set branch [branch_of $inst]
        lassign [$inst getLocation] x y
        lappend scan_flops [list $branch $x $y $inst]
        dict lappend branch_y $branch $y
    }
}
set branch_rank {}
dict for {branch ys} $branch_y {
    lappend branch_rank [list $branch [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]]
}
set branch_order {}
foreach entry [lsort -real -index 1 $branch_rank] {
    dict set branch_order [lindex $entry 0] [dict size $branch_order]
}
puts "cts: [dict size $branch_order] branches below [[lindex $root_path $split_depth] getName]"

set band [expr {round(10 * 0.27 * $dbu)}]
set keyed {}
foreach entry $scan_flops {
    lassign $entry branch x y inst
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list [dict get $branch_order $branch] $row $along $inst $branch]
}
set ordered [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]]

# chain heads and tails as stitched in placement
set scan_ports {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> port]} {
        lappend scan_ports $port
    }
}
set scan_ports [lsort -integer $scan_ports]
set chains [llength $scan_ports]
set heads {}
foreach port $scan_ports {
    set bterm [$block findBTerm "scan_in\[$port\]"]
    if {[$bterm getNet] eq "NULL"} {
        $bterm connect [odb::dbNet_create $block "scan_in\[$port\]"]
    }
    dict set heads $port [$bterm getNet]
}
set tails {}
foreach port $scan_ports {
    set net [[$block findBTerm "scan_out\[$port\]"] getNet]
    set driver [clock_driver $net]
    if {$driver ne "NULL" && [$driver findITerm A] ne "NULL"} {
        dict set tails $port [$driver findITerm A]
    } else {
        dict set tails $port [$block findBTerm "scan_out\[$port\]"]
    }
}

# every scan input comes off its net, and buffers left without a load go, the input
# buffers of the scan ports too
foreach entry $scan_flops {
    [[lindex $entry 3] findITerm SI] disconnect
}
puts "cts: [remove_idle_buffers] scan buffers without a load removed"

# new chains, a lockup latch where a chain passes to another branch
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
file mkdir $build_dir/cts
set chain_file [open $build_dir/cts/reduce_partition.chains w]
set total [llength $ordered]
set start 0
set lockups 0
foreach port $scan_ports {
    set chain [lsearch $scan_ports $port]
    set length [expr {$total / $chains + ($chain < $total % $chains)}]
    set members [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length
    puts $chain_file "chain $port scan_in\[$port\] scan_out\[$port\] length $length"
    set previous_net [dict get $heads $port]
    set previous ""
    foreach entry $members {
        lassign $entry rank row along flop branch
        if {$previous ne "" && $branch ne [lindex $previous 4]} {
            set name "scan_lockup_${port}_$lockups"
            set latch [odb::dbInst_create $block $lockup_master $name]
            [$latch findITerm D] connect $previous_net
            [$latch findITerm CLK] connect [[[lindex $previous 3] findITerm CLK] getNet]
            # the net takes its own name, since Verilog keeps one namespace for cells and wires
            set previous_net [odb::dbNet_create $block ${name}_q]
            [$latch findITerm Q] connect $previous_net
            $latch setLocation {*}[$flop getLocation]
            $latch setPlacementStatus PLACED
            puts $chain_file "  lockup $name"
            incr lockups
        }
        [$flop findITerm SI] connect $previous_net
        set output [$flop findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "scan_[$flop getName]"]
        }
        set previous_net [$output getNet]
        set previous $entry
        puts $chain_file "  [$flop getName]"
    }
    set tail [dict get $tails $port]
    $tail disconnect
    $tail connect $previous_net
}
close $chain_file
puts "cts: $chains chains of [expr {$total / $chains}] to [expr {($total + $chains - 1) / $chains}] flops, $lockups lockup latches"
global_connect

# Clock buffers switch every cycle and draw more current than any other cell. Each is
# centred between the nearest VDD and VSS straps whose vias reach its row, and moves at most
# to the nearest pair, so that the tree keeps its shape. The rows are legalized below.
set m5 [[$db getTech] findLayer M5]
proc strap_centres {net layer} {
    set centres {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox getTechLayer] eq $layer && [$sbox getDX] < [$sbox getDY]} {
                lappend centres [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
            }
        }
    }
    lsort -integer $centres
}
set vdd_straps [strap_centres [$block findNet VDD] $m5]
set vss_straps [strap_centres [$block findNet VSS] $m5]
set keep_outs {}
set margin [expr {round(1.6 * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keep_outs [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}
proc reaches_row {x y} {
    foreach box $::keep_outs {
        lassign $box left bottom right top
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
            return 0
        }
    }
    return 1
}
lassign [site_size] site_width row_height
set site_step [expr {round($site_width * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set centre [expr {$x + $width / 2}]
    set best ""
    foreach vdd $vdd_straps {
        foreach vss $vss_straps {
            set left [expr {min($vdd, $vss)}]
            set right [expr {max($vdd, $vss)}]
            if {abs($vdd - $vss) > 3 * $dbu || ![reaches_row $left $y] || ![reaches_row $right $y]} {
                continue
            }
            set middle [expr {($vdd + $vss) / 2}]
            if {$best eq "" || abs($middle - $centre) < abs($best - $centre)} {
                set best $middle
            }
        }
    }
    if {$best eq ""} {
        continue
    }
    set new_x [expr {[$core xMin] + round(($best - $width / 2 - [$core xMin]) / double($site_step)) * $site_step}]
    $inst setLocation $new_x $y
    incr moved
}
puts "cts: $moved clock buffers centred between supply straps"
