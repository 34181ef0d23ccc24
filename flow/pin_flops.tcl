# Lane pin flops beside their pads
# Each goes to the row site nearest the middle of its pad's inner edge, and a
# pad in front of a macro gets the nearest row beside the macro's halo.
proc pad_of {inst} {
    set net [[$inst findITerm D] getNet]
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} {
            return [$iterm getInst]
        }
    }
    utl::error FLW 32 "[$inst getName]: no pad drives its D pin"
}

proc pad_inner_point {pad} {
    set box [$pad getBBox]
    set die [[ord::get_db_block] getDieArea]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set sides [list \
        west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
    set side west
    foreach {name distance} $sides {
        if {$distance < [dict get $sides $side]} {
            set side $name
        }
    }
    switch $side {
        west {return [list [$box xMax] $y]}
        east {return [list [$box xMin] $y]}
        south {return [list $x [$box yMax]]}
        north {return [list $x [$box yMin]]}
    }
}

proc nearest_row_site {inst point taken} {
    lassign $point target_x target_y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set best {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set site_width [[$row getSite] getWidth]
        if {[$box dx] < $width} {
            continue
        }
        set x [expr {$target_x - $width / 2}]
        set x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
        set x [expr {[$box xMin] + (($x - [$box xMin]) / $site_width) * $site_width}]
        set y [$box yMin]
        foreach step {0 1 -1 2 -2 3 -3 4 -4} {
            set candidate [expr {$x + $step * $width}]
            if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} {
                continue
            }
            set clash 0
            foreach other $taken {
                lassign $other ox oy ow
                if {$oy == $y && $candidate < $ox + $ow && $ox < $candidate + $width} {
                    set clash 1
                }
            }
            if {$clash} {
                continue
            }
            set cost [expr {abs($candidate + $width / 2 - $target_x) + abs($y + $height / 2 - $target_y)}]
            if {![llength $best] || $cost < [lindex $best 0]} {
                set best [list $cost $candidate $y [$row getOrient]]
            }
            break
        }
    }
    if {![llength $best]} {
        utl::error FLW 33 "[$inst getName]: no free row site"
    }
    return [lrange $best 1 end]
}

proc place_pin_flops {} {
    global pin_flop_pattern
    set block [ord::get_db_block]
    set taken {}
    set pin_flops 0
    set pin_flop_names {}
    foreach inst [$block getInsts] {
        if {[regexp $pin_flop_pattern [$inst getName]]} {
            lappend pin_flop_names [$inst getName]
        }
    }
    foreach name [lsort -dictionary $pin_flop_names] {
        set inst [$block findInst $name]
        set pad [pad_of $inst]
        lassign [nearest_row_site $inst [pad_inner_point $pad] $taken] x y orientation
        $inst setOrient $orientation
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend taken [list $x $y [[$inst getMaster] getWidth]]
        incr pin_flops
    }
    if {$pin_flops != 32} {
        utl::error FLW 34 "expected 32 lane pin flops, found $pin_flops"
    }
    utl::info FLW 35 "$pin_flops lane pin flops fixed beside their pads"
}
