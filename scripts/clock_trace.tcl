source [file join [file dirname [info script]] flat_session.tcl]

set trace_file [file join $report_dir clock_trace.txt]
set out [open $trace_file w]
proc say {text} {
    puts $::out $text
    puts $text
}

# latency of the rising edge, midway between early and late, as the port budgets count it
proc latency {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {"clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]
            || ![string is double -strict $early] || ![string is double -strict $late]} {
        fail "trace: no clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}
set register_pins {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend register_pins $pin
    }
}
if {![llength $register_pins]} {
    fail "trace: no register of clk"
}
set times [lmap pin $register_pins {latency $pin}]
set slice_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
lassign [at_mean_arrival clk] - - - reference
set reference_name [get_full_name $reference]

# where each clock pin hangs: a partition, a bank gate (indices taken out) or the trunk tap above it
proc clock_group {pin} {
    set name [get_full_name $pin]
    if {[regexp {^(u_partition\d)/} $name -> partition]} {
        return $partition
    }
    set net [get_nets -quiet -of_objects $pin]
    for {set step 0} {$step < 64 && $net ne ""} {incr step} {
        set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
        if {$driver eq ""} {
            return "clock port"
        }
        set cell [get_cells -of_objects $driver]
        set cell_name [get_full_name $cell]
        if {[string match ICG* [get_property $cell ref_name]]} {
            return "gate [regsub -all {\[\d+\]} $cell_name {}]"
        }
        if {[regexp {^clock_trunk_(\w+)$} $cell_name -> tap]} {
            return "tap $tap"
        }
        set net [get_nets -quiet -of_objects [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]]
    }
    return "unknown"
}

# register groups
set groups {}
foreach pin $register_pins {
    dict lappend groups [clock_group $pin] $pin
}

# memory clock pins, by the Liberty clock pins of the memories
set memory_pins {}
foreach cell [get_cells -hierarchical *] {
    if {![regexp {^fake} [get_property $cell ref_name]]} {
        continue
    }
    foreach port [get_lib_pins [get_property $cell ref_name]/*] {
        if {[get_property $port is_clock]} {
            lappend memory_pins [get_pins [get_full_name $cell]/[get_name $port]]
        }
    }
}
if {![llength $memory_pins]} {
    fail "trace: no memory clock pin"
}
proc statistics {label pins} {
    set times [lmap pin $pins {latency $pin}]
    set count [llength $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
    set spread 0.0
    foreach time $times {
        set spread [expr {$spread + ($time - $mean) ** 2}]
    }
    set spread [expr {sqrt($spread / $count)}]
    set nearest ""
    set gap Inf
    foreach pin $pins time $times {
        if {abs($time - $mean) < $gap} {
            set gap [expr {abs($time - $mean)}]
            set nearest [get_full_name $pin]
        }
    }
    say [format "%-62s %6d %8.1f %8.1f %8.1f %6.1f %8.1f  %s" $label $count $mean \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $spread [expr {$mean - $::slice_mean}] $nearest]
    list $count $mean
}

say "clock arrival of clk, $mode $corner, in ps, midway between early and late"
say [format "%-62s %6s %8s %8s %8s %6s %8s  %s" group count mean min max sigma "- slice" "nearest to the group's mean"]
set top_pins {}
set partition_pins {}
foreach group [lsort [dict keys $groups]] {
    set pins [dict get $groups $group]
    statistics $group $pins
    if {[string match u_partition* $group]} {
        lappend partition_pins {*}$pins
    } else {
        lappend top_pins {*}$pins
    }
}
statistics "top's own registers" $top_pins
statistics "partitions' registers" $partition_pins
statistics "memory clock pins" $memory_pins
statistics "slice registers" [concat $top_pins $partition_pins]
say [format "reference pin of the port budgets: %s at %.1f ps, %.1f ps from the slice's mean of %.1f ps" \
    $reference_name [latency $reference] [expr {[latency $reference] - $slice_mean}] $slice_mean]

# reference pins of the hand-off constraints at this corner
if {[info exists ::env(HANDOFF_SDC_DIR)]} {
    set files [lsort [glob -nocomplain $::env(HANDOFF_SDC_DIR)/reduce_slice_*_$corner.sdc]]
    if {![llength $files]} {
        fail "trace: no hand-off constraints of $corner in $::env(HANDOFF_SDC_DIR)"
    }
    foreach file $files {
        set handle [open $file]
        set names {}
        foreach {- name} [regexp -all -inline {get_clocks \{clk\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} [read $handle]] {
            dict set names $name 1
        }
        close $handle
        if {![dict size $names]} {
            fail "trace: no reference pin of clk in $file"
        }
        foreach name [dict keys $names] {
            set time [latency [get_pins [string map {[ \\[ ] \\]} $name]]]
            say [format "reference pin of %s: %s at %.1f ps, %.1f ps from the slice's mean" \
                [file tail $file] $name $time [expr {$time - $slice_mean}]]
        }
    }
}

# port paths: the worst of each group, with the hold buffers on it
set port_groups {
    rsp0_tag {rsp0_tag*} rsp0_member {rsp0_member*} rsp0_data {rsp0_data*} rsp0_valid {rsp0_valid}
    rsp1_tag {rsp1_tag*} rsp1_member {rsp1_member*} rsp1_data {rsp1_data*} rsp1_valid {rsp1_valid}
    rrq_credit {rrq0_credit rrq1_credit} req {req_valid req_data*} res_credit {res_credit}
    rsp_credit {rsp0_credit rsp1_credit}
    rrq {rrq0_valid rrq0_tag* rrq0_member* rrq0_destination* rrq0_address* rrq1_valid rrq1_tag* rrq1_member* rrq1_destination* rrq1_address*} req_credit {req_credit} res {res_valid res_data* res_info*}
}
# hold buffers in series at a port, followed through single loads or drivers
proc hold_buffers {port} {
    set count 0
    set net [get_nets -quiet -of_objects $port]
    set input [expr {[get_property $port direction] eq "input"}]
    while {$net ne ""} {
        set pins [get_pins -quiet -of_objects $net -filter [expr {$input ? "direction == input" : "direction == output"}]]
        if {[llength $pins] != 1} {
            break
        }
        set cell [get_cells -of_objects [lindex $pins 0]]
        if {![string match hold* [get_full_name $cell]]} {
            break
        }
        incr count
        set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter [expr {$input ? "direction == output" : "direction == input"}]]]
    }
    return $count
}
say ""
say "port paths of $mode $corner: worst setup and hold slack, and hold buffers in series at each port"
say [format "%-12s %6s %10s %10s %12s %12s" group ports setup hold "hold buffers" "most on one"]
foreach {group patterns} $port_groups {
    set ports [get_ports -quiet $patterns]
    set ports [lmap port $ports {if {[get_property $port direction] eq "inout"} continue else {set port}}]
    if {![llength $ports]} {
        fail "trace: no port of $group"
    }
    set direction [get_property [lindex $ports 0] direction]
    set setup Inf
    set hold Inf
    set buffers 0
    set most 0
    foreach port $ports {
        set side [expr {$direction eq "input" ? "-from" : "-to"}]
        set path [lindex [find_timing_paths $side $port -path_delay max] 0]
        set early [lindex [find_timing_paths $side $port -path_delay min] 0]
        if {$path eq "" || $early eq ""} {
            fail "trace: no timed path at [get_full_name $port]"
        }
        set setup [expr {min($setup, [get_property $path slack])}]
        set hold [expr {min($hold, [get_property $early slack])}]
        set count [hold_buffers $port]
        incr buffers $count
        set most [expr {max($most, $count)}]
    }
    say [format "%-12s %6d %10.1f %10.1f %12d %12d" $group [llength $ports] $setup $hold $buffers $most]
}

# the worst input and output port paths in full
set inputs [get_ports {rsp* req_valid req_data* res_credit rrq0_credit rrq1_credit}]
set outputs [get_ports {rsp0_credit rsp1_credit rrq0_valid rrq0_tag* rrq0_member* rrq0_destination* rrq0_address*
    rrq1_valid rrq1_tag* rrq1_member* rrq1_destination* rrq1_address* req_credit res_valid res_data* res_info*}]
foreach {label side ports} [list input -from $inputs output -to $outputs] {
    foreach delay {max min} {
        report_checks $side $ports -path_delay $delay -format full_clock_expanded -fields {slew cap} \
            > [file join $report_dir ${label}_$delay.rpt]
    }
}
close $out
puts "clock trace $mode $corner: done"
