set level $::env(LEVEL)
set step $::env(STEP)
set run_dir $::env(IR_LOADS_DIR)
set inputs $run_dir/inputs
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# figures of the requirement
set supply 0.70
set load_factor 1.25
set limit_pct 3.0

# the plan's share of the limit at the workload, 2.4%, for each level
set share_pct {reduce_slice 2.0 reduce_partition 0.4}
set loads {workload bist}
set macro_mw {fakeregfile_128x64 2.0 fakeregfile_64x64 2.0 fakeram_32x46 1.0}
set macro_enables {fakeregfile_128x64 {wen_in ren_in} fakeregfile_64x64 {wen_in ren_in} fakeram_32x46 {ce_in}}
set mode_sdc {workload func bist bist}
set partitions {u_partition0 u_partition1 u_partition2 u_partition3}

# a net that the simulation never drove to a level may be at most this share of the netlist
set unknown_limit 0.01

proc fail {message} {
    puts "ir-loads: FAIL $message"
    exit 1
}

proc read_figures {file} {
    if {![file exists $file]} {
        fail "no $file"
    }
    set channel [open $file]
    set figures [read $channel]
    close $channel
    return $figures
}

proc write_figures {file figures} {
    set channel [open $file.new w]
    puts $channel $figures
    close $channel
    file rename -force $file.new $file
}

# physical views
if {$level eq "reduce_partition"} {
    set memories {fakeregfile_128x64}
} else {
    set memories {fakeregfile_128x64 fakeregfile_64x64 fakeram_32x46}
}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach memory $memories {
    read_lef $platform_dir/lef/$memory.lef
}
if {$level eq "reduce_slice"} {
    read_lef $inputs/reduce_partition.lef
}

# timing views at the typical corner, for the power step only
# The drop solver adds the power that the timer gives each instance with a timing view to the power
# set for it (a partition with every set power at zero still dropped 1.9 mV), so the drop step
# takes its units from the view of a memory that neither level uses.
if {$step eq "power"} {
    foreach vt {RVT LVT SLVT} {
        foreach group {INVBUF SIMPLE AO OA} {
            read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib.gz]] 0]
        }
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
    }
    foreach memory $memories {
        read_liberty $lib_dir/$memory.lib
    }
    if {$level eq "reduce_slice"} {
        read_liberty $inputs/reduce_partition_TT.lib
    }
} else {
    read_liberty $lib_dir/fakeram_64x20.lib
}

proc read_draw {file} {
    if {![file exists $file]} {
        fail "no $file"
    }
    set channel [open $file]
    set points {}
    while {[gets $channel line] >= 0} {
        if {[llength $line] != 4 || ![string is double [lindex $line 3]]} {
            fail "line not understood in $file: $line"
        }
        lappend points $line
    }
    close $channel
    if {$points eq {}} {
        fail "no draw points in $file"
    }
    return $points
}

# Loads that stand for a partition's draw on its supply pins, one master a net, read before the
# layout, since the timer keeps no cell of a master made later.
if {$level eq "reduce_slice" && $step eq "drop"} {
    set load_lef $run_dir/drop/$level/loads.lef
    file mkdir [file dirname $load_lef]
    set channel [open $load_lef w]
    puts $channel "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
    foreach net {VDD VSS} {
        set draw_points($net) [read_draw $run_dir/drop/reduce_partition/$net.draw]
        set layers [lsort -unique [lmap point $draw_points($net) {lindex $point 0}]]
        if {[llength $layers] != 1} {
            fail "draw points of $net on layers $layers"
        }
        puts $channel "MACRO ir_load_$net\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 0.024 BY 0.024 ;"
        puts $channel "  PIN $net\n    DIRECTION INOUT ;\n    USE [expr {$net eq "VDD" ? "POWER" : "GROUND"}] ;"
        puts $channel "    PORT\n      LAYER $layers ;\n        RECT 0 0 0.024 0.024 ;\n    END\n  END $net"
        puts $channel "END ir_load_$net"
        set draw_layer($net) $layers
    }
    puts $channel "END LIBRARY"
    close $channel
    read_lef $load_lef
}
read_def $inputs/$level.def
set block [ord::get_db_block]

# activity of one load: every pin of a net takes the net's transitions and time high from the
# simulation window, so nothing is propagated or assumed
proc apply_activity {file} {
    global unknown_limit
    set time_unit_ns [expr {[sta::time_ui_sta 1.0] / 1e-9}]
    set channel [open $file]
    if {[gets $channel line] < 0 || [lindex $line 0] ne "window_ns"} {
        fail "$file has no window"
    }
    set nets 0
    set unknown 0
    while {[gets $channel line] >= 0} {
        if {[llength $line] != 3} {
            fail "line not understood in $file: $line"
        }
        lassign $line name density duty
        set net [get_nets -quiet $name]
        if {$net eq ""} {
            fail "net $name of $file is not in the layout"
        }
        if {$density eq "x"} {
            incr unknown
            set density 0
            set duty 0.5
        }
        set pins [get_pins -quiet -of_objects $net]
        if {$pins ne ""} {
            set_power_activity -pins $pins -density [expr {$density * $time_unit_ns}] -duty $duty
        }
        incr nets
    }
    close $channel
    set layout_nets 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            incr layout_nets
        }
    }
    if {$nets < $layout_nets} {
        fail "$file gives $nets nets of the layout's $layout_nets"
    }
    if {$unknown > $unknown_limit * $nets} {
        fail "$unknown of $nets nets never known in $file"
    }
    return [list $nets $unknown]
}

# power of the layout at the annotated activity: the logic from the timer, the memories at the
# requirement's figures when the window enables them
proc load_power {} {
    global macro_mw macro_enables block
    lassign [lrange [sta::design_power [sta::cmd_scene]] 4 end] \
        - - - sequential_w - - - combinational_w - - - clock_w
    set logic_w [expr {$sequential_w + $combinational_w + $clock_w}]
    set macro_w 0.0
    set active {}
    set idle {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $macro_mw $master]} {
            continue
        }
        set name [$inst getName]
        set enabled 0
        foreach pin_name [dict get $macro_enables $master] {
            set pin [get_pins $name/$pin_name]
            lassign [get_property $pin activity] density duty origin
            if {$origin ne "user"} {
                fail "$name/$pin_name has no activity from the simulation"
            }
            if {$duty > 0} {
                set enabled 1
            }
        }
        if {$enabled} {
            set macro_w [expr {$macro_w + [dict get $macro_mw $master] * 1e-3}]
            lappend active $name
        } else {
            lappend idle $name
        }
    }
    return [dict create logic_w $logic_w sequential_w $sequential_w combinational_w $combinational_w \
        clock_w $clock_w macro_w $macro_w active $active idle $idle]
}

# each instance's power in the load, memories at the requirement's figures and partitions left to the top
proc write_instance_power {file power} {
    global block macro_mw
    set scene [sta::cmd_scene]
    set channel [open $file.new w]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[dict exists $macro_mw $master]} {
            set watts [expr {$name in [dict get $power active] ? [dict get $macro_mw $master] * 1e-3 : 0.0}]
        } elseif {$master eq "reduce_partition"} {
            set watts 0.0
        } else {
            set watts [lindex [sta::instance_power [sta::find_instance $name] $scene] 3]
        }
        puts $channel [list $name $watts]
    }
    close $channel
    file rename -force $file.new $file
}

# the load's constraints give clocks, drivers and port loads
proc read_mode {load} {
    global mode_sdc level inputs
    read_sdc constraints/$level/[dict get $mode_sdc $load].sdc
    set_propagated_clock [all_clocks]
    read_spef $inputs/$level.spef
}

# power of each load
if {$step eq "power"} {
    set load $::env(LOAD)
    read_mode $load
    if {$level eq "reduce_partition"} {
        set scopes $partitions
    } else {
        set scopes {reduce_slice}
    }
    set figures {}
    foreach scope $scopes {
        lassign [apply_activity $run_dir/activity/$load/$scope.activity] nets unknown
        set power [load_power]
        dict set power nets $nets
        dict set power unknown $unknown
        dict set figures $scope $power
        write_instance_power $run_dir/power/$level.$load.$scope.instances $power
        puts [format "ir-loads: %s %s %s logic %.2f mW, %d of %d memories active %.2f mW, %d nets, %d never known" \
            $level $load $scope [expr {1e3 * [dict get $power logic_w]}] [llength [dict get $power active]] \
            [expr {[llength [dict get $power active]] + [llength [dict get $power idle]]}] \
            [expr {1e3 * [dict get $power macro_w]}] $nets $unknown]
    }
    write_figures $run_dir/power/$level.$load.txt $figures
    exit 0
}

# the worse load of this level
proc total_w {power} {
    expr {[dict get $power logic_w] + [dict get $power macro_w]}
}

set load_w {}
foreach load $loads {
    set partition_figures [read_figures $run_dir/power/reduce_partition.$load.txt]
    if {$level eq "reduce_partition"} {
        set highest 0.0
        dict for {scope power} $partition_figures {
            if {[total_w $power] > $highest} {
                set highest [total_w $power]
                set highest_scope $scope
            }
        }
        dict set load_w $load $highest
        dict set load_scope $load $highest_scope
    } else {
        set power [dict get [read_figures $run_dir/power/reduce_slice.$load.txt] reduce_slice]
        set total [total_w $power]
        foreach partition $partitions {
            set total [expr {$total + [total_w [dict get $partition_figures $partition]]}]
        }
        dict set load_w $load $total
        dict set load_scope $load reduce_slice
    }
}
set worse [lindex $loads 0]
foreach load $loads {
    if {[dict get $load_w $load] > [dict get $load_w $worse]} {
        set worse $load
    }
}
set scope [dict get $load_scope $worse]
set compared [lmap load $loads {format "%s %.2f mW" $load [expr {1e3 * [dict get $load_w $load]}]}]
puts [format "ir-loads: %s worse load %s (%s), %.2f mW against %s" $level $worse $scope \
    [expr {1e3 * [dict get $load_w $worse]}] [join $compared ", "]]

# every instance at the load factor times its power in the worse load
# A scale other than 1 serves only to show that the check fails.
set load_scale $::env(IR_LOADS_SCALE)
if {$load_scale != 1} {
    puts "ir-loads: load scaled by $load_scale"
}
set partition_power [read_figures $run_dir/power/reduce_partition.$worse.txt]
set instance_file $run_dir/power/$level.$worse.$scope.instances
if {![file exists $instance_file]} {
    fail "no $instance_file"
}
set channel [open $instance_file]
set instance_w [dict create {*}[read $channel]]
close $channel
set load_sum 0.0
set partition_w {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq "reduce_partition"} {
        set watts [total_w [dict get $partition_power $name]]
        dict set partition_w $name [expr {$load_factor * $load_scale * $watts}]
        set watts 0.0
    } elseif {[dict exists $instance_w $name]} {
        set watts [dict get $instance_w $name]
    } else {
        fail "no power of $name in $instance_file"
    }
    set watts [expr {$load_factor * $load_scale * $watts}]
    set load_sum [expr {$load_sum + $watts}]
    set_pdnsim_inst_power -inst $name -power $watts
}
if {[dict size $instance_w] != [llength [$block getInsts]]} {
    fail "$instance_file gives [dict size $instance_w] instances of the layout's [llength [$block getInsts]]"
}

# The solver puts a block's whole current into one node that it ties to each pin shape at the
# height of the block's terminal (write_pg_spice shows it), which at the top crowds each
# partition's current into one row of its supply straps. Each partition's power goes instead
# to small loads on its straps, at the points and in the shares that the partition's own
# solution draws from them.
if {$level eq "reduce_slice"} {
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    foreach net {VDD VSS} {
        set points $draw_points($net)
        set master [[ord::get_db] findMaster ir_load_$net]
        set half [expr {[$master getWidth] / 2}]
        set total_a 0.0
        foreach point $points {
            set total_a [expr {$total_a + [lindex $point 3]}]
        }
        set partition_figures [read_figures $run_dir/drop/reduce_partition/drops.txt]
        if {![dict exists $partition_figures draw_a $net] || ![dict exists $partition_figures draw_points $net]} {
            fail "no $net draw in the partition's figures"
        }
        set solved_a [dict get $partition_figures draw_a $net]
        set solved_points [dict get $partition_figures draw_points $net]
        if {[llength $points] != $solved_points || abs($total_a - $solved_a) > 1e-6 * $solved_a} {
            fail [format "draw points of %s give %.3f mA at %d points, the partition's solution %.3f mA at %d" \
                $net [expr {1e3 * $total_a}] [llength $points] [expr {1e3 * $solved_a}] $solved_points]
        }
        set supply_net [$block findNet $net]
        foreach partition $partitions {
            set inst [$block findInst $partition]
            if {[$inst getOrient] ne "R0"} {
                fail "$partition is placed [$inst getOrient], and its draw points are taken unturned"
            }
            lassign [$inst getOrigin] origin_x origin_y
            set index 0
            foreach point $points {
                lassign $point - x y amps
                set load [odb::dbInst_create $block $master ir_load_${partition}_${net}_$index]
                $load setOrigin [expr {$origin_x + round($x * $dbu) - $half}] [expr {$origin_y + round($y * $dbu) - $half}]
                $load setPlacementStatus FIRM
                [$load findITerm $net] connect $supply_net
                set_pdnsim_inst_power -inst [$load getName] \
                    -power [expr {[dict get $partition_w $partition] * $amps / $total_a}]
                incr index
            }
        }
        puts [format "ir-loads: each partition's %s load on %d points of its %s straps, %.2f mA drawn in its own solution" \
            $net [llength $points] $draw_layer($net) [expr {1e3 * $total_a}]]
    }
    dict for {partition watts} $partition_w {
        set load_sum [expr {$load_sum + $watts}]
    }
}
puts [format "ir-loads: %s load on the grid %.2f mW" $level [expr {1e3 * $load_sum}]]

# wire and via resistance of the platform, and 0.4 ohm a square for M8 and M9, which the kit leaves out
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 1.0e-2 -capacitance 1.0e-1
set_layer_rc -layer M9 -resistance 1.0e-2 -capacitance 1.0e-1

# feeds: a partition over its M5 supply pins, the top at the bump feed points of its sign-off
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set drop_dir $run_dir/drop/$level
file mkdir $drop_dir
file delete $drop_dir/verdict.txt
set source_args {}
if {$level eq "reduce_slice"} {
    set settings [open $::env(IR_LOADS_SETTINGS)]
    set text [read $settings]
    close $settings
    # each point is a small source on the strap under a pad
    set source_size 0.1
    foreach net {VDD VSS} {
        set start [string first "\nsources.$net = \[" $text]
        set end [string first "\n\]" $text $start]
        if {$start < 0 || $end < 0} {
            fail "no sources.$net in $::env(IR_LOADS_SETTINGS)"
        }
        set section [string range $text $start $end]
        set points [regexp -all -inline {\["(\w+)", *([-0-9.]+), *([-0-9.]+)\]} $section]
        set sources [open $drop_dir/$net.sources w]
        set count 0
        foreach {- layer x y} $points {
            if {$layer ne "M9"} {
                fail "feed point of $net on $layer, not on the top strap layer M9"
            }
            puts $sources [format "%.3f,%.3f,%.2f,%.2f" $x $y $source_size [expr {$net eq "VDD" ? $supply : 0.0}]]
            incr count
        }
        close $sources
        if {$count == 0} {
            fail "no feed points of $net in $::env(IR_LOADS_SETTINGS)"
        }
        puts "ir-loads: $net fed at $count points"
    }
}

# The current that the partition draws at each point of its supply pins is the sum over the wire
# pieces that leave the pins' layer there, from the solver's list of wire currents.
proc write_draw {net drop_dir expected_a} {
    set block [ord::get_db_block]
    set layers {}
    foreach bpin [[$block findBTerm $net] getBPins] {
        foreach box [$bpin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    set layers [lsort -unique $layers]
    if {[llength $layers] != 1} {
        fail "$net pins on layers $layers"
    }
    set file $drop_dir/$net.currents.csv
    if {![file exists $file]} {
        fail "the solver wrote no currents of $net"
    }
    set channel [open $file]
    gets $channel
    array set draw {}
    while {[gets $channel line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 6]]} {
            fail "line not understood in $file: $line"
        }
        lassign $fields layer0 x0 y0 layer1 x1 y1 amps
        if {($layer0 eq $layers) == ($layer1 eq $layers)} {
            continue
        }
        set point [expr {$layer0 eq $layers ? "$x0 $y0" : "$x1 $y1"}]
        if {![info exists draw($point)]} {
            set draw($point) 0.0
        }
        set draw($point) [expr {$draw($point) + $amps}]
    }
    close $channel
    set total_a 0.0
    set channel [open $drop_dir/$net.draw.new w]
    foreach point [lsort [array names draw]] {
        set amps $draw($point)
        puts $channel [list $layers {*}$point $amps]
        set total_a [expr {$total_a + $amps}]
    }
    close $channel
    if {abs($total_a - $expected_a) > 0.005 * $expected_a} {
        fail [format "%s draw points give %.3f mA of the partition's %.3f mA" $net [expr {1e3 * $total_a}] \
            [expr {1e3 * $expected_a}]]
    }
    file rename -force $drop_dir/$net.draw.new $drop_dir/$net.draw
    puts [format "ir-loads: reduce_partition %s draws %.2f mA at %d points of its %s pins" $net \
        [expr {1e3 * $total_a}] [array size draw] $layers]
    return [list $total_a [array size draw]]
}

set drops {}
foreach net {VDD VSS} {
    if {$level eq "reduce_slice"} {
        set source_args [list -vsrc $drop_dir/$net.sources]
    }
    file delete $drop_dir/$net.voltage.csv
    set current_args {}
    if {$level eq "reduce_partition"} {
        set current_args [list -enable_em -em_outfile $drop_dir/$net.currents.csv]
        file delete $drop_dir/$net.currents.csv
    }
    analyze_power_grid -net $net {*}$source_args {*}$current_args -voltage_file $drop_dir/$net.voltage.csv \
        -error_file $drop_dir/$net.errors.rpt
    if {![file exists $drop_dir/$net.voltage.csv]} {
        fail "the solver wrote no voltages of $net"
    }

    # drop maps of the listed layers, with the cells and the other layers hidden
    if {[info exists ::env(IR_LOADS_MAP_LAYERS)]} {
        foreach layer $::env(IR_LOADS_MAP_LAYERS) {
            gui::set_heatmap IRDrop Net $net
            gui::set_heatmap IRDrop Layer $layer
            gui::set_heatmap IRDrop rebuild
            set options [list -display_option [list {Heat Maps/IR Drop} true]]
            foreach control [concat {Nets/Power Nets/Ground Misc/Instances/Names Rows/asap7sc7p5t Tracks/Pref} \
                    [lmap shown {M1 M2 M3 M4 M5 M6 M7 M8 M9} {list Layers/$shown}]] {
                lappend options -display_option [list $control false]
            }
            save_image -width 1200 {*}$options $drop_dir/${net}_$layer.png
            if {![file exists $drop_dir/${net}_$layer.png]} {
                fail "no drop map of $net on $layer"
            }
        }
    }
    set voltages [open $drop_dir/$net.voltage.csv]
    gets $voltages
    set worst 0.0
    set worst_at {}
    set own_worst 0.0
    set own_worst_at {}
    set points 0
    set partition_drop {}
    set partition_drop_at {}
    while {[gets $voltages line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] != 6} {
            fail "line not understood in $drop_dir/$net.voltage.csv: $line"
        }
        lassign $fields inst terminal layer x y voltage
        set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
        if {$drop > $worst} {
            set worst $drop
            set worst_at [list $inst $x $y]
        }
        # a partition's loads stand for its pins
        regexp "^ir_load_(\\w+)_${net}_\\d+\$" $inst - inst
        if {$inst in $partitions} {
            if {![dict exists $partition_drop $inst] || $drop > [dict get $partition_drop $inst]} {
                dict set partition_drop $inst $drop
                dict set partition_drop_at $inst [list $x $y]
            }
        } elseif {$drop > $own_worst} {
            set own_worst $drop
            set own_worst_at $inst
        }
        incr points
    }
    close $voltages
    if {$points == 0} {
        fail "no voltages of $net in $drop_dir/$net.voltage.csv"
    }
    if {$level eq "reduce_slice"} {
        dict for {partition at} $partition_drop_at {
            puts [format "ir-loads: reduce_slice %s worst drop at %s's pins %.2f mV at %s" $net $partition \
                [expr {1e3 * [dict get $partition_drop $partition]}] $at]
        }
    }
    dict set drops $net [dict create worst $worst at $worst_at partitions $partition_drop]
    if {$level eq "reduce_partition"} {
        lassign [write_draw $net $drop_dir [expr {$load_sum / $supply}]] amps count
        dict set draw_a $net $amps
        dict set draw_count $net $count
    }
    puts [format "ir-loads: %s %s worst drop %.2f mV (%.2f%%) at %s" $level $net [expr {1e3 * $worst}] \
        [expr {100 * $worst / $supply}] $worst_at]
    if {$level eq "reduce_slice"} {
        puts [format "ir-loads: %s %s worst drop of its own cells and memories %.2f mV at %s" $level $net \
            [expr {1e3 * $own_worst}] $own_worst_at]
    }
}
set figures [dict create load $worse scope $scope load_w [dict get $load_w $worse] drops $drops]
if {$level eq "reduce_partition"} {
    dict set figures draw_a $draw_a
    dict set figures draw_points $draw_count
}
write_figures $drop_dir/drops.txt $figures
if {$level eq "reduce_partition"} {
    exit 0
}

# loads of both levels
set limit [expr {$limit_pct / 100.0 * $supply}]
puts "ir-loads: level      load      logic mW  memories mW  active  total mW"
foreach load $loads {
    set partition_figures [read_figures $run_dir/power/reduce_partition.$load.txt]
    set highest [lindex [lsort -real -decreasing -index 1 [lmap partition $partitions {
        list $partition [total_w [dict get $partition_figures $partition]]}]] 0 0]
    set rows [list partition [dict get $partition_figures $highest] \
        top [dict get [read_figures $run_dir/power/reduce_slice.$load.txt] reduce_slice]]
    foreach {row power} $rows {
        puts [format "ir-loads: %-10s %-9s %8.2f %12.2f %7d %9.2f" $row $load [expr {1e3 * [dict get $power logic_w]}] \
            [expr {1e3 * [dict get $power macro_w]}] [llength [dict get $power active]] [expr {1e3 * [total_w $power]}]]
    }
    puts [format "ir-loads: %-10s %-9s %41.2f" slice $load [expr {1e3 * [dict get $load_w $load]}]]
}

# the partition's own drop added to the top's at each partition's terminal, against the limit per rail
set partition_drops [read_figures $run_dir/drop/reduce_partition/drops.txt]
puts [format "ir-loads: partition worse load %s (%s), top worse load %s" [dict get $partition_drops load] \
    [dict get $partition_drops scope] $worse]
set failed 0
set judged {}
foreach net {VDD VSS} {
    set own [dict get $partition_drops drops $net worst]
    set top [dict get $drops $net]
    set worst_sum [dict get $top worst]
    set worst_at "top at [lindex [dict get $top at] 0]"
    foreach partition $partitions {
        if {![dict exists $top partitions $partition]} {
            fail "no $net voltage at $partition in the top's solution"
        }
        set at_partition [dict get $top partitions $partition]
        set sum [expr {$at_partition + $own}]
        puts [format "ir-loads: %s %s top %.2f mV + partition %.2f mV = %.2f mV" $net $partition \
            [expr {1e3 * $at_partition}] [expr {1e3 * $own}] [expr {1e3 * $sum}]]
        if {$sum > $worst_sum} {
            set worst_sum $sum
            set worst_at "$partition"
        }
    }
    set verdict [expr {$worst_sum > $limit ? "FAIL" : "PASS"}]
    puts [format "ir-loads: %s %s worst drop %.2f mV (%.2f%%) at %s, limit %.2f mV (%.1f%% of %.2f V)" $verdict $net \
        [expr {1e3 * $worst_sum}] [expr {100 * $worst_sum / $supply}] $worst_at [expr {1e3 * $limit}] $limit_pct $supply]
    lappend judged [format "sum slice %s %.3f %.3f %s" $net [expr {1e3 * $worst_sum}] [expr {1e3 * $limit}] $verdict]
    if {$verdict eq "FAIL"} {
        set failed 1
    }
}

# each level's own drop against its share, scaled to the load factor
foreach {share_level drop_figures} [list reduce_slice $drops reduce_partition [dict get $partition_drops drops]] {
    set share [expr {[dict get $share_pct $share_level] / 100.0 * $supply * $load_factor}]
    foreach net {VDD VSS} {
        set own [dict get $drop_figures $net worst]
        set verdict [expr {$own > $share ? "FAIL" : "PASS"}]
        puts [format "ir-loads: %s share %s %s drop %.2f mV, share %.2f mV (%.1f%% at %.2f times the load)" $verdict \
            $share_level $net [expr {1e3 * $own}] [expr {1e3 * $share}] [dict get $share_pct $share_level] $load_factor]
        lappend judged [format "share %s %s %.3f %.3f %s" $share_level $net [expr {1e3 * $own}] [expr {1e3 * $share}] $verdict]
        if {$verdict eq "FAIL"} {
            set failed 1
        }
    }
}
write_figures $drop_dir/verdict.txt [join $judged \n]
exit $failed
