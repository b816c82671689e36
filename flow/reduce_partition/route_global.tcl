set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../common.tcl
source $script_dir/settings.tcl

# slow and fast corners
read_corners [list $lib_dir/$rob_macro.lib]
read_db $build_dir/cts/reduce_partition.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# The clock pin comes 48 nm wide from the floorplan, which the M5 width table does not allow
# (24 or 120 nm), so it is narrowed to the width of its track.
set block [ord::get_db_block]
set m5 [[[ord::get_db] getTech] findLayer M5]
set track_width [$m5 getWidth]
set clock_pin [$block findBTerm clk]
foreach bpin [$clock_pin getBPins] {
    foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $m5 && [$box getDX] != $track_width} {
            set center [expr {([$box xMin] + [$box xMax]) / 2}]
            set bottom [$box yMin]
            set top [$box yMax]
            odb::dbBPin_destroy $bpin
            set bpin [odb::dbBPin_create $clock_pin]
            $bpin setPlacementStatus FIRM
            odb::dbBox_create $bpin $m5 [expr {$center - $track_width / 2}] $bottom \
                [expr {$center + $track_width / 2}] $top
            puts "groute: clock pin narrowed to [expr {$track_width / double([$block getDefUnits])}] um"
            break
        }
    }
}

# The router dropped M4-M5 vias on the M5 track just inside a macro's pin edge, too close to
# the macro's M4 obstruction. A strip of M5 along the inside of each pin edge is kept free,
# so that those vias land in the channel.
set edge_strip [expr {round(0.2 * [$block getDefUnits])}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set pin_x 0
    set pins 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            set pin_box [$iterm getBBox]
            incr pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            incr pins
        }
    }
    if {$pin_x / $pins > ([$box xMin] + [$box xMax]) / 2} {
        odb::dbObstruction_create $block $m5 [expr {[$box xMax] - $edge_strip}] [$box yMin] [$box xMax] [$box yMax]
    } else {
        odb::dbObstruction_create $block $m5 [$box xMin] [$box yMin] [expr {[$box xMin] + $edge_strip}] [$box yMax]
    }
}

# clock nets on M4 and M5, where their resistance is lowest
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $layer_adjustment
file mkdir $build_dir/groute
global_route -congestion_report_file $build_dir/groute/congestion.rpt

estimate_parasitics -global_routing
puts "groute: before repair"
report_worst_slack -max
report_worst_slack -min

# repair on the routed estimate, then the changed nets are routed again
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 12
global_route -start_incremental
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
set_placement_padding -global -left 0 -right 0
global_route -end_incremental -congestion_report_file $build_dir/groute/congestion_incremental.rpt
check_placement

estimate_parasitics -global_routing
puts "groute: after repair"
report_tns
report_worst_slack -max
report_worst_slack -min
report_clock_skew
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    > $build_dir/groute/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    > $build_dir/groute/hold_paths.rpt
report_design_area

write_db $build_dir/groute/reduce_partition.odb
write_guides $build_dir/groute/reduce_partition.guide
