# The router dropped M4-M5 vias on the M5 track just inside a macro's pin edge, too close to
# the macro's M4 obstruction. A strip of M5 along the inside of each pin edge is kept free,
# so that those vias land in the channel.
set m5 [[[ord::get_db] getTech] findLayer M5]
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
