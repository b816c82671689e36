set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../common.tcl
source $script_dir/settings.tcl

# slow and fast corners
read_corners $corner_libs
read_db $build_dir/eco/reduce_slice.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# fill every free site, in each flavour, since a gap takes fill of its neighbours' implant
set fill_cells {}
foreach {vt tag} $vt_tags {
    foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${name}_ASAP7_75t_$tag
    }
}
filler_placement $fill_cells
global_connect
check_placement

file mkdir $build_dir/final
write_db $build_dir/final/reduce_slice.odb
write_def $build_dir/final/reduce_slice.def
write_verilog $build_dir/final/reduce_slice.v
file copy -force $build_dir/cts/reduce_slice.chains $build_dir/final/reduce_slice.chains

# final figures on extracted wires, after the database is written
if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
    puts "final: no figures, extraction refused the layout: $message"
    exit
}
write_spef $build_dir/final/reduce_slice.spef
read_spef $build_dir/final/reduce_slice.spef
puts "final: extracted"
report_figures $build_dir/final
