set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../common.tcl
source $script_dir/settings.tcl
source $script_dir/../view_sdc.tcl

# one corner a session, so that no view takes the slow corner's clock to output
set corner $::env(CORNER)
read_timing $corner $macro_libs
read_db $build_dir/$::env(VIEW_STAGE)/reduce_partition.odb

# the functional constraints without their input drivers
set view_sdc_file [write_view_sdc $::env(SDC) $build_dir $corner]

# the final layout brings its tree and extracted wires, an earlier one estimates them
set final [expr {$::env(VIEW_STAGE) eq "final"}]
set ::clock_tree_built $final
read_sdc $view_sdc_file
if {$final} {
    set_propagated_clock [all_clocks]
    read_spef $build_dir/final/reduce_partition.spef
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
}
write_timing_model -library_name reduce_partition_$corner $build_dir/views/reduce_partition_$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/views/reduce_partition.lef
}
