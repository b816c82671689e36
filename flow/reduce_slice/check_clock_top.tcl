set corner $::env(CORNER)
set def_file $::env(DEF)
set stage [file tail [file dirname $def_file]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set partition_lib $::env(PARTITION_VIEWS)/reduce_partition_$corner.lib

# limits in ps
set latency_limit 595
set skew_limit 60
set port_limit 30
set mean_limit 5

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set memories {fakeregfile_128x64 fakeregfile_64x64 fakeram_32x46}
foreach memory $memories {
    read_lef $platform_dir/lef/$memory.lef
}
read_lef $::env(PARTITION_VIEWS)/reduce_partition.lef
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach memory $memories {
    read_liberty $lib_dir/$memory.lib
}
read_liberty $partition_lib
read_def $def_file

set ::clock_tree_built 1
read_sdc constraints/reduce_slice/func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    if {[info exists ::env(ESTIMATE_HOOK)] && $::env(ESTIMATE_HOOK) ne ""} {
        source $::env(ESTIMATE_HOOK)
    }
    estimate_parasitics -placement
}

# The partition's registers sit behind its own tree. Its view gives the earliest and the latest
# of them as clock tree paths from its clock pin, early and late derates included, as tables
# over the slew at the pin.
proc view_table {text type} {
    if {![regexp "timing_type : $type;\\s*cell_rise\\((\\w+)\\) \{\\s*values\\(\"(\[^\"\]+)\"" $text -> template values]} {
        puts "FAIL: no $type in the partition's view"
        exit 1
    }
    list $template [split $values ,]
}
set view [open $partition_lib]
set view_text [read $view]
close $view
lassign [view_table $view_text min_clock_tree_path] template earliest_table
lassign [view_table $view_text max_clock_tree_path] template latest_table
regexp "lu_table_template\\($template\\) \{\[^\}\]*index_1\\(\"(\[^\"\]+)\"\\)" $view_text -> slews
set slews [split $slews ,]
proc lookup {table slew} {
    global slews
    for {set index 1} {$index < [llength $slews] - 1 && $slew > [lindex $slews $index]} {incr index} {}
    set x0 [lindex $slews [expr {$index - 1}]]
    set x1 [lindex $slews $index]
    set y0 [lindex $table [expr {$index - 1}]]
    set y1 [lindex $table $index]
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

# arrival of the rising edge at a pin: early, late and their middle
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    # a pin off the tree still has a data arrival, so the clock is asked for by name
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {"clk" ni $clocks || ![string is double -strict $early] || ![string is double -strict $late]} {
        puts "FAIL: no clock arrival at [get_full_name $pin]"
        exit 1
    }
    list $early $late [expr {($early + $late) / 2}]
}

# clock pins of the memories and partitions, by their Liberty clock pins whatever drives them
set block_cells {}
set memory_pins {}
set partition_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    dict set block_cells [$inst getName] 1
    foreach port [get_lib_pins $master/*] {
        if {![get_property $port is_clock]} {
            continue
        }
        set iterm [$inst findITerm [get_name $port]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            puts "FAIL: clock pin [$inst getName]/[get_name $port] is not connected"
            exit 1
        }
        set pin [get_pins [$inst getName]/[get_name $port]]
        if {$master in $memories} {
            lappend memory_pins $pin
        } else {
            lappend partition_pins $pin
        }
    }
}

# the rising-edge registers of clk, those behind clock gates included
set registers {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {![dict exists $block_cells [get_full_name [get_cells -of_objects $pin]]]} {
        dict set registers [get_full_name $pin] [arrival $pin]
    }
}
if {![dict size $registers] || ![llength $memory_pins] || [llength $partition_pins] != 4} {
    puts "FAIL: [dict size $registers] registers, [llength $memory_pins] memory clock pins, [llength $partition_pins] partition clock pins"
    exit 1
}

# A register that no clock reaches would drop out of the set above unseen, for example behind
# a gate that the timer does not pass, so it fails the check.
set clocked {}
foreach pin [all_registers -clock [get_clocks {clk tck}] -edge_triggered -clock_pins] {
    dict set clocked [get_full_name $pin] 1
}
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {![dict exists $clocked $name] && ![dict exists $block_cells [get_full_name [get_cells -of_objects $pin]]]} {
        lappend unclocked $name
    }
}
if {[llength $unclocked]} {
    puts "FAIL: [llength $unclocked] register clock pins without a clock, [lindex $unclocked 0] the first"
    exit 1
}

set memory_arrivals {}
foreach pin $memory_pins {
    dict set memory_arrivals [get_full_name $pin] [arrival $pin]
}

# earliest and latest middle, and the latest late arrival, each with its pin
proc extremes {group} {
    set earliest {Inf {}}
    set latest {-Inf {}}
    set insertion {-Inf {}}
    dict for {name times} $group {
        lassign $times early late middle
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
set middles [lmap times [dict values $registers] {lindex $times 2}]
set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]

# the partition's registers by the mean of their arrivals on its own final layout
set clock_file $::env(PARTITION_VIEWS)/reduce_partition_$corner.clock
if {[catch {open $clock_file} clock_in]
        || ![regexp {^registers (\d+) late [0-9.]+ middle ([0-9.]+)} [read $clock_in] -> partition_registers partition_middle]} {
    puts "FAIL: no mean register arrival in $clock_file"
    exit 1
}
lassign [extremes $registers] earliest - latest - insertion insertion_name
puts [format "clock reduce_slice %s %s: %d registers of clk, arrival %.1f to %.1f ps, mean %.1f ps, insertion %.1f ps at %s" \
    $stage $corner [dict size $registers] $earliest $latest $mean $insertion $insertion_name]
lassign [extremes $memory_arrivals] earliest - latest - insertion insertion_name
puts [format "clock reduce_slice %s %s: %d memory clock pins, arrival %.1f to %.1f ps, insertion %.1f ps at %s" \
    $stage $corner [dict size $memory_arrivals] $earliest $latest $insertion $insertion_name]
set sinks [dict merge $registers $memory_arrivals]

# a partition's registers lie between its earliest and latest tree paths, each taken at the middle
# of the 5% derates that the view carries
foreach pin $partition_pins {
    lassign [arrival $pin] early late middle
    set slew [get_property $pin slew_max_rise]
    set earliest [expr {$middle + [lookup $earliest_table $slew] / 0.95}]
    set latest [expr {$middle + [lookup $latest_table $slew] / 1.05}]
    set name [get_full_name $pin]
    dict set sinks "$name (earliest register)" [list {} [expr {$late + [lookup $earliest_table $slew]}] $earliest]
    dict set sinks "$name (latest register)" [list {} [expr {$late + [lookup $latest_table $slew]}] $latest]
    puts [format "clock reduce_slice %s %s: %s at %.1f ps, its registers %.1f to %.1f ps, mean %.1f ps" $stage $corner \
        $name $middle $earliest $latest [expr {$middle + $partition_middle}]]
    lappend partition_means [expr {$middle + $partition_middle}]
}
set top_mean $mean
set partition_count [expr {$partition_registers * [llength $partition_means]}]
set mean [expr {($top_mean * [dict size $registers] + $partition_registers * [tcl::mathop::+ {*}$partition_means]) \
    / ([dict size $registers] + $partition_count)}]
puts [format "clock reduce_slice %s %s: slice mean %.1f ps over %d registers, the top's own %.1f ps" $stage $corner \
    $mean [expr {[dict size $registers] + $partition_count}] $top_mean]

lassign [extremes $sinks] earliest earliest_name latest latest_name insertion insertion_name
set skew [expr {$latest - $earliest}]

# registers on port paths: fed by a data input or feeding an output
set data_inputs [delete_from_list [all_inputs] [get_ports {clk tck scan_en}]]
set port_pins {}
foreach path [find_timing_paths -from $data_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend port_pins [$path pin]
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 20] {
    lappend port_pins [get_property $path startpoint]
}
set port_cells {}
foreach pin $port_pins {
    if {![catch {get_full_name [get_cells -of_objects $pin]} cell]} {
        dict set port_cells $cell 1
    }
}
set worst_port 0.0
set worst_name ""
set port_count 0
dict for {name times} $registers {
    if {[dict exists $port_cells [string range $name 0 [expr {[string last / $name] - 1}]]]} {
        incr port_count
        set gap [expr {abs([lindex $times 2] - $mean)}]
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
puts "clock reduce_slice $stage $corner: $port_count port registers"

set failures 0
proc judge {label value limit} {
    set verdict [expr {$value <= $limit ? "pass" : "FAIL"}]
    puts [format "%s: %s %.1f ps, limit %.1f ps" $verdict $label $value $limit]
    if {$verdict eq "FAIL"} {
        incr ::failures
    }
}
judge "$corner insertion delay to every register and memory, the partitions' included ($insertion_name)" \
    $insertion $latency_limit
judge "$corner skew over registers, memories and the partitions' registers, from $earliest_name to $latest_name" \
    $skew $skew_limit
judge "$corner port register furthest from the slice's mean ($worst_name)" $worst_port $port_limit
judge "$corner mean of the top's own registers from the slice's mean" [expr {abs($top_mean - $mean)}] $mean_limit
exit [expr {$failures > 0}]
