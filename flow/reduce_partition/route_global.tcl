# The clock pin comes 48 nm wide from the floorplan, which the M5 width table does not allow
# (24 or 120 nm), so it is narrowed to the width of its track.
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
