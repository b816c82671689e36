set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../common.tcl
source $script_dir/settings.tcl

# the router reads slack at the slow corner
read_timing SS $macro_libs
read_db $build_dir/groute/reduce_partition.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

file mkdir $build_dir/route
detailed_route -output_drc $build_dir/route/drc.rpt -verbose 1

# the kit has no antenna rules, so this is expected to find nothing
check_antennas -report_file $build_dir/route/antenna.rpt

write_db $build_dir/route/reduce_partition.odb
