set design $::env(DESIGN)
set corner $::env(CORNER)
set def_file $::env(DEF)
set stage [file tail [file dirname $def_file]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# limits in ps: the slice's insertion delay is 595, of which the partition keeps 300 and
# the top's trunk to the far partition's pin takes the rest
set latency_limit [dict get {reduce_partition 300 reduce_slice 595} $design]
set skew_limit [dict get {reduce_partition 80 reduce_slice 100} $design]
set port_limit 35

# clock pin slew, judged at the typical corner as sign-off does
set slew_limit 60

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set macros {fakeregfile_128x64 fakeregfile_64x64 fakeram_32x46}
foreach macro $macros {
    read_lef $platform_dir/lef/$macro.lef
}
if {[info exists ::env(PARTITION_LEF)]} {
    read_lef $::env(PARTITION_LEF)
}
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}
if {[info exists ::env(PARTITION_LIB)]} {
    read_liberty $::env(PARTITION_LIB)
}
read_def $def_file

set ::clock_tree_built 1
read_sdc constraints/$design/func.sdc
set_propagated_clock [all_clocks]

# routed layouts are extracted, placed ones estimated as the tree builder saw them
if {[info exists ::env(ROUTED)]} {
    # the kit's via resistances, which its technology LEF leaves out, in ohm per cut
    foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
        [[[ord::get_db] getTech] findLayer $cut] setResistance $ohms
    }
    set spef [file rootname $def_file].$corner.spef
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
} else {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# clock pins of the memories, by their Liberty clock pins whatever drives them, and of the
# edge-triggered registers, gated ones included
set macro_cells {}
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    dict set macro_cells [$inst getName] 1
    if {$master ni $macros} {
        continue
    }
    foreach port [get_lib_pins $master/*] {
        if {![get_property $port is_clock]} {
            continue
        }
        set iterm [$inst findITerm [get_name $port]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            puts "FAIL: memory clock pin [$inst getName]/[get_name $port] is not connected"
            exit 1
        }
        lappend macro_pins [get_pins [$inst getName]/[get_name $port]]
    }
}
if {[llength $macro_pins] == 0} {
    puts "FAIL: no memory clock pins found"
    exit 1
}
set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![dict exists $macro_cells [get_full_name [get_cells -of_objects $pin]]]} {
        lappend register_pins $pin
    }
}
if {[llength $register_pins] == 0} {
    puts "FAIL: no register clock pins found"
    exit 1
}

# arrival of the rising edge at the pin itself, through any gate ahead of it: midway between
# early and late, and the late one for insertion
proc arrivals {pins} {
    set found {}
    foreach pin $pins {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        # a pin off the tree still has a data arrival, so the clock is asked for by name
        set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
        if {"clk" ni $clocks || ![string is double -strict $early] || ![string is double -strict $late]} {
            puts "FAIL: no clock arrival at [get_full_name $pin]"
            exit 1
        }
        dict set found [get_full_name $pin] [list [expr {($early + $late) / 2}] $late]
    }
    return $found
}
set registers [arrivals $register_pins]
set memories [arrivals $macro_pins]
set all [dict merge $registers $memories]

set slews [lmap pin [concat $register_pins $macro_pins] {get_property $pin slew_max}]
set worst_slew [tcl::mathfunc::max {*}$slews]

# earliest and latest middle, and the latest late arrival, each with its pin
proc extremes {group} {
    set earliest {Inf {}}
    set latest {-Inf {}}
    set insertion {-Inf {}}
    dict for {name times} $group {
        lassign $times middle late
        if {$middle < [lindex $earliest 0]} {
            set earliest [list $middle $name]
        }
        if {$middle > [lindex $latest 0]} {
            set latest [list $middle $name]
        }
        if {$late > [lindex $insertion 0]} {
            set insertion [list $late $name]
        }
    }
    concat $earliest $latest $insertion
}
lassign [extremes $registers] register_earliest - register_latest - register_insertion register_insertion_name
lassign [extremes $memories] memory_earliest - memory_latest - memory_insertion memory_insertion_name
lassign [extremes $all] earliest earliest_name latest latest_name insertion insertion_name
set register_middles [lmap times [dict values $registers] {lindex $times 0}]
set mean [expr {[tcl::mathop::+ {*}$register_middles] / [llength $register_middles]}]
set skew [expr {$latest - $earliest}]
set register_skew [expr {$register_latest - $register_earliest}]

# registers on port paths: fed by a data input or feeding an output
set data_inputs [delete_from_list [all_inputs] [get_ports {clk scan_en}]]
set port_pins {}
foreach path [find_timing_paths -from $data_inputs -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1] {
    lappend port_pins [$path pin]
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
        -endpoint_path_count 20] {
    lappend port_pins [get_property $path startpoint]
}
set port_cells {}
foreach pin $port_pins {
    # a port at either end has no cell
    if {[catch {get_full_name [get_cells -of_objects $pin]} cell]} {
        continue
    }
    dict set port_cells $cell 1
}
set worst_port 0.0
set worst_name ""
set port_count 0
dict for {name times} $registers {
    set cell [string range $name 0 [expr {[string last / $name] - 1}]]
    if {[dict exists $port_cells $cell]} {
        incr port_count
        set gap [expr {abs([lindex $times 0] - $mean)}]
        if {$gap > $worst_port} {
            set worst_port $gap
            set worst_name $name
        }
    }
}
if {$port_count == 0} {
    puts "FAIL: no port register found"
    exit 1
}

puts [format "clock %s %s %s: %d registers, %d memory clock pins, %d port registers" $design $stage $corner \
    [dict size $registers] [dict size $memories] $port_count]
puts [format "clock %s %s %s: registers arrive %.1f to %.1f ps, mean %.1f ps, insertion %.1f ps at %s" \
    $design $stage $corner $register_earliest $register_latest $mean $register_insertion $register_insertion_name]
puts [format "clock %s %s %s: memory clock pins arrive %.1f to %.1f ps, insertion %.1f ps at %s" \
    $design $stage $corner $memory_earliest $memory_latest $memory_insertion $memory_insertion_name]

set failures 0
proc judge {label value limit} {
    set verdict [expr {$value <= $limit ? "pass" : "FAIL"}]
    puts [format "%s: %s %.1f ps, limit %.1f ps" $verdict $label $value $limit]
    if {$verdict eq "FAIL"} {
        incr ::failures
    }
}
if {$corner eq "TT"} {
    judge "$corner clock pin slew" $worst_slew $slew_limit
} else {
    puts [format "clock %s %s %s: clock pin slew up to %.1f ps" $design $stage $corner $worst_slew]
}
judge "$corner insertion delay ($insertion_name)" $insertion $latency_limit
judge "$corner skew from $earliest_name to $latest_name (registers alone [format %.1f $register_skew] ps)" \
    $skew $skew_limit
judge "$corner port register furthest from the mean ($worst_name)" $worst_port $port_limit
exit [expr {$failures > 0}]
