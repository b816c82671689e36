set design $::env(DESIGN)
set def_file $::env(DEF)

# targets of the floorplan and of scan
set utilization_target 54.0
set utilization_tolerance 2.0
set keep_out_min 1.0
set rob_channel_min 14.0
set rob_channel_max 20.0
set memory_open_min 8.0
set partition_channel_max 12.0
set aspect_target 2.0
set layer_limit [dict create reduce_partition M5 reduce_slice M7]
set supply_pin_layers [dict create reduce_partition {M5} reduce_slice {M8 M9}]
set chain_limit 24
set chain_balance 0.10

set failures 0
proc check {passed message} {
    if {$passed} {
        puts "pass: $message"
    } else {
        puts "FAIL: $message"
        incr ::failures
    }
}

# the flow's own settings, read as the flow reads them
set ::env(BUILD_DIR) [file dirname [file dirname $def_file]]
if {![info exists ::env(THREADS)]} {
    set ::env(THREADS) 1
}
source flow/common.tcl
source flow/$design/settings.tcl
check [expr {$slice_channel_limit <= $partition_channel_max}] \
    "the flow's channel limit $slice_channel_limit um, at most $partition_channel_max"

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_32x46} {
    read_lef $platform_dir/lef/$macro.lef
}
if {$design eq "reduce_slice"} {
    read_lef $::env(PARTITION_LEF)
}
read_def $def_file

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
proc um {value} {
    expr {$value / double($::dbu)}
}
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# side of a box on the die's edge
proc edge_of {box} {
    global die
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    return inside
}

proc pin_box {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return $box
        }
    }
    return ""
}

# the edge of a macro that carries its signal pins
proc pin_edge {inst} {
    set box [$inst getBBox]
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [$iterm getBBox]
        set x [expr {$x + ([$pin xMin] + [$pin xMax]) / 2.0}]
        set y [expr {$y + ([$pin yMin] + [$pin yMax]) / 2.0}]
        incr count
    }
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
    set distances [list west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
        south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
    lindex [lsort -stride 2 -index 1 -real $distances] 0
}

# utilization: cells, taps and macros over the core
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100 * ($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
if {$design eq "reduce_partition"} {
    check [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
        [format "utilization %.1f%% within %.1f of %.1f%%" $utilization $utilization_tolerance $utilization_target]
} else {
    puts [format "note: utilization %.1f%% with the partitions counted as macros" $utilization]
    check [expr {abs($die_width / $die_height - $aspect_target) < 0.01}] \
        [format "outline %.2f x %.2f um, %.3f to 1" $die_width $die_height [expr {$die_width / $die_height}]]
}

# keep-outs: every macro has one, and no cell stands in it
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set halo [$inst getHalo]
    set name [$inst getName]
    if {$halo eq "NULL"} {
        check 0 "$name has a keep-out"
        continue
    }
    set smallest [um [tcl::mathfunc::min [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]]
    check [expr {$smallest >= $keep_out_min}] [format "%s keeps out %.2f um, at least %.2f" $name $smallest $keep_out_min]
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set cell [$inst getBBox]
    foreach macro $macros {
        set box [$macro getBBox]
        set halo [$macro getHalo]
        if {$halo eq "NULL"} {
            continue
        }
        if {[$cell xMax] > [$box xMin] - [$halo xMin] && [$cell xMin] < [$box xMax] + [$halo xMax] &&
            [$cell yMax] > [$box yMin] - [$halo yMin] && [$cell yMin] < [$box yMax] + [$halo yMax]} {
            if {$intruders < 5} {
                puts "  [$inst getName] lies in the keep-out of [$macro getName]"
            }
            incr intruders
        }
    }
}
check [expr {$intruders == 0}] "$intruders cells in macro keep-outs"

# pin sides
proc check_side {pattern side} {
    set wrong {}
    set count 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match $pattern [$bterm getName]] || [$bterm getSigType] ne "SIGNAL"} {
            continue
        }
        incr count
        set box [pin_box $bterm]
        if {$box eq "" || [edge_of $box] ne $side} {
            lappend wrong [$bterm getName]
        }
    }
    check [expr {$count > 0 && [llength $wrong] == 0}] \
        "$count pins $pattern on the $side edge[expr {[llength $wrong] ? ", not [lrange $wrong 0 3]" : ""}]"
}

set clock_box [pin_box [$block findBTerm clk]]
if {$design eq "reduce_partition"} {
    foreach pattern {rsp0_data* rsp1_data* rob_write* read_*} {
        check_side $pattern north
    }
    foreach pattern {result_* bist_* reset clk} {
        check_side $pattern south
    }
    check_side scan_* west
    set offset [expr {abs(([$clock_box xMin] + [$clock_box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0)}]
    check [expr {[um $offset] <= 1.0}] [format "clk %.2f um from the middle of the south edge" [um $offset]]
} else {
    foreach pattern {rsp* rrq*} {
        check_side $pattern north
    }
    foreach pattern {req* res* clk rst_n} {
        check_side $pattern south
    }
    foreach pattern {tck tms tdi tdo trst_n scan_en test_mode scan_in* scan_out*} {
        check_side $pattern west
    }
    set corner [expr {hypot([um [$clock_box xMin]], [um [$clock_box yMin]])}]
    check [expr {$corner <= 5.0}] [format "clk %.2f um from the southwest corner" $corner]
}

# macro placement and orientation
if {$design eq "reduce_partition"} {
    set members {}
    foreach inst $macros {
        if {[regexp {u_rob_member(\d+)[./]} [$inst getName] -> member]} {
            dict set members $member $inst
        }
    }
    check [expr {[dict size $members] == 8}] "[dict size $members] reorder buffer macros"
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    foreach member [lsort -integer [dict keys $members]] {
        set inst [dict get $members $member]
        set box [$inst getBBox]
        set side [pin_edge $inst]
        check [expr {[$box getDY] > [$box getDX] && $side in {west east}}] \
            "member $member upright ([$inst getOrient]), pins on its $side edge"
        check [expr {([$box yMin] + [$box yMax]) / 2 > $middle}] "member $member in the north half"

        # its pin edge faces the pin edge of a mirrored neighbour across a channel
        set pin_x [expr {$side eq "west" ? [$box xMin] : [$box xMax]}]
        set facing ""
        foreach other [dict values $members] {
            set other_box [$other getBBox]
            if {$other eq $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
                continue
            }
            set other_side [pin_edge $other]
            if {$side eq "west" && $other_side eq "east" && [$other_box xMax] <= [$box xMin]} {
                set gap [um [expr {[$box xMin] - [$other_box xMax]}]]
            } elseif {$side eq "east" && $other_side eq "west" && [$other_box xMin] >= [$box xMax]} {
                set gap [um [expr {[$other_box xMin] - [$box xMax]}]]
            } else {
                continue
            }
            if {$facing eq "" || $gap < $facing} {
                set facing $gap
            }
        }
        check [expr {$facing ne "" && $facing >= $rob_channel_min && $facing <= $rob_channel_max}] \
            "member $member shares a pin channel of [expr {$facing eq "" ? "none" : [format %.2f $facing]}] um"
    }
} else {
    set partitions {}
    set fifos {}
    foreach inst $macros {
        if {[regexp {^u_partition(\d)$} [$inst getName] -> index]} {
            dict set partitions $index $inst
        } elseif {[regexp {u_result_fifo(\d)[./]} [$inst getName] -> index]} {
            dict set fifos $index $inst
        }
    }
    check [expr {[dict size $partitions] == 4 && [dict size $fifos] == 4}] \
        "[dict size $partitions] partitions and [dict size $fifos] result FIFO macros"
    for {set index 0} {$index < 4} {incr index} {
        set box [[dict get $partitions $index] getBBox]
        check [expr {[[dict get $partitions $index] getOrient] eq "R0"}] "partition $index unturned"
        if {$index > 0} {
            set channel [um [expr {[$box xMin] - [[[dict get $partitions [expr {$index - 1}]] getBBox] xMax]}]]
            check [expr {$channel > 0 && $channel <= $partition_channel_max}] \
                [format "channel west of partition %d is %.2f um, at most %.1f" $index $channel $partition_channel_max]
        }
        set fifo [dict get $fifos $index]
        set fifo_box [$fifo getBBox]
        set centre [expr {([$fifo_box xMin] + [$fifo_box xMax]) / 2}]
        check [expr {$centre > [$box xMin] && $centre < [$box xMax] && [$fifo_box yMax] <= [$box yMin]}] \
            "result FIFO $index below partition $index"

        # crossbar data above and result data below partition p
        set misplaced 0
        foreach bterm [$block getBTerms] {
            if {[regexp {^(rsp[01]_data|res_data)\[(\d+)\]$} [$bterm getName] -> bus bit] && $bit / 64 == $index} {
                set pin [pin_box $bterm]
                set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
                if {$x < [$box xMin] || $x > [$box xMax]} {
                    incr misplaced
                }
            }
        }
        check [expr {$misplaced == 0}] "$misplaced data pins of partition $index outside its width"
    }

    # every memory stands upright, so that its M4 pins run along the rows, and faces open rows
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq "reduce_partition"} {
            continue
        }
        set box [$inst getBBox]
        set side [pin_edge $inst]
        regsub {(\.g_macro)?\.u_sram\.u_macro$} [$inst getName] {} name
        set name [lindex [split $name ./] end]
        check [expr {[$box getDY] > [$box getDX] && $side in {west east}}] \
            "$name upright ([$inst getOrient]), pins on its $side edge"
        set open [expr {$side eq "west" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
        foreach other $macros {
            set other_box [$other getBBox]
            if {$other eq $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
                continue
            }
            if {$side eq "west" && [$other_box xMax] <= [$box xMin]} {
                set open [expr {min($open, [$box xMin] - [$other_box xMax])}]
            } elseif {$side eq "east" && [$other_box xMin] >= [$box xMax]} {
                set open [expr {min($open, [$other_box xMin] - [$box xMax])}]
            }
        }
        check [expr {[um $open] >= $memory_open_min}] \
            [format "%s faces %.2f um of open rows, at least %.1f" $name [um $open] $memory_open_min]
    }
}

# routing layers, from the flow's settings and the layout
set limit [dict get $layer_limit $design]
set limit_level [[$tech findLayer $limit] getRoutingLevel]
check [expr {[[$tech findLayer $max_layer] getRoutingLevel] <= $limit_level}] "signal routing up to $max_layer, limit $limit"
set high_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set box [pin_box $bterm]
    if {$box ne "" && [[$box getTechLayer] getRoutingLevel] > $limit_level} {
        incr high_pins
    }
}
check [expr {$high_pins == 0}] "$high_pins signal pins above $limit"
set supply_layers {}
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        check 0 "supply pin $name"
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict set supply_layers [[$box getTechLayer] getName] 1
        }
    }
}
set allowed [dict get $supply_pin_layers $design]
set stray {}
foreach layer [dict keys $supply_layers] {
    if {$layer ni $allowed} {
        lappend stray $layer
    }
}
check [expr {[dict size $supply_layers] > 0 && [llength $stray] == 0}] \
    "supply pins on [lsort [dict keys $supply_layers]], allowed $allowed"
if {$design eq "reduce_partition"} {
    set high_wires 0
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $limit_level} {
                    incr high_wires
                }
            }
        }
    }
    check [expr {$high_wires == 0}] "$high_wires supply wires above $limit"
}

# scan chains, traced from each scan input through SI and QN, and through the buffers and inverters
# that repair left
proc next_in_chain {net {depth 0}} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
            return [list flop $inst [[$inst findITerm QN] getNet]]
        }
        if {[string match DLL* [[$inst getMaster] getName]] && $pin eq "D"} {
            return [list lockup $inst [[$inst findITerm Q] getNet]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            return [list end [$bterm getName] ""]
        }
    }
    if {$depth < 64} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    set next [next_in_chain $output [expr {$depth + 1}]]
                    if {[lindex $next 0] ne "broken"} {
                        return $next
                    }
                }
            }
        }
    }
    return [list broken "" ""]
}

set lengths {}
set chained {}
set broken 0
set synchronizers 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> port] || [$bterm getNet] eq "NULL"} {
        continue
    }
    set net [$bterm getNet]
    set next [next_in_chain $net]
    if {[lindex $next 0] eq "broken"} {
        continue
    }
    set length 0
    while {[lindex $next 0] in {flop lockup}} {
        set inst [lindex $next 1]
        if {[lindex $next 0] eq "flop"} {
            incr length
            dict set chained [$inst getName] 1
            if {[regexp {(^|[./])u_\w*sync[./]} [$inst getName]]} {
                incr synchronizers
            }
        }
        if {$length > 100000 || [lindex $next 2] eq "NULL"} {
            break
        }
        set next [next_in_chain [lindex $next 2]]
    }
    if {[lindex $next 0] eq "end" && [lindex $next 1] eq "scan_out\[$port\]"} {
        dict set lengths $port $length
    } else {
        puts "  chain from scan_in\[$port\] ends at [lindex $next 0] [lindex $next 1] after $length flops"
        incr broken
    }
}
set unchained 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
        incr unchained
    }
}
check [expr {[dict size $lengths] > 0 && $broken == 0}] "[dict size $lengths] chains from scan_in to scan_out, $broken broken"
check [expr {$unchained == 0}] "$unchained scan flops outside the chains"
check [expr {$synchronizers == 0}] "$synchronizers synchronizer flops in the chains"

# the slice's chains: the top's own and each partition's, whose lengths the partition's check leaves
set chain_file [file rootname $def_file].chain_lengths
if {$design eq "reduce_partition"} {
    set out [open $chain_file w]
    puts $out [dict values $lengths]
    close $out
    set all [dict values $lengths]
    puts "note: partition chains [dict values $lengths]"
} else {
    set partition_file [file dirname [file dirname [file dirname $def_file]]]/reduce_partition/place/reduce_partition.chain_lengths
    if {![file exists $partition_file]} {
        check 0 "partition chain lengths in $partition_file"
        set partition_lengths {}
    } else {
        set in [open $partition_file]
        set partition_lengths [string trim [read $in]]
        close $in
    }
    set all [dict values $lengths]
    for {set index 0} {$index < 4} {incr index} {
        set all [concat $all $partition_lengths]
    }
    puts "note: top chains [dict values $lengths], partition chains $partition_lengths"
    check [expr {[llength $all] <= $chain_limit}] "[llength $all] chains in the slice, at most $chain_limit"
}
if {[llength $all] > 0} {
    set average [expr {[tcl::mathop::+ {*}$all] / double([llength $all])}]
    set longest [tcl::mathfunc::max {*}$all]
    check [expr {$longest <= (1 + $chain_balance) * $average}] \
        [format "longest chain %d flops, %.1f%% over the average of %.1f" $longest [expr {100 * ($longest / $average - 1)}] $average]
}

if {$failures > 0} {
    puts "check_floorplan: $design FAILED $failures checks"
    exit 1
}
puts "check_floorplan: $design passed"
