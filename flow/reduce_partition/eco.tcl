set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../common.tcl
source $script_dir/settings.tcl

# slow and fast corners
read_corners [list $lib_dir/$rob_macro.lib]
read_db $build_dir/route/reduce_partition.odb
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

set block [ord::get_db_block]
set rcx_rules $platform_dir/rcx_patterns.rules
file mkdir $build_dir/eco

# The technology LEF gives the cuts no resistance, so the platform's values go into the
# database before extraction, in ohm per cut.
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[[ord::get_db] getTech] findLayer $cut] setResistance $ohms
}

# timing takes the extracted wires from a parasitics file
proc extract {file} {
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $file
    read_spef $file
}
extract $build_dir/eco/routed.spef

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

# Only what fails on extracted wires is repaired. The hold target is above 0 because flat
# timing of the slice reads a few ps worse than the partition alone.
set hold_target 5

# Scan shift comes first, with scan_en and the self-test select free. Slew is repaired here
# too, because the functional case values leave nets such as the self-test compare enables
# constant, and the repair passes them by, where the sign-off limit still holds. A tenth of
# each limit is kept in hand for the sign-off extraction.
read_sdc [file dirname $::env(SDC)]/shift.sdc
set_propagated_clock [all_clocks]
puts "eco: routed, scan shift"
report_worst_slack -min
repair_design -slew_margin 10 -cap_margin 10
if {[worst_slack -min] < $hold_target} {
    repair_timing -hold -hold_margin $hold_target
}

# The capture constraints hold scan_en at 0 and leave the self-test select free, so they
# time the functional and self-test paths together; sign-off read capture up to 18 ps worse
# than the functional mode alone.
read_sdc [file dirname $::env(SDC)]/capture.sdc
set_propagated_clock [all_clocks]
puts "eco: routed, capture"
report_tns
report_worst_slack -max
report_worst_slack -min
repair_design -slew_margin 10 -cap_margin 10
if {[worst_slack -max] < 5} {
    repair_timing -setup -setup_margin 5
}
if {[worst_slack -min] < $hold_target} {
    repair_timing -hold -hold_margin $hold_target
}

# cells that were there stay where they are, new and resized ones are legalized around them
set kept {}
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend kept $inst
        }
    } else {
        lappend changed $inst
    }
}
puts "eco: [llength $changed] cells new or resized"
if {[llength $changed]} {
    detailed_placement
}
foreach inst $kept {
    $inst setPlacementStatus PLACED
}

# wires of every net at a new, resized or moved cell are routed again
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq
            [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $build_dir/eco/congestion.rpt
if {[dict size $touched]} {
    detailed_route -output_drc $build_dir/eco/drc.rpt -verbose 1
    check_antennas -report_file $build_dir/eco/antenna.rpt
    extract $build_dir/eco/repaired.spef
}

puts "eco: after repair, capture"
report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    > $build_dir/eco/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    > $build_dir/eco/hold_paths.rpt
report_design_area

# the capture case value comes off before the shift constraints are read again
unset_case_analysis [get_ports scan_en]
read_sdc [file dirname $::env(SDC)]/shift.sdc
set_propagated_clock [all_clocks]
puts "eco: after repair, scan shift"
report_worst_slack -min

write_db $build_dir/eco/reduce_partition.odb
