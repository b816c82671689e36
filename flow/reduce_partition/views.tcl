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

# The view gives only the earliest and latest register, so the top balances its own registers
# against the mean of these, late and midway between early and late.
set late 0.0
set middle 0.0
set registers 0
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
    }
    set early_arrival [get_property $pin arrival_min_rise]
    set late_arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $early_arrival] || ![string is double -strict $late_arrival]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    set late [expr {$late + $late_arrival}]
    set middle [expr {$middle + ($early_arrival + $late_arrival) / 2}]
    incr registers
}
if {!$registers} {
    error "no register of clk"
}
set clock_file [open $build_dir/views/reduce_partition_$corner.clock w]
puts $clock_file [format "registers %d late %.2f middle %.2f" $registers [expr {$late / $registers}] \
    [expr {$middle / $registers}]]
close $clock_file

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/views/reduce_partition.lef
}
