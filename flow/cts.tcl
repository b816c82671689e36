set script_dir [file dirname [file normalize [info script]]]
source $script_dir/common.tcl
set design $::env(DESIGN)
source $script_dir/$design/settings.tcl

# slow and fast corners in one session, so that setup and hold are repaired together
read_corners $corner_libs
read_db $build_dir/place/$design.odb
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# The platform's clock wire is 51 ohm per um, where the tree is routed on M4 and M5 at about 20.
set_wire_rc -clock -layer M5

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set clock_net [$block findNet clk]
set core [$block getCoreArea]

# clock tree cells and the nets that they drive
proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc input_net {inst} {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [string match ICG* [[$inst getMaster] getName]]} {
        return [$clock_pin getNet]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc is_clock_gate {inst} {
    string match ICG* [[$inst getMaster] getName]
}

# a clock gate that drives a memory clock pin
proc is_memory_gate {inst} {
    if {![is_clock_gate $inst]} {
        return 0
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}

# a clock net behind a clock gate
proc is_gated {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver [clock_driver $net]
        if {$driver eq "NULL"} {
            return 0
        }
        if {[is_clock_gate $driver]} {
            return 1
        }
        set net [input_net $driver]
    }
    return 0
}

# leaf buffers: tree buffers that drive register clock pins, with no clock gate above them
proc leaf_buffers {} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
            continue
        }
        set driver [clock_driver [$clock_pin getNet]]
        if {$driver ne "NULL" && ![is_clock_gate $driver] && ![is_gated [$clock_pin getNet]]} {
            dict set leaves [$driver getName] $driver
        }
    }
    return $leaves
}

# Every clock gate takes a cell strong enough for a memory pin or the root of a small tree. Memory
# clock gates come off the clock net before the tree is built, so that the builder does not
# balance them as gates with one sink each, ahead of the registers. A bank's gate stays, and the
# builder gives its registers a tree of their own.
proc detach_clock_gates {clock_net gate_master} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $gate_master]
    foreach inst [$block getInsts] {
        if {[is_clock_gate $inst] && [$inst getMaster] ne $master} {
            $inst swapMaster $master
        }
    }
    set gates {}
    foreach iterm [$clock_net getITerms] {
        set inst [$iterm getInst]
        if {[is_memory_gate $inst]} {
            lappend gates $inst
            $iterm disconnect
        }
    }
    puts "cts: [llength $gates] memory clock gates taken off the clock net"
    return $gates
}

# clock pins of the registers and memories behind a net, through the buffers of its tree
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set output [$inst findITerm Y]
        if {[string match BUF* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend sinks {*}[clock_sinks [$output getNet]]
        } else {
            lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $sinks
}

proc mean_register_arrival {} {
    set block [ord::get_db_block]
    set total 0.0
    set count 0
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [llength [get_property $pin clocks]] == 0} {
            continue
        }
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    expr {$total / $count}
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    expr {$total / [llength $pins]}
}

# a buffer between a net and some of its loads, and its removal
proc insert_clock_buffer {net loads master name} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set box [[lindex $loads 0] getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc remove_clock_buffer {buffer} {
    set net [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}

# buffers ahead of some loads while they bring the measured arrival closer to a target
proc delay_towards {net loads target measure name} {
    set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
    estimate_parasitics -placement
    set arrival [{*}$measure]
    set count 0
    while {$count < 6} {
        set buffer [insert_clock_buffer $net $loads $master ${name}_$count]
        estimate_parasitics -placement
        set delayed [{*}$measure]
        if {abs($target - $delayed) >= abs($target - $arrival)} {
            remove_clock_buffer $buffer
            break
        }
        set net [[$buffer findITerm Y] getNet]
        set arrival $delayed
        incr count
    }
    estimate_parasitics -placement
    list $count $arrival
}

# After the tree, each memory gate is fed from the leaf buffer nearest to it, from the leaf's own
# net or one of the bank_feed_levels - 1 nets above it, and each bank's gate from its own net or
# one of as many nets above it, but not above a trunk tap. The choice brings the memory pin or
# the mean of the bank's registers closest to the mean arrival of all registers, among the feeds
# that keep the slew at every load of the feed net within 55 ps at the slow corner, about 47 ps
# at the typical one where the limit is 60 ps, or within bank_feed_slew for a bank.
set gate_feed_slew 55.0
set bank_feed_buffers 0

# the worst slew at the loads of some nets
proc load_slew {nets} {
    set slew 0.0
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set slew [expr {max($slew, [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max])}]
            }
        }
    }
    return $slew
}

# mean arrival at the sinks, and the worst slew at the loads of the feed net and of any net given
proc feed_figures {sinks limit feed args} {
    estimate_parasitics -placement
    set arrival 0.0
    foreach sink $sinks {
        set arrival [expr {$arrival + [get_property $sink arrival_max_rise] / [llength $sinks]}]
    }
    set slew [load_slew [concat $feed $args]]
    list $arrival [expr {$slew <= $limit}] $slew
}

# the better of two feeds {net arrival fits slew ...}: a feed that would slow its net's edges past
# the limit loses to any that does not
proc better_feed {best candidate target} {
    if {$best eq ""} {
        return $candidate
    }
    lassign $best - best_arrival best_fits best_slew
    lassign $candidate - arrival fits slew
    if {($fits && !$best_fits) || ($fits == $best_fits && ($fits ? \
            abs($arrival - $target) < abs($best_arrival - $target) : $slew < $best_slew))} {
        return $candidate
    }
    return $best
}

proc attach_clock_gates {gates leaves {target ""}} {
    set block [ord::get_db_block]
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    if {$target eq ""} {
        set target [mean_register_arrival]
    }
    set banks {}
    foreach inst [$block getInsts] {
        if {[is_clock_gate $inst] && [[$inst findITerm CLK] getNet] ne "NULL"} {
            lappend banks $inst
        }
    }
    # banks first, since their feeds move the arrivals on the nets above them; memory pins last
    foreach gate [concat $banks $gates] {
        set clock_pin [$gate findITerm CLK]
        set candidates {}
        set distance 0
        if {$gate in $gates} {
            lassign [$gate getLocation] x y
            lassign [nearest_leaf $leaves $x $y] leaf distance
            set candidates [list [[$leaf findITerm Y] getNet]]
            set net [input_net $leaf]
        } else {
            set net [$clock_pin getNet]
        }
        set levels $::bank_feed_levels
        for {set level 0} {$level < $levels} {incr level} {
            if {$net eq "NULL"} {
                break
            }
            lappend candidates $net
            set driver [clock_driver $net]
            if {$driver eq "NULL" || [llength [$net getBTerms]] > 0 || [string match clock_trunk_* [$net getName]]} {
                break
            }
            set net [input_net $driver]
        }
        set sinks [clock_sinks [[$gate findITerm GCLK] getNet]]
        set limit [expr {$gate in $gates ? $::gate_feed_slew : $::bank_feed_slew}]
        set best ""
        foreach feed $candidates {
            if {[$clock_pin getNet] ne "NULL"} {
                $clock_pin disconnect
            }
            $clock_pin connect $feed
            set best [better_feed $best [list $feed {*}[feed_figures $sinks $limit $feed]] $target]
        }
        lassign $best feed arrival fits slew
        $clock_pin disconnect
        $clock_pin connect $feed

        # A bank that still lands far from the mean, or only on a net that its wire slows too
        # much, may take a feed higher up through a buffer beside that net's driver, which then
        # drives the long wire in place of the tree's buffer, and buffers in series bring it to
        # the mean: of the nets above, the one that lands latest within the tolerance past it.
        set buffered ""
        set delays 0
        if {[info exists ::small_bank_delay] && $::small_bank_delay && $gate ni $gates
                && [llength $sinks] <= $::bank_tree_sinks && $target - $arrival > $::bank_feed_tolerance} {
            # a small bank that lands early takes buffers in series from its own feed, which then
            # carries no more load than before
            lassign [delay_towards $feed [list $clock_pin] $target [list mean_arrival $sinks] \
                bank_delay_[incr ::bank_feed_buffers]] delays arrival
            if {$delays > 0} {
                set buffered [list $feed $arrival $fits $slew {}]
                incr delays -1
            }
        } elseif {$::bank_feed_buffer && ($gate in $gates || [llength $sinks] > $::bank_tree_sinks)
                && (!$fits || abs($arrival - $target) > $::bank_feed_tolerance)} {
            set buffer_master [[ord::get_db] findMaster $::bank_feed_buffer_master]
            set name bank_feed_buffer_[incr ::bank_feed_buffers]
            set buffer [odb::dbInst_create $block $buffer_master $name]
            # the net takes its own name, since Verilog keeps one namespace for cells and wires
            set buffer_net [odb::dbNet_create $block ${name}_net]
            $buffer_net setSigType CLOCK
            [$buffer findITerm Y] connect $buffer_net
            $clock_pin disconnect
            $clock_pin connect $buffer_net
            set input [$buffer findITerm A]
            foreach higher [lrange $candidates 1 end] {
                set driver [clock_driver $higher]
                if {$driver eq "NULL"} {
                    continue
                }
                $buffer setLocation {*}[$driver getLocation]
                $buffer setPlacementStatus PLACED
                if {[$input getNet] ne "NULL"} {
                    $input disconnect
                }
                $input connect $higher
                lassign [feed_figures $sinks $limit $higher $buffer_net] higher_arrival higher_fits higher_slew
                if {$higher_fits && $higher_arrival <= $target + $::bank_feed_tolerance
                        && ($buffered eq "" || $higher_arrival > [lindex $buffered 1])} {
                    set buffered [list $higher $higher_arrival $higher_fits $higher_slew [$buffer getLocation]]
                }
            }
            if {$buffered ne ""} {
                lassign $buffered higher - - - location
                $input disconnect
                $input connect $higher
                $buffer setLocation {*}$location
                lassign [delay_towards $buffer_net [list $clock_pin] $target [list mean_arrival $sinks] \
                    bank_delay_$::bank_feed_buffers] delays delayed
                lset buffered 1 $delayed
            }
            if {$buffered ne "" && (!$fits || abs([lindex $buffered 1] - $target) < abs($arrival - $target))} {
                lassign $buffered feed arrival fits slew
            } else {
                for {set delay [expr {$delays - 1}]} {$delay >= 0} {incr delay -1} {
                    remove_clock_buffer [$block findInst bank_delay_${::bank_feed_buffers}_$delay]
                }
                set buffered ""
                $clock_pin disconnect
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $buffer_net
                $clock_pin connect $feed
            }
        }
        puts [format "cts: %s fed from %s%s, %d sinks at %.1f ps against the registers' %.1f ps, feed slew %.1f ps" \
            [$gate getName] [$feed getName] [expr {$buffered eq "" ? "" : " through [expr {$delays + 1}] buffers"}] \
            [llength $sinks] $arrival $target $slew]
    }
    estimate_parasitics -placement
}

# the leaf buffer nearest a point and its distance
proc nearest_leaf {leaves x y} {
    set best ""
    set best_distance 0
    foreach leaf [dict values $leaves] {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    list $best $best_distance
}

# buffers left driving nothing go, repeatedly
proc remove_idle_buffers {} {
    set block [ord::get_db_block]
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            set output [$inst findITerm Y]
            if {$output eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set net [$output getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
                odb::dbInst_destroy $inst
                if {$net ne "NULL"} {
                    odb::dbNet_destroy $net
                }
                incr removed
                set again 1
            }
        }
    }
    return $removed
}

# tree, macro clock pins and scan chains of the level
source $script_dir/$design/cts.tcl

# A buffer stands between a port and any gate, block or register pin behind it, so that the pin
# sees one known load and drive; ports at buffers and at the level's register pins keep them.
set port_buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in {clk tck} || [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set logic 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set register_pin [expr {[$inst findITerm CLK] ne "NULL" && [[$iterm getMTerm] getName] in $port_register_pins}]
        if {![string match BUF* [[$inst getMaster] getName]] && !$register_pin} {
            set logic 1
        }
    }
    if {!$logic} {
        continue
    }
    set buffer [odb::dbInst_create $block $port_buffer_master "port_buffer_$port_buffers"]
    set inner [odb::dbNet_create $block "port_net_$port_buffers"]
    # the port keeps its net, whose name the netlist gives to the port
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    }
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - $dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $dbu)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr port_buffers
}
puts "cts: $port_buffers ports buffered"
if {$hold_port_buffers} {
    set_dont_touch [get_cells port_buffer_*]
}
global_connect

# legal rows before the first repair
if {$legalize_tree} {
    set_placement_padding -global -left $cell_padding -right $cell_padding
    detailed_placement
    set_placement_padding -global -left 0 -right 0
}

# scan wires that the new order made long, with a margin for routing
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# Port budgets count from the mean clock arrival, which the constraints take from the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "cts: before repair"
report_worst_slack -max
report_worst_slack -min
report_clock_skew

# Hold in scan shift is repaired first. A read constraint file adds to the session's, so the
# case values of the functional file come off first; the functional file read after it sets
# them again.
unset_case_analysis [get_ports $test_ports]
unset_case_analysis [get_pins $select_pins]
read_sdc [file dirname $::env(SDC)]/shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "cts: scan shift"
report_worst_slack -min
repair_timing -hold -hold_margin 15

read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup at the slow corner and hold at both, then legal rows. The hold margin covers the change
# from estimated to extracted wires and the few ps that flat timing reads worse than each level.
if {$free_select} {
    unset_case_analysis [get_pins $select_pins]
}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 15
if {$free_select} {
    set_case_analysis 1 [get_pins $select_pins]
}
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement

estimate_parasitics -placement
puts "cts: after repair"
report_figures $build_dir/cts

write_db $build_dir/cts/$design.odb
write_def $build_dir/cts/$design.def
