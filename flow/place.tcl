set script_dir [file dirname [file normalize [info script]]]
source $script_dir/common.tcl
set design $::env(DESIGN)
source $script_dir/$design/settings.tcl

read_timing SS $macro_libs
read_db $build_dir/scan/$design.odb
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer

# one tie cell for each constant pin, beside its load
set tie_ports {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match TIE* [$master getName]]} {
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL"} {
                dict set tie_ports [$master getName]/[$mterm getName] 1
            }
        }
    }
}
foreach tie_port [dict keys $tie_ports] {
    repair_tie_fanout -separation $tie_separation $tie_port
}

# first placement, timing driven, then chains in placement order and a second pass
global_placement -timing_driven {*}$place_options -density $place_density \
    -pad_left $cell_padding -pad_right $cell_padding
source $script_dir/scan_stitch.tcl
global_placement -incremental -timing_driven -density $place_density \
    -pad_left $cell_padding -pad_right $cell_padding

# electrical repair and legal rows
estimate_parasitics -placement
repair_design
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement

# placed timing at the slow corner, ideal clock
estimate_parasitics -placement
file mkdir $build_dir/place
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    > $build_dir/place/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 > $build_dir/place/hold_paths.rpt
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area

# worst setup path into each unit, the unit being up to two levels of the endpoint's hierarchy,
# for every endpoint within a tenth of the period
set period [get_property [get_clocks clk] period]
set units {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max [expr {0.1 * $period}]] {
    set endpoint [get_full_name [$path pin]]
    set owner [string range $endpoint 0 [expr {[string last / $endpoint] - 1}]]
    set levels [split $owner .]
    if {[llength $levels] > 1} {
        set levels [lrange $levels 0 end-1]
    }
    set unit [expr {$owner eq "" ? "ports" : [join [lrange $levels 0 1] .]}]
    set slack [expr {[$path slack] * 1e12}]
    if {![dict exists $units $unit] || $slack < [lindex [dict get $units $unit] 0]} {
        dict set units $unit [list $slack $endpoint [get_full_name [$path startpoint]]]
    }
}
set unit_report [open $build_dir/place/unit_slack.rpt w]
puts $unit_report [format "%-40s %9s  %s" unit "slack ps" "endpoint <- startpoint"]
foreach {unit entry} [lsort -stride 2 -index {1 0} -real $units] {
    lassign $entry slack endpoint startpoint
    puts $unit_report [format "%-40s %9.1f  %s <- %s" $unit $slack $endpoint $startpoint]
}
close $unit_report

write_db $build_dir/place/$design.odb
write_verilog $build_dir/place/$design.v
write_def $build_dir/place/$design.def

source $script_dir/congestion.tcl
