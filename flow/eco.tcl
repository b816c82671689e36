set script_dir [file dirname [file normalize [info script]]]
source $script_dir/common.tcl
set design $::env(DESIGN)
source $script_dir/$design/settings.tcl

# slow and fast corners
read_corners $corner_libs
read_db $build_dir/route/$design.odb
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

set block [ord::get_db_block]
set rcx_rules $platform_dir/rcx_patterns.rules
file mkdir $build_dir/eco
set own_steps $script_dir/$design/eco.tcl
if {[file exists $own_steps]} {
    source $own_steps
}

# timing takes the extracted wires from a parasitics file
proc extract {file} {
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $file
    read_spef $file
}

# Extraction refuses a layout with shorts, which the router can leave at the memories' pins.
# The routed database then passes on unrepaired, so that the later stages and sign-off still run.
if {[catch {extract $build_dir/eco/routed.spef} message]} {
    puts "eco: no repair, extraction refused the routed layout: $message"
    write_db $build_dir/eco/$design.odb
    exit
}

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

# Only what fails on extracted wires is repaired. The hold target is above 0 because flat
# timing of the slice reads a few ps worse than each level alone.
set hold_target 5

# Scan shift comes first. Slew is repaired here too, because the functional case values leave
# some nets constant, such as the self-test compare enables, and the repair passes them by,
# where the sign-off limit still holds. A tenth of each limit is kept in hand for the sign-off
# extraction.
unset_case_analysis [get_ports $test_ports]
unset_case_analysis [get_pins $select_pins]
read_sdc [file dirname $::env(SDC)]/shift.sdc
set_propagated_clock [all_clocks]
puts "eco: routed, scan shift"
report_worst_slack -min
repair_design -slew_margin 10 -cap_margin 10
if {[worst_slack -min] < $hold_target} {
    repair_timing -hold -hold_margin $hold_target
}

# The functional constraints with the self-test select free time the functional and self-test
# paths together, as the partition's capture mode does; sign-off read that mode up to 18 ps
# worse than the functional mode alone.
read_sdc $::env(SDC)
unset_case_analysis [get_pins $select_pins]
set_propagated_clock [all_clocks]
puts "eco: routed"
report_tns
report_worst_slack -max
report_worst_slack -min

# cells with a net and its inverse on two inputs
set pair_steps $script_dir/$design/complement_inputs.tcl
if {[file exists $pair_steps]} {
    source $pair_steps
}

repair_design -slew_margin 10 -cap_margin 10
if {[worst_slack -max] < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin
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

puts "eco: after repair"
report_figures $build_dir/eco

unset_case_analysis [get_ports $test_ports]
read_sdc [file dirname $::env(SDC)]/shift.sdc
set_propagated_clock [all_clocks]
puts "eco: after repair, scan shift"
report_worst_slack -min

write_db $build_dir/eco/$design.odb
