# Leakage recovery on the routed final database of a level. Cells whose paths have setup slack to
# spare at the slow corner, in every mode, take a lower-leakage flavour of the same footprint. No
# cell moves and no wire changes, since the flavours differ only in their threshold implant. The
# clock tree's cells and the clock gates keep their flavour. A register's clock pin differs by
# about 3% between flavours, too little to move a clock arrival by 0.1 ps.
set script_dir [file dirname [file normalize [info script]]]
source $script_dir/common.tcl
set design $::env(DESIGN)
source $script_dir/$design/settings.tcl

set source_dir $::env(SOURCE_DIR)
set stage_dir $build_dir/final
set modes {func capture bist shift}

# Setup slack that a swapped cell's paths keep at the slow corner, 30 ps at sign-off. With the
# layout's own extraction the top's long paths read up to 10 ps more slack than with sign-off's,
# so the top keeps 40 ps here.
set floor [dict get {reduce_partition 30.0 reduce_slice 40.0} $design]
# An endpoint under the floor keeps its cells, but its neighbours' swaps move it by a few
# hundredths of a ps through their pin capacitance and slews.
set tolerance 0.05
file mkdir $stage_dir

# every corner, each flavour; CORNER in a macro's file name stands for the corner
set corner_files {}
foreach corner {SS TT FF} {
    set files {}
    foreach {vt tag} $vt_tags {
        foreach group {INVBUF SIMPLE AO OA} {
            lappend files [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
        }
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach macro_lib $corner_libs {
        set file [string map [list CORNER $corner] $macro_lib]
        if {$file ni $files} {
            lappend files $file
        }
    }
    dict set corner_files $corner $files
}
set read {}
foreach corner {SS TT FF} {
    foreach file [dict get $corner_files $corner] {
        if {$file ni $read} {
            read_liberty $file
            lappend read $file
        }
    }
}
read_db $source_dir/final/$design.odb
set ::clock_tree_built 1
read_spef -name final $source_dir/final/$design.spef

# a scene for each mode at the slow and fast corners, and the typical corner for leakage
foreach mode $modes {
    set_mode $mode
    read_sdc [file dirname $::env(SDC)]/$mode.sdc
    set_propagated_clock [all_clocks]
    foreach corner {SS FF} {
        define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_files $corner] -spef final
    }
}
define_scene func_TT -mode func -liberty [dict get $corner_files TT] -spef final
set setup_scenes [get_scenes *_SS]
set hold_scenes [concat [get_scenes *_FF] [get_scenes *_SS]]

# the three flavours of a cell
proc flavour_of {master} {
    if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem tag]} {
        return [list $stem $tag]
    }
    return {}
}

# leakage of an instance at a corner, in nW
proc leakage {inst scene} {
    expr {[lindex [sta::instance_power $inst $scene] 2] * 1e9}
}

# kind: logic, hold buffer, register, clock gate, clock tree cell, other (macros, fill, taps)
set kinds {}
set masters {}
set instances {}
foreach inst [get_cells *] {
    set name [get_full_name $inst]
    dict set instances $name $inst
    set master [get_property $inst ref_name]
    dict set masters $name $master
    set flavour [flavour_of $master]
    if {![llength $flavour] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        set kind other
    } elseif {[string match ICG* $master]} {
        set kind gate
    } elseif {[get_property [get_lib_cells -of_objects $inst] is_sequential]} {
        set kind register
    } else {
        set kind logic
        foreach pin [get_pins -quiet -of_objects $inst -filter "direction==output"] {
            if {[llength [get_property $pin clocks]]} {
                set kind clock
            }
        }
        if {$kind eq "logic" && ([regexp {hold\d+$} $name] || [string match HB* $master])} {
            set kind hold
        }
    }
    dict set kinds $name $kind
}

# worst setup slack through each cell, in every mode at the slow corner
proc cell_slacks {} {
    set slacks {}
    foreach scene $::setup_scenes {
        set_scene [get_name $scene]
        foreach inst [get_cells *] {
            set name [get_full_name $inst]
            if {[dict get $::kinds $name] eq "other"} {
                continue
            }
            set slack 1e30
            foreach pin [get_pins -quiet -of_objects $inst -filter "direction==output"] {
                set value [get_property $pin slack_max]
                if {[string is double -strict $value]} {
                    set slack [expr {min($slack, $value)}]
                }
            }
            if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
                dict set slacks $name $slack
            }
        }
    }
    return $slacks
}

# leakage of each cell at a corner; one corner at a time, since a change of scene sets the
# activities again
proc cell_leakages {corner} {
    set scene [get_scenes func_$corner]
    set values {}
    dict for {name kind} $::kinds {
        if {$kind ne "other"} {
            dict set values $name [leakage [dict get $::instances $name] $scene]
        }
    }
    return $values
}

proc sum {values} {
    set total 0.0
    foreach value $values {
        set total [expr {$total + $value}]
    }
    return $total
}

proc total_leakage {corner} {
    sum [dict values [cell_leakages $corner]]
}

# endpoints under the floor, by pin, with their worst slack over the setup or hold scenes
proc low_endpoints {side scenes limit} {
    set low {}
    foreach path [find_timing_paths -path_delay $side -scenes $scenes -slack_max $limit \
            -group_path_count 1000000 -endpoint_path_count 1] {
        set pin [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $low $pin] || $slack < [dict get $low $pin]} {
            dict set low $pin $slack
        }
    }
    return $low
}

set slacks [cell_slacks]
set leakage_before [dict create TT [cell_leakages TT] SS [cell_leakages SS]]
set setup_before [low_endpoints max $setup_scenes $floor]
set worst_before {}
foreach scene $setup_scenes {
    dict set worst_before [get_name $scene] [worst_slack -max -scene $scene]
}
set hold_before [dict create]
foreach scene $hold_scenes {
    dict set hold_before [get_name $scene] [worst_slack -min -scene $scene]
}

# flavour steps: each swap goes one step towards RVT, and a step back when timing needs it
set first {}
set register_hold {}
proc swap {name tag} {
    set master [dict get $::masters $name]
    lassign [flavour_of $master] stem
    set new ${stem}$tag
    replace_cell [dict get $::instances $name] [get_lib_cells */$new]
    dict set ::masters $name $new
}

# worst slack through a cell's pins over the scenes; a register's data inputs count too, since
# its setup and hold times change with the flavour
proc timed_pins {name} {
    set inst [dict get $::instances $name]
    if {[dict get $::kinds $name] eq "register"} {
        return [get_pins -quiet -of_objects $inst -filter "direction!=internal && is_clock==0"]
    }
    get_pins -quiet -of_objects $inst -filter "direction==output"
}

proc through_slack {name side scenes} {
    set slack 1e30
    set pins [timed_pins $name]
    foreach scene $scenes {
        set_scene [get_name $scene]
        foreach pin $pins {
            set value [get_property $pin slack_$side]
            if {[string is double -strict $value]} {
                set slack [expr {min($slack, $value)}]
            }
        }
    }
    return $slack
}

# one cell at a time, the leakiest first: a step towards RVT stays where the paths through the
# cell keep the floor, first from SLVT to LVT, then from LVT to RVT; a register must also keep its
# hold slack, or 20 ps of it
set candidates {}
dict for {name kind} $kinds {
    if {$kind in {logic hold register}} {
        lassign [flavour_of [dict get $masters $name]] stem tag
        if {$tag ne "R" && [through_slack $name max $setup_scenes] >= $floor} {
            dict set first $name $tag
            lappend candidates [list $name [dict get $leakage_before TT $name]]
            if {$kind eq "register"} {
                dict set register_hold $name [through_slack $name min $hold_scenes]
            }
        }
    }
}
set candidates [lsort -real -decreasing -index 1 $candidates]
foreach {from to} {SL L L R} {
    set kept 0
    set tried 0
    foreach candidate $candidates {
        set name [lindex $candidate 0]
        if {[lindex [flavour_of [dict get $masters $name]] 1] ne $from} {
            continue
        }
        incr tried
        swap $name $to
        set keep [expr {[through_slack $name max $setup_scenes] >= $floor}]
        if {$keep && [dict exists $register_hold $name]} {
            set keep [expr {[through_slack $name min $hold_scenes] >= min([dict get $register_hold $name], 20.0)}]
        }
        if {$keep} {
            incr kept
        } else {
            swap $name $from
        }
    }
    puts "leakage: $from to $to, $kept of $tried cells"
}
# cells put in RVT whatever their slack, as a bad input that the checks below must fail
if {[info exists ::env(LEAKAGE_FORCE)]} {
    foreach name $::env(LEAKAGE_FORCE) {
        swap $name R
    }
}
puts [format "leakage: %.2f nW at TT after the swaps, from %.2f" [total_leakage TT] \
    [sum [dict values [dict get $leakage_before TT]]]]

# a failing endpoint: one under the floor that was not, or one below its slack before the swaps
proc failing {now before} {
    set failing {}
    dict for {pin slack} $now {
        if {![dict exists $before $pin] || $slack < [dict get $before $pin] - $::tolerance} {
            dict set failing $pin $slack
        }
    }
    return $failing
}

# a step back on the swapped cells of the worst path to each failing endpoint, largest stage
# delay first, until a third of their stage delays covers the shortfall; where no cell of the path
# was swapped, on the swapped cells that load its nets or drive its cells' other inputs, whose pin
# loads and slews reach the path
proc step_back {side scenes failing limit before} {
    set reverted 0
    dict for {pin slack} $failing {
        set path [worst_path $side $scenes $pin]
        set target [expr {$side eq "max" && ![dict exists $before $pin] ? $limit : [dict get $before $pin]}]
        set shortfall [expr {$target - $slack + 0.1}]
        set stages {}
        set side_loads {}
        set previous 0.0
        foreach point [get_property $path points] {
            set arrival [get_property $point arrival]
            set point_pin [get_property $point pin]
            set inst_name [get_full_name [get_cells -of_objects $point_pin]]
            if {[get_property $point_pin direction] eq "output"} {
                if {[stepped $inst_name]} {
                    lappend stages [list $inst_name [expr {$arrival - $previous}]]
                }
                set neighbours [get_pins -quiet -of_objects [get_nets -of_objects $point_pin] -filter "direction==input"]
                foreach input [get_pins -quiet -of_objects [get_cells -of_objects $point_pin] -filter "direction==input"] {
                    set net [get_nets -quiet -of_objects $input]
                    if {$net ne ""} {
                        lappend neighbours {*}[get_pins -quiet -of_objects $net -filter "direction==output"]
                    }
                }
                foreach neighbour $neighbours {
                    set neighbour_name [get_full_name [get_cells -of_objects $neighbour]]
                    if {[stepped $neighbour_name] && $neighbour_name ni $side_loads} {
                        lappend side_loads $neighbour_name
                    }
                }
            }
            set previous $arrival
        }
        if {![llength $stages]} {
            set stages [lmap name $side_loads {list $name 3.0}]
        }
        if {![llength $stages]} {
            set stages [lmap name [fanin_cells $path 4] {list $name 1.0}]
        }
        set covered 0.0
        if {[lindex $stages 0 1] == 1.0} {
            set shortfall 1e30
        }
        foreach stage [lsort -real -decreasing -index 1 $stages] {
            lassign $stage inst_name delay
            if {$covered >= $shortfall} {
                break
            }
            if {![stepped $inst_name]} {
                continue
            }
            lassign [flavour_of [dict get $::masters $inst_name]] stem tag
            swap $inst_name [expr {$tag eq "R" ? "L" : "SL"}]
            incr reverted
            set covered [expr {$covered + max(0.33 * $delay, 1.0)}]
        }
    }
    return $reverted
}

# swapped cells up to some levels before a path's cells, whose output slews reach the path through
# its cells' other inputs
proc fanin_cells {path levels} {
    set front {}
    foreach point [get_property $path points] {
        lappend front [get_cells -of_objects [get_property $point pin]]
    }
    set seen {}
    set found {}
    for {set level 0} {$level < $levels} {incr level} {
        set next {}
        foreach inst $front {
            foreach input [get_pins -quiet -of_objects $inst -filter "direction==input"] {
                set net [get_nets -quiet -of_objects $input]
                if {$net eq ""} {
                    continue
                }
                foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
                    set driver_inst [get_cells -of_objects $driver]
                    set name [get_full_name $driver_inst]
                    if {[dict exists $seen $name]} {
                        continue
                    }
                    dict set seen $name 1
                    lappend next $driver_inst
                    if {[stepped $name]} {
                        lappend found $name
                    }
                }
            }
        }
        set front $next
    }
    return $found
}

# the worst path to a pin over the scenes, each of which gives its own
proc worst_path {side scenes pin} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -scenes $scenes -to [get_pins $pin] \
            -group_path_count 100 -endpoint_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

# a swapped cell that can still step back towards its own flavour
proc stepped {name} {
    expr {[dict exists $::first $name]
        && [lindex [flavour_of [dict get $::masters $name]] 1] ne [dict get $::first $name]}
}

for {set round 1} {$round <= 200} {incr round} {
    set failing [failing [low_endpoints max $setup_scenes $floor] $setup_before]
    if {![dict size $failing]} {
        break
    }
    set reverted [step_back max $setup_scenes $failing $floor $setup_before]
    puts "leakage: round $round, [dict size $failing] endpoints under the floor, $reverted cells a step back"
    if {!$reverted} {
        dict for {pin now} $failing {
            puts [format "leakage: %s at %.3f ps, %s before" $pin $now \
                [expr {[dict exists $setup_before $pin] ? [dict get $setup_before $pin] : "not under the floor"}]]
        }
        error "endpoints under the floor with no swapped cell on their paths: [dict keys $failing]"
    }
}
if {[dict size [failing [low_endpoints max $setup_scenes $floor] $setup_before]]} {
    error "endpoints still under the floor after $round rounds"
}

foreach scene $setup_scenes {
    set name [get_name $scene]
    if {[worst_slack -max -scene $scene] < min([dict get $worst_before $name], $floor) - $tolerance} {
        error "worst setup in $name fell from [dict get $worst_before $name] to [worst_slack -max -scene $scene] ps"
    }
}
puts "leakage: setup held after $round rounds"

# hold: no scene may end worse than before
foreach scene $hold_scenes {
    set name [get_name $scene]
    set worst [worst_slack -min -scene $scene]
    if {$worst < [dict get $hold_before $name] - 0.05} {
        error "hold in $name fell from [dict get $hold_before $name] to $worst ps"
    }
}

puts "leakage: hold held"

# slew, capacitance and fanout limits at every corner
set limits [with_output_to_variable limit_report {
    report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes [get_scenes *]
}]
if {[regexp {VIOLATED} $limit_report]} {
    puts $limit_report
    error "limits broken after the swaps"
}

puts "leakage: limits held"

# the figures
set slacks_after [cell_slacks]
set leakage_after [dict create TT [cell_leakages TT] SS [cell_leakages SS]]
set counts {}
dict for {name value} [dict get $leakage_after TT] {
    set before [expr {[dict exists $first $name] ? [dict get $first $name] : [lindex [flavour_of [dict get $masters $name]] 1]}]
    dict incr counts "$before>[lindex [flavour_of [dict get $masters $name]] 1]"
}
dict for {step count} $counts {
    puts "leakage: $step $count"
}
foreach corner {TT SS} {
    puts [format "leakage: %s %.2f nW before, %.2f nW after" $corner [sum [dict values [dict get $leakage_before $corner]]] \
        [sum [dict values [dict get $leakage_after $corner]]]]
}
foreach scene $setup_scenes {
    puts [format "leakage: setup %s %.2f ps, %.2f before" [get_name $scene] [worst_slack -max -scene $scene] \
        [dict get $worst_before [get_name $scene]]]
}
foreach scene $hold_scenes {
    puts [format "leakage: hold %s %.2f ps, %.2f before" [get_name $scene] [worst_slack -min -scene $scene] \
        [dict get $hold_before [get_name $scene]]]
}

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog $stage_dir/$design.v
file copy -force $source_dir/final/$design.chains $stage_dir/$design.chains
# No wire changed, so the final layout's extracted parasitics stand. They are copied by content,
# so that the file is newer than the netlist, as the timing checks require.
set source [open $source_dir/final/$design.spef]
set target [open $stage_dir/$design.spef w]
fcopy $source $target
close $source
close $target

# The table of every cell. Its last columns estimate the floor's reach: the leakage with every cell
# that had the floor's slack in RVT, whatever its paths then read. The database is written before.
set final_masters $masters
foreach name [dict keys $first] {
    swap $name R
}
set leakage_rvt [dict create TT [cell_leakages TT] SS [cell_leakages SS]]
set table [open $stage_dir/cells.tsv w]
puts $table [join {instance kind before after slack_before_ps slack_after_ps tt_before_nw tt_after_nw tt_rvt_nw
    ss_before_nw ss_after_nw ss_rvt_nw} \t]
foreach name [lsort [dict keys [dict get $leakage_after TT]]] {
    set before [expr {[dict exists $first $name] ? [dict get $first $name] : [lindex [flavour_of [dict get $masters $name]] 1]}]
    set after [lindex [flavour_of [dict get $final_masters $name]] 1]
    set row [list $name [dict get $kinds $name] $before $after]
    foreach slack [list [dict get $slacks $name] [dict get $slacks_after $name]] {
        lappend row [format %.2f [expr {min($slack, 9999.0)}]]
    }
    foreach corner {TT SS} {
        foreach values [list $leakage_before $leakage_after $leakage_rvt] {
            lappend row [format %.4f [dict get $values $corner $name]]
        }
    }
    puts $table [join $row \t]
}
close $table
