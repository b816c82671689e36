set script_dir [file dirname [file normalize [info script]]]
source $script_dir/common.tcl

# the design's load: memories at the specification's figures, logic from the timer at an assumed activity
set level $::env(LEVEL)
set level_dir [file dirname $build_dir]/$level
set supply 0.70
set load_factor 1.25
set logic_activity 0.2
set macro_mw {fakeregfile_128x64 2.0 fakeregfile_64x64 2.0 fakeram_32x46 1.0}
set share_pct [dict get {reduce_partition 0.4 reduce_slice 2.0} $level]

set macro_libs {}
foreach macro [dict keys $macro_mw] {
    lappend macro_libs $lib_dir/$macro.lib
}
if {$level eq "reduce_slice"} {
    lappend macro_libs $partition_dir/views/reduce_partition_TT.lib
}
read_timing TT $macro_libs
read_db $level_dir/floorplan/$level.odb
read_sdc [file join constraints $level func.sdc]
source $platform_dir/setRC.tcl

# the kit gives M8 and M9 no resistance; 0.4 ohm a square at their 40 nm width
set_layer_rc -layer M8 -resistance 1.0e-2 -capacitance 1.0e-1
set_layer_rc -layer M9 -resistance 1.0e-2 -capacitance 1.0e-1

set block [ord::get_db_block]
set_power_activity -global -activity $logic_activity
set groups [sta::design_power [sta::cmd_scene]]
set logic_w [expr {[lindex $groups 7] + [lindex $groups 11] + [lindex $groups 15]}]
set macro_w 0.0
set partition_w 0.0
set taps {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_mw $master]} {
        set macro_w [expr {$macro_w + [dict get $macro_mw $master] * 1e-3}]
    } elseif {$master eq "reduce_partition"} {
        set partition_file $partition_dir/ir/load_w.txt
        set load [open $partition_file]
        set partition_w [expr {$partition_w + [string trim [read $load]]}]
        close $load
    } elseif {$master eq $tap_master} {
        lappend taps $inst
    }
}
set total_w [expr {$logic_w + $macro_w + $partition_w}]
puts [format "ir: %s load: logic %.1f mW, memories %.1f mW, partitions %.1f mW, total %.1f mW" \
    $level [expr {1e3 * $logic_w}] [expr {1e3 * $macro_w}] [expr {1e3 * $partition_w}] [expr {1e3 * $total_w}]]
file mkdir $level_dir/ir
set load [open $level_dir/ir/load_w.txt w]
puts $load $total_w
close $load

# every cell is still unplaced, so the logic's share is spread over the taps, which stand evenly in every row
set tap_w [expr {$load_factor * $logic_w / [llength $taps]}]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_mw $master]} {
        set power [expr {$load_factor * [dict get $macro_mw $master] * 1e-3}]
    } elseif {$master eq "reduce_partition"} {
        set power [expr {$load_factor * $partition_w / 4}]
    } elseif {$master eq $tap_master} {
        set power $tap_w
    } else {
        set power 0.0
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $power
}

# supplies: a partition is fed over its M5 pins, the top from bumps of the two rails alternating on a grid,
# each modelled across its pad
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set source_args {}
if {$level eq "reduce_slice"} {
    source $script_dir/reduce_slice/settings.tcl
    set die [$block getDieArea]
    set die_width [expr {[$die dx] / double([$block getDefUnits])}]
    set die_height [expr {[$die dy] / double([$block getDefUnits])}]
    set columns [expr {int($die_width / $bump_pitch) + 1}]
    set rows [expr {int($die_height / $bump_pitch) + 1}]
    set first_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
    set first_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
    foreach net {VDD VSS} {
        set sources [open $level_dir/ir/$net.bumps w]
        set parity [expr {$net eq "VDD" ? 0 : 1}]
        set voltage [expr {$net eq "VDD" ? $supply : 0.0}]
        for {set row 0} {$row < $rows} {incr row} {
            for {set column 0} {$column < $columns} {incr column} {
                if {($row + $column) % 2 == $parity} {
                    set x [expr {$first_x + $column * $bump_pitch}]
                    set y [expr {$first_y + $row * $bump_pitch}]
                    puts $sources [format "%.3f,%.3f,%.1f,%.2f" $x $y $bump_size $voltage]
                }
            }
        }
        close $sources
    }
}

set worst_pct 0.0
foreach net {VDD VSS} {
    if {$level eq "reduce_slice"} {
        set source_args [list -vsrc $level_dir/ir/$net.bumps]
    }
    analyze_power_grid -net $net {*}$source_args -voltage_file $level_dir/ir/$net.voltage.csv \
        -error_file $level_dir/ir/$net.errors.rpt
    set worst 0.0
    set points 0
    set voltages [open $level_dir/ir/$net.voltage.csv]
    gets $voltages
    while {[gets $voltages line] >= 0} {
        set voltage [lindex [split $line ,] end]
        set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
        if {$drop > $worst} {
            set worst $drop
        }
        incr points
    }
    close $voltages
    if {$points == 0} {
        error "no voltages of $net in $level_dir/ir/$net.voltage.csv"
    }
    set pct [expr {100 * $worst / $supply}]
    puts [format "ir: %s %s worst static drop %.2f mV, %.2f%% of %.2f V, share %.1f%%" \
        $level $net [expr {1e3 * $worst}] $pct $supply $share_pct]
    if {$pct > $worst_pct} {
        set worst_pct $pct
    }
}
if {$worst_pct > $share_pct} {
    puts "ir: $level over its share"
    exit 1
}
