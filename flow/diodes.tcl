# Diodes at the SRAMs
# The gates inside an SRAM and the SRAM's own wire to them, up to 41% of the
# antenna limit on one input, are in the GDS but not in the LEF model that
# check_antennas and repair_antennas read, so those commands leave faults on
# the SRAM nets. Each signal input of a macro that a logic cell drives gets a
# diode beside it, and so does each cell input that a macro output drives.
# A tie cell's diffusion joins its net on Metal1, so tied inputs need none.
# The procedure adds only the diodes that are missing, so each stage that
# rebuffers nets calls it again before legalizing.

set diode_cell sg13g2_antennanp

# A diode counts for a pin when it is on the pin's net within this reach.
# Macro pins lie on the macro edge and the rows stop at the 20 um halo, so
# their diodes sit in the first rows outside it.
set macro_diode_reach 30.0
set gate_diode_reach 10.0

proc diode_distance {inst x y} {
    set box [$inst getBBox]
    set dx [expr {max([$box xMin] - $x, $x - [$box xMax], 0)}]
    set dy [expr {max([$box yMin] - $y, $y - [$box yMax], 0)}]
    return [expr {$dx + $dy}]
}

proc nearest_diode {net x y} {
    global diode_cell
    set nearest {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq $diode_cell} {
            set distance [diode_distance $inst $x $y]
            if {$nearest eq {} || $distance < $nearest} {
                set nearest $distance
            }
        }
    }
    return $nearest
}

# the nearest diode on a net within reach, or {}
proc near_diode {net x y reach} {
    global diode_cell
    set best {}
    set best_distance $reach
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq $diode_cell} {
            set distance [diode_distance $inst $x $y]
            if {$distance <= $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
    }
    return $best
}

proc has_near_diode {net x y reach} {
    set nearest [nearest_diode $net $x $y]
    return [expr {$nearest ne {} && $nearest <= $reach}]
}

proc net_driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Every pin that needs a diode, as {iterm net x y reach}.
proc diode_pins {} {
    global diode_cell tie_low tie_high macro_diode_reach gate_diode_reach
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set ties [list [lindex $tie_low 0] [lindex $tie_high 0]]
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            if {[$iterm isInputSignal]} {
                set driver [net_driver_iterm $net]
                if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] in $ties} {
                    continue
                }
                lassign [$iterm getAvgXY] found x y
                lappend pins [list $iterm $net $x $y [expr {round($macro_diode_reach * $dbu)}]]
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    set load_inst [$load getInst]
                    if {$load eq $iterm || ![$load isInputSignal] || [[$load_inst getMaster] isBlock] ||
                            [[$load_inst getMaster] getName] eq $diode_cell} {
                        continue
                    }
                    lassign [$load getAvgXY] found x y
                    lappend pins [list $load $net $x $y [expr {round($gate_diode_reach * $dbu)}]]
                }
            }
        }
    }
    return $pins
}

# Free gaps of each row segment, as a dict keyed by the segment
# {y x0 x1 height orient site_width} with a list of {gap_x0 gap_x1} on the
# site grid. With all 0 only fixed and locked cells hold their sites, as before
# the first legalization, when the placed cells still overlap.
proc diode_gaps {all} {
    set held [dict create]
    set statuses [expr {$all ? {PLACED FIRM LOCKED} : {FIRM LOCKED}}]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] isPad] ||
                [$inst getPlacementStatus] ni $statuses} {
            continue
        }
        set box [$inst getBBox]
        dict lappend held [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set gaps [dict create]
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set rx0 [$box xMin]
        set rx1 [$box xMax]
        set key [list [$box yMin] $rx0 $rx1 [$box dy] [$row getOrient] $site]
        set spans {}
        if {[dict exists $held [$box yMin]]} {
            set spans [lsort -integer -index 0 [dict get $held [$box yMin]]]
        }
        set free {}
        set cursor $rx0
        foreach span [concat $spans [list [list $rx1 $rx1]]] {
            lassign $span s0 s1
            # gap ends on the site grid
            set g0 [expr {$rx0 + (($cursor - $rx0 + $site - 1) / $site) * $site}]
            set g1 [expr {$rx0 + ((min($s0, $rx1) - $rx0) / $site) * $site}]
            if {$g1 > $g0} {
                lappend free [list $g0 $g1]
            }
            set cursor [expr {max($cursor, $s1)}]
        }
        dict set gaps $key $free
    }
    return $gaps
}

# The free site nearest to a pin, as {segment gap_index x0}, or {} with none
# within 60 um.
proc diode_site {gaps x y width} {
    set best {}
    set best_cost [expr {60 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    dict for {segment free} $gaps {
        lassign $segment ry rx0 rx1 height orient site
        set dy [expr {max($ry - $y, $y - ($ry + $height), 0)}]
        set dx [expr {max($rx0 - $x, $x - $rx1, 0)}]
        if {$dy + $dx >= $best_cost} {
            continue
        }
        set index 0
        foreach gap $free {
            lassign $gap g0 g1
            if {$g1 - $g0 >= $width} {
                set want [expr {$rx0 + round(double($x - $width / 2 - $rx0) / $site) * $site}]
                set x0 [expr {min(max($want, $g0), $g1 - $width)}]
                set cost [expr {$dy + abs($x0 + $width / 2 - $x)}]
                if {$cost < $best_cost} {
                    set best [list $segment $index $x0]
                    set best_cost $cost
                }
            }
            incr index
        }
    }
    return $best
}

# The flow's diodes (macro_diode_*) that serve no pin any more, since repair put a buffer between
# them and their pin.
proc spare_diodes {pins} {
    set needed [dict create]
    foreach pin $pins {
        lassign $pin iterm net x y reach
        set diode [near_diode $net $x $y $reach]
        if {$diode ne {}} {
            dict set needed [$diode getName] 1
        }
    }
    set spares {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match macro_diode_* [$inst getName]] && ![dict exists $needed [$inst getName]]} {
            lappend spares $inst
        }
    }
    return $spares
}

# Adds a diode at each pin that lacks one. A spare diode within reach is
# moved onto the pin's net first. A macro pin's new diode goes on the
# free site nearest to the pin and stays fixed (FIRM) there, since the rows next to
# a macro edge fill up and legalization would carry it off. A cell's diode
# lies on the cell's pin, for the caller's detailed_placement to legalize.
# With all 1, every placed cell holds its site; with 0 only fixed and locked
# ones do. Supplies are connected. Returns the number added.
proc place_macro_diodes {tag all} {
    global diode_cell
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $diode_cell]
    set width [$master getWidth]
    set gaps [diode_gaps $all]
    set added 0
    set moved 0
    set unsited 0
    set pins [diode_pins]
    set spares [spare_diodes $pins]
    foreach pin $pins {
        lassign $pin iterm net x y reach
        if {[has_near_diode $net $x $y $reach]} {
            continue
        }
        set nearest {}
        foreach spare $spares {
            set distance [diode_distance $spare $x $y]
            if {$distance <= $reach && ($nearest eq {} || $distance < [lindex $nearest 1])} {
                set nearest [list $spare $distance]
            }
        }
        if {$nearest ne {}} {
            set spare [lindex $nearest 0]
            [$spare findITerm A] disconnect
            [$spare findITerm A] connect $net
            set spares [lsearch -all -inline -not -exact $spares $spare]
            incr moved
            continue
        }
        set name "macro_diode_${tag}_$added"
        for {set suffix 1} {[$block findInst $name] ne "NULL"} {incr suffix} {
            set name "macro_diode_${tag}_${added}_$suffix"
        }
        set diode [odb::dbInst_create $block $master $name]
        [$diode findITerm A] connect $net
        set site {}
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set site [diode_site $gaps $x $y $width]
        }
        if {$site ne {}} {
            lassign $site segment index sx
            lassign $segment sy rx0 rx1 height orient
            $diode setOrient $orient
            $diode setLocation $sx $sy
            $diode setPlacementStatus FIRM
            # the gap loses the diode's span
            set free [dict get $gaps $segment]
            lassign [lindex $free $index] g0 g1
            set split {}
            if {$sx > $g0} {
                lappend split [list $g0 $sx]
            }
            if {$g1 > $sx + $width} {
                lappend split [list [expr {$sx + $width}] $g1]
            }
            dict set gaps $segment [lreplace $free $index $index {*}$split]
        } else {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                incr unsited
            }
            $diode setLocation [expr {$x - $width / 2}] [expr {$y - [$master getHeight] / 2}]
            $diode setPlacementStatus PLACED
        }
        incr added
    }
    if {$added > 0} {
        global_connect
    }
    utl::info FLW 180 "$tag: [llength $pins] SRAM pins and cells on SRAM outputs, $added diodes added beside them, $moved moved from nets that repair split"
    if {$unsited > 0} {
        utl::warn FLW 182 "$tag: $unsited SRAM pins found no free site within 60 um, their diodes are left to legalization"
    }
    return $added
}

# Lists every pin that has no diode within its reach, and the farthest
# nearest diode of the macro pins and of the cells on macro outputs.
proc report_macro_diodes {tag file} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set out [open $file w]
    puts $out "# SRAM pins and cells on SRAM outputs without a diode within reach ($tag)"
    set pins [diode_pins]
    set missing 0
    set counts {macro 0 cell 0}
    set farthest {macro 0 cell 0}
    foreach pin $pins {
        lassign $pin iterm net x y reach
        set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "macro" : "cell"}]
        dict incr counts $kind
        set nearest [nearest_diode $net $x $y]
        if {$nearest ne {} && $nearest > [dict get $farthest $kind]} {
            dict set farthest $kind $nearest
        }
        if {$nearest eq {} || $nearest > $reach} {
            puts $out [format "%s/%s %s %.1f %.1f" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
                [$net getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
            incr missing
        }
    }
    set summary [format "pins %d (SRAM inputs %d, cell inputs on SRAM outputs %d) missing %d farthest diode %.1f um (SRAM inputs) %.1f um (cells)" \
        [llength $pins] [dict get $counts macro] [dict get $counts cell] $missing \
        [expr {[dict get $farthest macro] / double($dbu)}] [expr {[dict get $farthest cell] / double($dbu)}]]
    puts $out $summary
    close $out
    utl::info FLW 181 "$tag: $summary"
    return $missing
}
