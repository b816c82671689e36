set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# chains of this level: scan inputs that drive nothing yet, the others feed the partitions
proc drives_nothing {bterm} {
    set net [$bterm getNet]
    expr {$net eq "NULL" || [llength [$net getITerms]] == 0}
}

set scan_inputs {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> port] && [drives_nothing $bterm]} {
        lappend scan_inputs $port
    }
}
set scan_inputs [lsort -integer $scan_inputs]
set chains [llength $scan_inputs]

# each chain takes a slice of the scan flops by height, runs east along its lower half and back
# west along its upper half, so that both its ends lie near the scan pins on the west edge
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $x $y $inst]
    }
}
set flops [lsort -integer -index 1 [lsort -integer -index 0 $flops]]
set total [llength $flops]
set chain_flops {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$total / $chains + ($chain < $total % $chains)}]
    set slice [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length
    set half [expr {$length / 2}]
    set outward [lsort -integer -index 0 [lrange $slice 0 [expr {$half - 1}]]]
    set homeward [lsort -integer -decreasing -index 0 [lrange $slice $half end]]
    set order {}
    foreach entry [concat $outward $homeward] {
        lappend order [lindex $entry 2]
    }
    lappend chain_flops $order
}

proc input_net {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
        $bterm connect $net
    }
    return $net
}

proc tie_driven {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# the scan output takes the last flop, through the port buffer that synthesis left on the constant
proc drive_output {bterm net} {
    set port_net [$bterm getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer_input [[$iterm getInst] findITerm A]
            if {$buffer_input ne "NULL" && [tie_driven [$buffer_input getNet]]} {
                $buffer_input disconnect
                $buffer_input connect $net
                return
            }
        }
    }
    $bterm disconnect
    $bterm connect $net
}

# registers behind a clock gate share the clock net that feeds the gate, whose tree balances them
proc clock_source {net} {
    while {$net ne "NULL"} {
        set gate ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                set gate [$iterm getInst]
            }
        }
        if {$gate eq ""} {
            break
        }
        set net [[$gate findITerm CLK] getNet]
    }
    return $net
}

set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set lockups 0
file mkdir $build_dir/place
set chain_file [open $build_dir/place/$::env(DESIGN).chains w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set port [lindex $scan_inputs $chain]
    set members [lindex $chain_flops $chain]
    set length [llength $members]
    puts $chain_file "chain $port scan_in\[$port\] scan_out\[$port\] length $length"

    set previous_net [input_net [$block findBTerm "scan_in\[$port\]"]]
    set previous_clock ""
    foreach flop $members {
        set clock [clock_source [[$flop findITerm CLK] getNet]]
        # a lockup latch where the chain moves to another clock net
        if {$previous_clock ne "" && $clock ne $previous_clock} {
            set name "scan_lockup_${port}_$lockups"
            set latch [odb::dbInst_create $block $lockup_master $name]
            [$latch findITerm D] connect $previous_net
            [$latch findITerm CLK] connect $previous_clock
            set previous_net [odb::dbNet_create $block $name]
            [$latch findITerm Q] connect $previous_net
            $latch setLocation {*}[$flop getLocation]
            $latch setPlacementStatus PLACED
            incr lockups
            puts $chain_file "  lockup $name"
        }
        [$flop findITerm SI] connect $previous_net
        set output [$flop findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "scan_[$flop getName]"]
        }
        set previous_net [$output getNet]
        set previous_clock $clock
        puts $chain_file "  [$flop getName]"
    }
    drive_output [$block findBTerm "scan_out\[$port\]"] $previous_net
}
close $chain_file

# constants that fed the scan outputs
foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
        }
    }
}
global_connect
puts "scan: $chains chains of [expr {$total / $chains}] to [expr {($total + $chains - 1) / $chains}] flops, $lockups lockup latches"
