# A cell that reads a net and its inverse on two inputs, and each of its signals on two pins or
# more, is rebuilt as NAND-NAND logic of its distinct signals when its output has less setup
# slack than pair_slack_margin. The flat check's timer prices such inputs as switching together
# and added up to 29 ps at an OA332 there, which sign-off does not add. Mux cells, with fewer
# pins than twice their signals, are left as they are, because two NAND levels are slower than
# them. Every product of the cover is a prime implicant, which never holds a signal and its
# inverse, so no new cell has the pair again.

proc liberty_function {master pin} {
    set function [get_property [lindex [get_lib_pins */$master/$pin] 0] function]
    regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $function {$value(\1)} function
    string map {* && + || ^ ^} $function
}

proc inverter_input {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {[regexp {^INVx} [[$inst getMaster] getName]]} {
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal]} {
                        return [$input getNet]
                    }
                }
            }
        }
    }
    return NULL
}

# the signal and polarity of each input pin, or an empty list without a pair
proc pair_literals {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set names [lmap net [dict values $nets] {$net getName}]
    set literals {}
    set paired 0
    dict for {pin net} $nets {
        # follow inverters back while their inputs are pins of the cell too
        set positive 1
        for {set step 0} {$step < 4} {incr step} {
            set source [inverter_input $net]
            if {$source eq "NULL" || [$source getName] ni $names} {
                break
            }
            set net $source
            set positive [expr {!$positive}]
            set paired 1
        }
        dict set literals $pin [list [$net getName] $positive]
    }
    if {$paired} {
        return $literals
    }
    return {}
}

# a cube is a list of 0, 1 or - per signal
proc cube_covers {cube row} {
    foreach bit $cube value $row {
        if {$bit ne "-" && $bit != $value} {
            return 0
        }
    }
    return 1
}

proc prime_cover {width onset} {
    set rows {}
    for {set index 0} {$index < (1 << $width)} {incr index} {
        lappend rows [lmap bit [lrange [split [format %0${width}b $index] ""] 0 end] {set bit}]
    }
    set implicants {}
    for {set code 0} {$code < int(pow(3, $width))} {incr code} {
        set cube {}
        set rest $code
        for {set bit 0} {$bit < $width} {incr bit} {
            lappend cube [lindex {0 1 -} [expr {$rest % 3}]]
            set rest [expr {$rest / 3}]
        }
        set inside 1
        set covered {}
        foreach row $rows {
            if {[cube_covers $cube $row]} {
                if {[join $row ""] ni $onset} {
                    set inside 0
                    break
                }
                lappend covered [join $row ""]
            }
        }
        if {$inside && [llength $covered]} {
            lappend implicants [list $cube $covered]
        }
    }
    set primes {}
    foreach implicant $implicants {
        set prime 1
        foreach other $implicants {
            if {$other ne $implicant && [llength [lindex $other 1]] > [llength [lindex $implicant 1]]
                    && [cube_covers [lindex $other 0] [string map {- 0} [lindex $implicant 0]]]
                    && [cube_covers [lindex $other 0] [string map {- 1} [lindex $implicant 0]]]} {
                set prime 0
                break
            }
        }
        if {$prime} {
            lappend primes $implicant
        }
    }
    # the smallest cover of up to three primes, none if it takes more
    set count [llength $primes]
    foreach size {1 2 3} {
        set choices [list {}]
        for {set step 0} {$step < $size} {incr step} {
            set longer {}
            foreach choice $choices {
                set first [expr {[llength $choice] ? [lindex $choice end] + 1 : 0}]
                for {set index $first} {$index < $count} {incr index} {
                    lappend longer [concat $choice $index]
                }
            }
            set choices $longer
        }
        foreach choice $choices {
            set covered {}
            foreach index $choice {
                lappend covered {*}[lindex $primes $index 1]
            }
            if {[llength [lsort -unique $covered]] == [llength $onset]} {
                return [lmap index $choice {lindex $primes $index 0}]
            }
        }
    }
    return {}
}

proc new_net {block prefix} {
    set index 0
    while {[$block findNet ${prefix}_$index] ne "NULL"} {
        incr index
    }
    odb::dbNet_create $block ${prefix}_$index
}

proc new_cell {block master_name prefix location connections} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no cell $master_name"
    }
    set index 0
    while {[$block findInst ${prefix}_$index] ne "NULL"} {
        incr index
    }
    set inst [odb::dbInst_create $block $master ${prefix}_$index]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    dict for {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    return $inst
}

set pair_slack_margin 50
set pair_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst isDoNotTouch]} {
        continue
    }
    set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"} {
        continue
    }
    if {[regexp {^(INV|BUF|HB|TIE|DFF|SDF|ASYNC|DHL|DLL|ICG)} [$master getName]]} {
        continue
    }
    set literals [pair_literals $inst]
    set signals [lsort -unique [lmap {pin literal} $literals {lindex $literal 0}]]
    if {![llength $literals] || [dict size $literals] < 2 * [llength $signals]} {
        continue
    }
    set output [[lindex $outputs 0] getMTerm]
    set pin [get_pins -quiet [$inst getName]/[$output getName]]
    set slack [expr {$pin eq "" ? "" : [get_property $pin slack_max]}]
    if {$slack eq ""} {
        error "eco: no slack at [$inst getName]"
    }
    if {$slack < $pair_slack_margin} {
        lappend pair_cells [list $inst [$output getName] $literals $slack]
    }
}
puts "eco: [llength $pair_cells] cells with a net and its inverse, two pins or more a signal, below $pair_slack_margin ps of setup slack"

set rebuilt 0
set kept_pairs {}
foreach entry $pair_cells {
    lassign $entry inst output_pin literals slack
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> flavour
    set signals [lsort -unique [lmap {pin literal} $literals {lindex $literal 0}]]
    set width [llength $signals]
    if {$width > 4} {
        lappend kept_pairs "$name $master_name ($width signals)"
        continue
    }
    set function [liberty_function $master_name $output_pin]

    # truth table of the cell over its distinct signals
    set onset {}
    for {set index 0} {$index < (1 << $width)} {incr index} {
        set row [split [format %0${width}b $index] ""]
        dict for {pin literal} $literals {
            lassign $literal signal positive
            set bit [lindex $row [lsearch -exact $signals $signal]]
            set value($pin) [expr {$positive ? $bit : !$bit}]
        }
        if {[expr $function]} {
            lappend onset [join $row ""]
        }
    }
    set cover [prime_cover $width $onset]
    set sizes [lmap cube $cover {llength [lsearch -all -not -exact $cube -]}]
    if {[llength $cover] < 2 || [tcl::mathfunc::max {*}$sizes] > 3} {
        lappend kept_pairs "$name $master_name ([llength $cover] products)"
        continue
    }

    # proof: the NAND-NAND form of the cover equals the cell in every row
    for {set index 0} {$index < (1 << $width)} {incr index} {
        set row [split [format %0${width}b $index] ""]
        set built [expr {[lsearch -exact [lmap cube $cover {cube_covers $cube $row}] 1] >= 0}]
        if {$built != ([join $row ""] in $onset)} {
            error "eco: rebuild of $name differs from $master_name in row [join $row {}]"
        }
    }

    # nets of both polarities, an inverter where a signal has none
    set block_nets {}
    foreach signal $signals {
        set net [$block findNet $signal]
        dict set block_nets $signal 1 $net
        foreach iterm [$net getITerms] {
            set reader [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^INVx} [[$reader getMaster] getName]]} {
                foreach out [$reader getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        dict set block_nets $signal 0 [$out getNet]
                    }
                }
            }
        }
    }
    set location [$inst getLocation]
    set output_net [[$inst findITerm $output_pin] getNet]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
            $iterm disconnect
        }
    }
    odb::dbInst_destroy $inst
    set needed {}
    foreach cube $cover {
        set single [expr {[llength [lsearch -all -not -exact $cube -]] == 1}]
        foreach bit $cube signal $signals {
            if {$bit ne "-"} {
                lappend needed [list $signal [expr {$single ? !$bit : $bit}]]
            }
        }
    }
    foreach literal [lsort -unique $needed] {
        lassign $literal signal polarity
        if {![dict exists $block_nets $signal $polarity]} {
            set net [new_net $block pair_net]
            new_cell $block INVx1_ASAP7_75t_$flavour pair_rebuild $location \
                [list A [dict get $block_nets $signal 1] Y $net]
            dict set block_nets $signal $polarity $net
        }
    }
    set products {}
    foreach cube $cover {
        set inputs {}
        foreach bit $cube signal $signals {
            if {$bit ne "-"} {
                lappend inputs [dict get $block_nets $signal $bit]
            }
        }
        if {[llength $inputs] == 1} {
            set signal [lindex $signals [lsearch -not -exact $cube -]]
            set bit [lindex $cube [lsearch -not -exact $cube -]]
            lappend products [dict get $block_nets $signal [expr {!$bit}]]
            continue
        }
        set net [new_net $block pair_net]
        set pins [lrange {A B C} 0 [llength $inputs]-1]
        set connections [list Y $net]
        foreach pin $pins input $inputs {
            lappend connections $pin $input
        }
        new_cell $block NAND[llength $inputs]x1_ASAP7_75t_$flavour pair_rebuild $location $connections
        lappend products $net
    }
    set connections [list Y $output_net]
    foreach pin [lrange {A B C} 0 [llength $products]-1] product $products {
        lappend connections $pin $product
    }
    new_cell $block NAND[llength $products]x1_ASAP7_75t_$flavour pair_rebuild $location $connections
    puts [format "eco: rebuilt %s %s, slack %.1f ps, as %d products of %s" $name $master_name $slack \
        [llength $cover] [join $signals {, }]]
    incr rebuilt
}
puts "eco: $rebuilt cells rebuilt, [llength $kept_pairs] kept: [join $kept_pairs {; }]"
