set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../common.tcl
source $script_dir/settings.tcl

# slow and fast corners, for the final figures
read_corners [list $lib_dir/$rob_macro.lib]
read_db $build_dir/eco/reduce_partition.odb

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
write_db $build_dir/final/reduce_partition.odb
write_def $build_dir/final/reduce_partition.def
write_verilog $build_dir/final/reduce_partition.v
file copy -force $build_dir/cts/reduce_partition.chains $build_dir/final/reduce_partition.chains

# The technology LEF gives the cuts no resistance, so the platform's values go into the
# database before extraction, in ohm per cut.
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[[ord::get_db] getTech] findLayer $cut] setResistance $ohms
}

# final figures on extracted wires, after the database is written
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final/reduce_partition.spef
read_spef $build_dir/final/reduce_partition.spef

# the constraints after the wires, so that the port budgets take the mean arrival that they give
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
puts "final: extracted"
report_figures $build_dir/final
