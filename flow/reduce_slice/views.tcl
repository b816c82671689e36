set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../common.tcl
source $script_dir/settings.tcl
source $script_dir/../view_sdc.tcl

# one corner a session, so that no view takes the slow corner's clock to output
set corner $::env(CORNER)
read_timing $corner [string map [list CORNER $corner] $corner_libs]
read_db $build_dir/final/reduce_slice.odb

# the functional constraints without their input drivers
set view_sdc_file [write_view_sdc $::env(SDC) $build_dir $corner]

set ::clock_tree_built 1
read_sdc $view_sdc_file
set_propagated_clock [all_clocks]
read_spef $build_dir/final/reduce_slice.spef
write_timing_model -library_name reduce_slice_$corner $build_dir/views/reduce_slice_$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/views/reduce_slice.lef
}
