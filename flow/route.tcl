set script_dir [file dirname [file normalize [info script]]]
source $script_dir/common.tcl
set design $::env(DESIGN)
source $script_dir/$design/settings.tcl

# the router reads slack at the slow corner
read_timing SS $macro_libs
read_db $build_dir/groute/$design.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

file mkdir $build_dir/route
detailed_route -output_drc $build_dir/route/drc.rpt -verbose 1

# The router can leave a spacing violation at a pin beside a macro's obstruction. The nets
# that it names are routed again from scratch, with another seed, up to three times.
set block [ord::get_db_block]
for {set round 1} {$round <= 3} {incr round} {
    set report [open $build_dir/route/drc.rpt]
    set nets [lsort -unique [regexp -all -inline {net:\S+} [read $report]]]
    close $report
    if {![llength $nets]} {
        break
    }
    foreach name $nets {
        set net [$block findNet [string range $name 4 end]]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "route: round $round, [llength $nets] nets routed again"
    detailed_route -output_drc $build_dir/route/drc.rpt -verbose 1 -or_seed $round
}

# the kit has no antenna rules, so this is expected to find nothing
check_antennas -report_file $build_dir/route/antenna.rpt

write_db $build_dir/route/$design.odb
