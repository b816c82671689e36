set script_dir [file dirname [file normalize [info script]]]
source $script_dir/common.tcl
set design $::env(DESIGN)
source $script_dir/$design/settings.tcl

# slow and fast corners
read_corners $corner_libs
read_db $build_dir/cts/$design.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use

set block [ord::get_db_block]
set own_steps $script_dir/$design/route_global.tcl
if {[file exists $own_steps]} {
    source $own_steps
}

# signals up to the level's top layer, clock nets from M4, where their resistance is lowest
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $layer_adjustment
file mkdir $build_dir/groute
global_route -congestion_report_file $build_dir/groute/congestion.rpt

estimate_parasitics -global_routing
puts "groute: before repair"
report_worst_slack -max
report_worst_slack -min

# repair on the routed estimate, with the self-test select as after the tree, then the changed
# nets are routed again
if {$free_select} {
    unset_case_analysis [get_pins $select_pins]
}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 12
if {$free_select} {
    set_case_analysis 1 [get_pins $select_pins]
}
global_route -start_incremental
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
set_placement_padding -global -left 0 -right 0
global_route -end_incremental -congestion_report_file $build_dir/groute/congestion_incremental.rpt
check_placement

estimate_parasitics -global_routing
puts "groute: after repair"
report_figures $build_dir/groute

write_db $build_dir/groute/$design.odb
write_guides $build_dir/groute/$design.guide
