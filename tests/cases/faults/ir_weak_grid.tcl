# Deliberate test bug for the IR runs: VDD and VSS each keep one bond pad as
# a feed, in place of five, and their top straps over the core shrink from
# 2.2 um to 0.6 um on the same centre lines, so every via still lands.
# FAULT_FLOW names the layout's folder, build/flow by default
set flow build/flow
if {[info exists ::env(FAULT_FLOW)]} {
    set flow $::env(FAULT_FLOW)
}
read_db $flow/final.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set width [expr {round(0.6 * [$block getDbUnitsPerMicron])}]

foreach net {VDD VSS} {
    set pins [[$block findBTerm $net] getBPins]
    foreach pin [lrange $pins 1 end] {
        odb::dbBPin_destroy $pin
    }

    # straps lie inside the core, the ring outside it
    set straps {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ni {TopMetal1 TopMetal2}} {
                continue
            }
            set vertical [expr {[$box getDY] > [$box getDX]}]
            set position [expr {$vertical ? [$box xMin] : [$box yMin]}]
            set low [expr {$vertical ? [$core xMin] : [$core yMin]}]
            set high [expr {$vertical ? [$core xMax] : [$core yMax]}]
            if {$position > $low && $position < $high} {
                lappend straps [list $wire $box $vertical]
            }
        }
    }
    foreach strap $straps {
        lassign $strap wire box vertical
        set layer [$box getTechLayer]
        set type [$box getWireShapeType]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        if {$vertical} {
            set centre [expr {($x1 + $x2) / 2}]
            set x1 [expr {$centre - $width / 2}]
            set x2 [expr {$centre + $width / 2}]
        } else {
            set centre [expr {($y1 + $y2) / 2}]
            set y1 [expr {$centre - $width / 2}]
            set y2 [expr {$centre + $width / 2}]
        }
        odb::dbSBox_destroy $box
        odb::dbSBox_create $wire $layer $x1 $y1 $x2 $y2 $type
    }
    puts "$net keeps 1 of [llength $pins] feeds, [llength $straps] top straps narrowed"
}
write_db $flow/final.odb
