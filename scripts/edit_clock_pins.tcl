set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set memories {fakeregfile_128x64 fakeregfile_64x64 fakeram_32x46}
foreach memory $memories {
    read_lef $platform_dir/lef/$memory.lef
    read_liberty $lib_dir/$memory.lib
}
if {[info exists ::env(PARTITION_LEF)]} {
    read_lef $::env(PARTITION_LEF)
}
read_def $::env(DEF)
set db [ord::get_db]
set block [ord::get_db_block]

# the pins to edit, by default the first clock pin of the first memory by name
if {[info exists ::env(PINS)]} {
    # split on blanks alone, since register names hold escaped brackets
    set pins [regexp -all -inline {\S+} $::env(PINS)]
} else {
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $memories} {
            lappend names [$inst getName]
        }
    }
    set first [$block findInst [lindex [lsort $names] 0]]
    set master [[$first getMaster] getName]
    set clock_ports [lmap port [get_lib_pins $master/*] {
        if {![get_property $port is_clock]} continue
        get_name $port
    }]
    set pins [list [$first getName]/[lindex [lsort $clock_ports] 0]]
}
if {![llength $pins]} {
    puts "FAIL: no pins to delay"
    exit 1
}
set iterms {}
foreach pin $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        puts "FAIL: no connected pin $pin"
        exit 1
    }
    lappend iterms $iterm
}
set feed [[lindex $iterms 0] getNet]
foreach iterm $iterms {
    $iterm disconnect
}

# a named net, such as a held input's, can stand in for the tree
if {[info exists ::env(FEED)]} {
    set feed [$block findNet $::env(FEED)]
    if {$feed eq "NULL"} {
        puts "FAIL: no net $::env(FEED)"
        exit 1
    }
}

# the chain, placed on the first pin, from the feed to the pins
set cells {}
if {[info exists ::env(CELLS)]} {
    set cells $::env(CELLS)
}
set location [[lindex $iterms 0] getAvgXY]
set index 0
foreach name $cells {
    set master [$db findMaster $name]
    set cell [odb::dbInst_create $block $master delayed_clock_cell_$index]
    set net [odb::dbNet_create $block delayed_clock_$index]
    if {[$master findMTerm GCLK] ne "NULL"} {
        [$cell findITerm CLK] connect $feed
        [$cell findITerm GCLK] connect $net
    } else {
        [$cell findITerm A] connect $feed
        [$cell findITerm Y] connect $net
    }
    $cell setLocation [lindex $location 1] [lindex $location 2]
    $cell setPlacementStatus PLACED
    set feed $net
    incr index
}
foreach iterm $iterms {
    $iterm connect $feed
}
puts "edited clock pins: [join $pins]"
write_def $::env(OUT)
